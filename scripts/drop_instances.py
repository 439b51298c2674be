#!/usr/bin/env python3
# Instance removal from a flat netlist

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Remove the instances of a flat Verilog netlist whose names match a "
                                 "pattern, if nothing else reads their outputs.")
parser.add_argument("netlist")
parser.add_argument("pattern")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")

# Take every instance's nets, and the matching ones apart
matched = []
readers = {}
for match in instance.finditer(text):
    name = match.group(2).strip().lstrip("\\")
    nets = [net.strip() for _, net in pin.findall(match.group(3)) if net.strip()]
    if fnmatch.fnmatchcase(name, args.pattern):
        matched.append((match, name, set(nets)))
    else:
        for net in nets:
            readers.setdefault(net, []).append(name)

# Stop if another instance or a port shares a net with a matching one
ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]+\]\s*)?(\S+?);", text, re.M))
for match, name, nets in matched:
    shared = [net for net in nets if net in readers or net in ports]
    if shared:
        print(f"drop_instances: FAIL, {name} shares net {shared[0]} with the rest of the design", file=sys.stderr)
        sys.exit(1)
if not matched:
    print(f"drop_instances: FAIL, no instance matches {args.pattern}", file=sys.stderr)
    sys.exit(1)

# Cut the matching instances out, last first
for match, _, _ in reversed(matched):
    text = text[:match.start()] + text[match.end():]
open(args.out, "w").write(text)
print(f"drop_instances: removed {len(matched)} instances that match {args.pattern} from {args.out}")
