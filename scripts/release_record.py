#!/usr/bin/env python3
"""Sizes and SHA-256 of the hand-off files, for the release record"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    lines = []
    for path in arguments.files:
        if not os.path.isfile(path):
            print(f"record: FAIL, {path} is missing")
            return 1
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {os.path.getsize(path):>12}  {os.path.basename(path)}")
        print(f"record: {lines[-1]}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"record: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
