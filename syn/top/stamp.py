#!/usr/bin/env python3
"""Content stamps for the flow stages.

stamp.py changed STAMP SETTINGS FILE...  exit 0 if the inputs differ from STAMP
stamp.py save STAMP SETTINGS FILE...     record the inputs in STAMP
"""
import hashlib
import sys


def digest(settings, files):
    total = hashlib.sha256(settings.encode())
    for name in sorted(set(files)):
        total.update(name.encode())
        with open(name, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("changed", "save"):
        sys.exit(__doc__)
    action, stamp, settings, files = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    value = digest(settings, files)
    if action == "save":
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        return
    try:
        with open(stamp) as handle:
            old = handle.read().strip()
    except FileNotFoundError:
        old = ""
    sys.exit(0 if old != value else 1)


if __name__ == "__main__":
    main()
