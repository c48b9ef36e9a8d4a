#!/usr/bin/env python3
import sys

import docutils.core
import docutils.utils

failed = 0
for name in sys.argv[1:]:
    try:
        docutils.core.publish_doctree(
            open(name).read(), source_path=name,
            settings_overrides={"halt_level": 2, "report_level": 2, "file_insertion_enabled": True})
        print(f"docs: {name} parses")
    except (docutils.utils.SystemMessage, OSError) as error:
        print(f"docs: {name}: {error}".splitlines()[0])
        failed += 1
sys.exit(1 if failed else 0)
