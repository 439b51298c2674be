#!/usr/bin/env python3
"""Input stamp of a stage, rewritten only when the inputs' content changes"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--word", action="append", default=[])
    arguments = parser.parse_intermixed_args()

    lines = [f"word {word}" for word in arguments.word]
    for path in arguments.files:
        if not os.path.isfile(path):
            print(f"stamp: input {path} is missing", file=sys.stderr)
            return 1
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        lines.append(f"{digest}  {path}")
    text = "\n".join(lines) + "\n"

    if os.path.isfile(arguments.stamp) and open(arguments.stamp).read() == text:
        return 0
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    with open(arguments.stamp, "w") as stamp:
        stamp.write(text)
    print(f"stamp: inputs of {os.path.dirname(arguments.stamp)} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
