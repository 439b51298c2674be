#!/usr/bin/env python3
"""Simulation models of the kit cells that a netlist uses, built from their Liberty views"""

import argparse
import os
import sys

from netlist import Function, Liberty, Netlist, ViewError, lef_classes, macro_cells, physical_cells


def storage_model(cell, storage):
    """The state variables and the always block of one ff or latch group"""
    state, complement = (storage["variables"] + [None])[:2]
    unsupported = sorted(set(storage) & {"clear", "preset", "clear_preset_var1", "clear_preset_var2"})
    if unsupported:
        raise ViewError(f"{cell.name}: {', '.join(unsupported)} is not modelled")
    if "data" not in storage or "clock" not in storage:
        raise ViewError(f"{cell.name}: {storage['kind']} group without data or clock")
    data = Function(storage["data"]).verilog()
    clock = Function(storage["clock"])
    lines = [f"  reg {state};"]
    if complement:
        lines.append(f"  wire {complement} = ~{state};")
    if storage["kind"] == "ff":
        if isinstance(clock.tree, str):
            edge = f"posedge {clock.tree}"
        elif clock.tree[0] == "not" and isinstance(clock.tree[1], str):
            edge = f"negedge {clock.tree[1]}"
        else:
            lines.append(f"  wire {state}_clock = {clock.verilog()};")
            edge = f"posedge {state}_clock"
        lines.append(f"  always @({edge}) {state} <= {data};")
    else:
        lines.append(f"  always @* if ({clock.verilog()}) {state} <= {data};")
    return lines


def gate_model(cell):
    """An integrated clock gate, from the pin roles of its Liberty view"""
    if cell.gating != "latch_posedge_precontrol":
        raise ViewError(f"{cell.name}: clock gate of kind {cell.gating} is not modelled")
    pins = cell.gate_pins
    for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
        if role not in pins:
            raise ViewError(f"{cell.name}: no {role}")
    clock, enable, out = pins["clock_gate_clock_pin"], pins["clock_gate_enable_pin"], pins["clock_gate_out_pin"]
    test = pins.get("clock_gate_test_pin")
    opened = f"{enable} | {test}" if test else enable

    # Latch the enable while the clock is low, so that the gated clock never glitches
    return [
        "  reg enable_latched;",
        f"  always @* if (!{clock}) enable_latched <= {opened};",
        f"  assign {out} = {clock} & enable_latched;",
    ]


def cell_model(cell):
    inputs = cell.inputs
    outputs = cell.outputs
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    if cell.is_gate:
        lines += gate_model(cell)
    else:
        for storage in cell.storage:
            lines += storage_model(cell, storage)
        for pin in outputs:
            if pin not in cell.functions:
                raise ViewError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {cell.functions[pin].verilog()};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(liberty, classes, cell_names, path):
    """Write a model of each logic cell and an empty module for each physical cell; macros are left to their own
    models. Returns the number of models written."""
    physical = physical_cells(classes)
    wanted = sorted(set(cell_names) - macro_cells(classes))
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as models:
        models.write("`timescale 1ns / 1ps\n\n")
        for name in wanted:
            if name in physical:
                models.write(f"module {name} ();\nendmodule\n\n")
            else:
                models.write(cell_model(liberty.cell(name)) + "\n")
    return len(wanted)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    liberty = Liberty(arguments.lib)
    netlist = Netlist(arguments.netlist)
    count = write_models(liberty, lef_classes(arguments.lef), {cell for cell, _ in netlist.instances.values()},
                         arguments.out)
    print(f"cell_models: {count} cell models written to {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ViewError) as error:
        print(f"cell_models: FAIL, {error}")
        sys.exit(1)
