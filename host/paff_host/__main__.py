import sys

from .cli import main

try:
    sys.exit(main())
except BrokenPipeError:
    sys.stderr.close()
    sys.exit(1)
