#!/usr/bin/env python3
"""Draw planted faults for the mutant run."""
import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("mutants.tsv")
COLUMNS = ["id", "file", "operator", "original", "mutated"]

# design files and constraint or flow files
DESIGN = ["rtl/read_filter/*.sv", "rtl/shell/*.sv", "rtl/shell/eth/*.sv"]
FLOW = ["constraints/*.lpf"]


def flip_relation(line):
    swaps = [(" <= ", None), (" == ", " != "), (" != ", " == "), (" < ", " >= "),
             (" > ", " <= "), (" >= ", " < ")]
    for old, new in swaps:
        # a nonblocking assignment is not a relation
        if new is None:
            continue
        if old in line:
            return line.replace(old, new, 1)
    return None


def swap_logic(line):
    if " && " in line:
        return line.replace(" && ", " || ", 1)
    if " || " in line:
        return line.replace(" || ", " && ", 1)
    return None


def invert_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match or line.count("(") != line.count(")"):
        return None
    return line[:match.start()] + "if (!(" + match.group(1) + "))" + line[match.end():]


def bump_constant(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if match:
        width, value = int(match.group(1)), int(match.group(2))
        new = (value + 1) % (1 << width)
        return line[:match.start()] + f"{width}'d{new}" + line[match.end():]
    return None


def halve_frequency(line):
    match = re.search(r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) MHz", line)
    if not match:
        return None
    value = float(match.group(3)) / 2
    return line[:match.start(3)] + f"{value:g}" + line[match.end(3):]


def move_pin(line):
    match = re.search(r"LOCATE COMP \"([^\"]+)\" SITE \"([A-Z]+)(\d+)\"", line)
    if not match:
        return None
    number = int(match.group(3))
    return line[:match.start(3)] + str(number + 1 if number < 20 else number - 1) + line[match.end(3):]


DESIGN_OPERATORS = [flip_relation, swap_logic, invert_condition, bump_constant]
FLOW_OPERATORS = [halve_frequency, move_pin]


# A fault is found by its line's text, so only a line whose text is unique in its file can
# take one.
def candidates(patterns, operators):
    found = []
    for pattern in patterns:
        for path in sorted(ROOT.glob(pattern)):
            lines = path.read_text().splitlines()
            counts = {}
            for text in lines:
                counts[text.strip()] = counts.get(text.strip(), 0) + 1
            for number, text in enumerate(lines, 1):
                stripped = text.strip()
                if not stripped or stripped.startswith("//") or stripped.startswith("#") or counts[stripped] > 1:
                    continue
                for operator in operators:
                    mutated = operator(text)
                    if mutated is not None and mutated != text:
                        found.append((str(path.relative_to(ROOT)), number, operator.__name__, text, mutated))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--design", type=int, default=2)
    parser.add_argument("--flow", type=int, default=1)
    args = parser.parse_args()

    rows = []
    if TABLE.exists():
        rows = [line.split("\t") for line in TABLE.read_text().splitlines()[1:] if line]
    taken = {(row[1], row[3]) for row in rows}
    generator = random.Random(args.seed)

    # draw new rows only, the table keeps every earlier one
    for patterns, operators, count in ((DESIGN, DESIGN_OPERATORS, args.design), (FLOW, FLOW_OPERATORS, args.flow)):
        pool = [entry for entry in candidates(patterns, operators) if (entry[0], entry[3].strip()) not in taken]
        if len(pool) < count:
            sys.exit(f"draw: only {len(pool)} candidate lines")
        for entry in generator.sample(pool, count):
            rows.append([f"M{len(rows) + 1}", entry[0], entry[2], entry[3].strip(), entry[4].strip()])
            print(f"draw: M{len(rows)} {entry[0]}:{entry[1]} {entry[2]}")

    with TABLE.open("w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()
