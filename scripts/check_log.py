#!/usr/bin/env python3
"""Log check for lines that a stage must not print"""

import re
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: check_log.py LOG PATTERN...", file=sys.stderr)
        return 2
    log, patterns = sys.argv[1], [re.compile(pattern) for pattern in sys.argv[2:]]
    faults = [line.rstrip() for line in open(log, errors="replace") if any(pattern.search(line) for pattern in patterns)]
    for line in faults[:20]:
        print(f"log: {line}")
    if faults:
        print(f"log: FAIL, {len(faults)} lines in {log} name a fault")
        return 1
    print(f"log: {log} is clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
