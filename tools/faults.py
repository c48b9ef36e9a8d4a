#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/faults/table.tsv"
FIELDS = ["id", "kind", "file", "line", "occurrence", "operator", "check", "note"]

# operators, each a pattern on the line and its replacement
OPERATORS = {
    "equal-to-unequal": (r"==", "!="),
    "unequal-to-equal": (r"!=", "=="),
    "less-to-less-equal": (r"(?<![<=])<(?![<=])", "<="),
    "greater-to-greater-equal": (r"(?<![>=-])>(?![>=])", ">="),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "plus-to-minus": (r"(?<=\s)\+(?=\s)", "-"),
    "constant-plus-one": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "drop-negation": (r"!(?=[\w(])", ""),
    "io-type-18-to-33": (r"LVCMOS18", "LVCMOS33"),
    "frequency-halved": (r"FREQUENCY PORT \"(\w+)\" ([\d.]+) MHZ", None),
    "drop-option-nowidelut": (r" -nowidelut", ""),
}

KIND_OPERATORS = {
    "rtl": ["equal-to-unequal", "unequal-to-equal", "less-to-less-equal",
            "greater-to-greater-equal", "and-to-or", "or-to-and", "plus-to-minus",
            "constant-plus-one", "drop-negation"],
    "constraint": ["io-type-18-to-33", "frequency-halved"],
    "flow": ["drop-option-nowidelut"],
}


def apply(operator, text):
    pattern, replacement = OPERATORS[operator]
    if operator == "constant-plus-one":
        return re.sub(pattern, lambda match: str(int(match.group(1)) + 1), text, count=1)
    if operator == "frequency-halved":
        return re.sub(pattern, lambda match: f'FREQUENCY PORT "{match.group(1)}" {float(match.group(2)) / 2:g} MHZ',
                      text, count=1, flags=re.I)
    return re.sub(pattern, replacement, text, count=1)


def applicable(operator, text):
    code = text.split("//")[0]
    if not code.strip() or code.strip().startswith(("`", "#", "import", "module", "input", "output", "parameter",
                                                    "localparam", "logic", "wire", "reg")):
        return False
    return re.search(OPERATORS[operator][0], code, re.I if operator == "frequency-halved" else 0) is not None


def read_table():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(kind, files, check, seed):
    rows = read_table()
    generator = random.Random(seed)
    candidates = []
    for name in files:
        lines = open(name).read().split("\n")
        seen = {}
        for text in lines:
            stripped = text.strip()
            seen[stripped] = seen.get(stripped, 0) + 1
            for operator in KIND_OPERATORS[kind]:
                if applicable(operator, text):
                    candidates.append((name, stripped, seen[stripped], operator))
    if not candidates:
        sys.exit(f"faults: no line in {files} takes a {kind} operator")
    name, stripped, occurrence, _ = generator.choice(candidates)
    operators = [c[3] for c in candidates if c[0] == name and c[1] == stripped and c[2] == occurrence]
    operator = generator.choice(sorted(set(operators)))
    row = {"id": f"F{len(rows) + 1}", "kind": kind, "file": name, "line": stripped,
           "occurrence": str(occurrence), "operator": operator, "check": check, "note": ""}
    rows.append(row)
    write_table(rows)
    print("\t".join(row[field] for field in FIELDS))


def plant(row, root):
    path = os.path.join(root, row["file"])
    lines = open(path).read().split("\n")
    count = 0
    for index, text in enumerate(lines):
        if text.strip() == row["line"]:
            count += 1
            if count == int(row["occurrence"]):
                changed = apply(row["operator"], text)
                if changed == text:
                    raise RuntimeError(f"{row['id']}: operator {row['operator']} does not change its line")
                lines[index] = changed
                open(path, "w").write("\n".join(lines))
                return index + 1, changed.strip()
    raise RuntimeError(f"{row['id']}: line not found in {row['file']}, the table row must follow its line")


def check(build, only):
    every = read_table()
    for row in every:
        if row.get("note", "").startswith("equivalent"):
            print(f"faults: {row['id']} {row['file']} {row['operator']} stays listed, {row['note']}")
    rows = [row for row in every if (not only or row["id"] in only) and not row.get("note", "").startswith("equivalent")]
    if not only and (len(rows) < 3 or not any(row["kind"] in ("constraint", "flow") for row in rows)):
        sys.exit("faults: the table needs at least three live rows, one in constraints or flow settings")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    missed = 0
    for row in rows:
        root = os.path.abspath(os.path.join(build, row["id"]))
        shutil.rmtree(root, ignore_errors=True)
        for name in tracked:
            if os.path.isfile(name):
                os.makedirs(os.path.join(root, os.path.dirname(name)), exist_ok=True)
                shutil.copy2(name, os.path.join(root, name))
        try:
            number, changed = plant(row, root)
        except RuntimeError as error:
            print(f"faults: {error}")
            missed += 1
            continue
        start = time.time()
        log = os.path.join(root, "check.log")
        with open(log, "w") as handle:
            result = subprocess.run(row["check"], shell=True, cwd=root, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, BUILD=os.path.join(root, "build")))
        caught = result.returncode != 0
        missed += 0 if caught else 1
        verdict = "caught" if caught else "MISSED"
        print(f"faults: {row['id']} {row['file']}:{number} {row['operator']} -> {verdict} by '{row['check']}' "
              f"in {time.time() - start:.0f} s")
        if caught:
            tail = open(log).read().strip().split("\n")[-3:]
            for text in tail:
                print(f"    {text[:150]}")
    print(f"faults: {len(rows) - missed} caught, {missed} missed")
    sys.exit(1 if missed else 0)


parser = argparse.ArgumentParser()
parser.add_argument("--draw", choices=sorted(KIND_OPERATORS))
parser.add_argument("--files", nargs="*", default=[])
parser.add_argument("--check-command", default="")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--check", action="store_true")
parser.add_argument("--only", nargs="*", default=[])
parser.add_argument("--build", default="build/faults")
args = parser.parse_args()
if args.draw:
    draw(args.draw, args.files, args.check_command, args.seed)
elif args.check:
    check(args.build, args.only)
else:
    parser.print_help()
