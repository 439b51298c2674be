#!/usr/bin/env python3
# Instance removal from a flat netlist

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Remove the instances of a flat Verilog netlist whose names match a "
                                 "pattern and whose outputs nothing else reads.")
parser.add_argument("netlist")
parser.add_argument("pattern")
parser.add_argument("out")
parser.add_argument("--outputs", default="Y,QN,Q,GCLK,H,L", help="output pin names of the matching cells")
args = parser.parse_args()
outputs = set(args.outputs.split(","))

text = open(args.netlist).read()
instance = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")

# Take every instance's nets, split into those that it drives and those that it reads
matched = {}
readers = {}
for match in instance.finditer(text):
    name = match.group(2).strip().lstrip("\\")
    driven = set()
    for pin_name, net in pin.findall(match.group(3)):
        net = net.strip()
        if not net:
            continue
        if pin_name in outputs:
            driven.add(net)
        else:
            readers.setdefault(net, set()).add(name)
    if fnmatch.fnmatchcase(name, args.pattern):
        matched[name] = (match, driven)
if not matched:
    print(f"drop_instances: FAIL, no instance matches {args.pattern}", file=sys.stderr)
    sys.exit(1)

# Keep a matching instance whose output a port or a kept instance reads, until no more are kept
ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\S+?);", text, re.M))
dropped = set(matched)
changed = True
while changed:
    changed = False
    for name in sorted(dropped):
        _, driven = matched[name]
        if any(net in ports or readers.get(net, set()) - dropped for net in driven):
            dropped.discard(name)
            changed = True
kept = sorted(set(matched) - dropped)
for name in kept:
    print(f"drop_instances: kept {name}, which the design reads")

# Cut the unread instances out, last first
for match, _ in sorted((matched[name] for name in dropped), key=lambda entry: entry[0].start(), reverse=True):
    text = text[:match.start()] + text[match.end():]
open(args.out, "w").write(text)
print(f"drop_instances: removed {len(dropped)} of {len(matched)} instances that match {args.pattern} from {args.out}, "
      f"kept {len(kept)} in use")
