#!/usr/bin/env python3
import sys


def expand(name):
    files = []
    for line in open(name):
        words = line.split("//")[0].split()
        if not words:
            continue
        if words[0] in ("-f", "-F"):
            files += expand(words[1])
        else:
            files.append(words[0])
    return files


print("\n".join(expand(sys.argv[1])))
