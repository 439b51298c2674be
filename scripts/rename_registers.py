#!/usr/bin/env python3
# Register names for spare flops

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Give the spare flops of a flat Verilog netlist the names of the RTL "
                                 "registers that a metal revision put into them, so that a proof pairs them.")
parser.add_argument("netlist")
parser.add_argument("map", help="lines of 'INSTANCE REGISTER'; # starts a comment")
parser.add_argument("out")
args = parser.parse_args()

renames = {}
for number, line in enumerate(open(args.map), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) != 2:
        print(f"rename_registers: FAIL, line {number} of {args.map} is not INSTANCE REGISTER")
        sys.exit(1)
    renames[words[0]] = words[1]
if not renames:
    print(f"rename_registers: FAIL, {args.map} names no register")
    sys.exit(1)

text = open(args.netlist).read()
for instance, register in renames.items():
    pattern = re.compile(r"^( \w+ )" + re.escape(instance) + r" \(", re.M)
    if len(pattern.findall(text)) != 1:
        print(f"rename_registers: FAIL, {args.netlist} has no single instance {instance}")
        sys.exit(1)
    if re.search(r"^ \w+ \\" + re.escape(register) + r"(\$\w+)? \(", text, re.M):
        print(f"rename_registers: FAIL, {args.netlist} already has a register {register}")
        sys.exit(1)
    # Escaped names end at a space, before the one that precedes the pin list
    text = pattern.sub(lambda match: f"{match.group(1)}\\{register}$_DFF_P_  (", text)
    print(f"rename_registers: {instance} holds {register}")
open(args.out, "w").write(text)
