#!/usr/bin/env python3
"""Find and plant the faults of the planted-fault table."""
import argparse
import sys
from pathlib import Path

COLUMNS = ["id", "file", "operator", "original", "mutated"]


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"plant: {path} does not start with the columns {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"plant: line {number} of {path} has {len(fields)} fields, not {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def locate(root, row):
    """Line number of the one line that reads the row's original text, or an error."""
    path = Path(root) / row["file"]
    if not path.is_file():
        return None, f"{row['file']} not found"
    numbers = [number for number, text in enumerate(path.read_text().split("\n"), 1)
               if text.strip() == row["original"]]
    if len(numbers) != 1:
        where = "found nowhere" if not numbers else "found on lines " + ", ".join(map(str, numbers))
        return None, f"{row['file']}: the text is {where}: {row['original']}"
    return numbers[0], None


def check(args):
    failed = 0
    rows = read_table(args.table)
    for row in rows:
        number, error = locate(args.root, row)
        if error:
            failed += 1
            print(f"plant: {row['id']} FAILED, {error}")
        else:
            print(f"plant: {row['id']} {row['file']}:{number} {row['operator']}")
    print(f"plant: {len(rows) - failed} of {len(rows)} faults found")
    return 1 if failed or not rows else 0


def apply(args):
    row = next((row for row in read_table(args.table) if row["id"] == args.id), None)
    if row is None:
        print(f"plant: no fault {args.id} in {args.table}")
        return 1
    number, error = locate(args.copy, row)
    if error:
        print(f"plant: {row['id']} FAILED, {error}")
        return 1

    # keep the line's indent
    path = Path(args.copy) / row["file"]
    lines = path.read_text().split("\n")
    text = lines[number - 1]
    lines[number - 1] = text[:len(text) - len(text.lstrip())] + row["mutated"]
    path.write_text("\n".join(lines))
    print(f"plant: {row['id']} planted in {row['file']}:{number}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(Path(__file__).with_name("mutants.tsv")))
    sub = parser.add_subparsers(dest="command", required=True)
    check_parser = sub.add_parser("check", help="find every fault's line in a tree")
    check_parser.add_argument("root", nargs="?", default=str(Path(__file__).resolve().parents[2]))
    apply_parser = sub.add_parser("apply", help="plant one fault in a copy of the tree")
    apply_parser.add_argument("id")
    apply_parser.add_argument("copy")
    args = parser.parse_args()
    return check(args) if args.command == "check" else apply(args)


if __name__ == "__main__":
    sys.exit(main())
