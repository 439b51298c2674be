#!/usr/bin/env python3
"""Copy of a DEF with one pin moved to another edge, or along its edge onto the nearest M5 strap, as a fault for the
layout check"""

import os
import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: move_pin.py IN.def OUT.def PIN north|south|east|west|strap", file=sys.stderr)
        return 2
    source, target, pin, edge = sys.argv[1:]
    text = open(source).read()
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    middle = ((die[0] + die[2]) // 2, (die[1] + die[3]) // 2)
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)", re.S)
    if edge == "strap":
        found = pattern.search(text)
        straps = [int(x) for x in [x for x, again in re.findall(r"M5 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (\*|-?\d+) -?\d+ \)", text) if again in ("*", x)]]
        if not found or not straps:
            print(f"move_pin: no placed pin {pin} or no M5 strap in {source}", file=sys.stderr)
            return 1
        x = min(straps, key=lambda strap: abs(strap - int(found.group(2))))
        place = (x, int(found.group(3)))
    else:
        place = {"north": (middle[0], die[3]), "south": (middle[0], die[1]), "east": (die[2], middle[1]), "west": (die[0], middle[1])}[edge]
    moved, count = pattern.subn(lambda match: f"{match.group(1)}{place[0]} {place[1]}{match.group(4)}", text, count=1)
    if count != 1:
        print(f"move_pin: no placed pin {pin} in {source}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    open(target, "w").write(moved)
    print(f"move_pin: {pin} moved to {place[0]} {place[1]} ({edge}) in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
