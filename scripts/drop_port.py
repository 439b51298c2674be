#!/usr/bin/env python3
# Output port removal from a flat netlist

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Turn an output port of a flat Verilog netlist into a wire.")
parser.add_argument("netlist")
parser.add_argument("port")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()

# Take the port off the module's port list
port_list = re.compile(r"^\s*" + re.escape(args.port) + r",?\n", re.M)
text, listed = port_list.subn("", text, count=1)

# Declare it as a wire instead of an output
declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)" + re.escape(args.port) + r";", re.M)
text, declared = declaration.subn(r"\1wire\2" + args.port + ";", text, count=1)

if listed != 1 or declared != 1:
    print(f"drop_port: {args.port} not found as an output of {args.netlist}", file=sys.stderr)
    sys.exit(1)
open(args.out, "w").write(text)
print(f"drop_port: {args.port} is a wire in {args.out}")
