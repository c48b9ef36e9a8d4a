#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        hasher.update(path.encode())
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def expand(items):
    paths = []
    for item in items:
        if item.startswith("@"):
            paths += list_file(item[1:])
        else:
            paths.append(item)
    return paths


def list_file(name):
    paths = [name]
    with open(name) as handle:
        for line in handle:
            words = line.split("//")[0].split()
            if not words:
                continue
            if words[0] in ("-f", "-F"):
                paths += list_file(words[1])
            elif not words[0].startswith(("-", "+")):
                paths.append(words[0])
    return paths


parser = argparse.ArgumentParser()
parser.add_argument("--stamp", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
key = digest(expand(args.inputs), command)
if os.path.isfile(args.stamp) and open(args.stamp).read().strip() == key:
    print(f"stage: {args.stamp} is up to date")
    sys.exit(0)
if os.path.exists(args.stamp):
    os.remove(args.stamp)
result = subprocess.run(command)
if result.returncode != 0:
    sys.exit(result.returncode)
os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
with open(args.stamp, "w") as handle:
    handle.write(key + "\n")
