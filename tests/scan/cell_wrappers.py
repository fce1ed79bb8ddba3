#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z]\w*)_ASAP7_75t_(R|L|SL)\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # ports of every regular-threshold model
    ports = {}
    for model in arguments.models:
        for name, port_list, body in MODULE.findall(Path(model).read_text()):
            if not name.endswith("_ASAP7_75t_R"):
                continue
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name[:-len("_R")]] = [(port.strip(), directions.get(port.strip())) for port in port_list.split(",")]

    # The kit models only the regular threshold, so every other threshold gets a wrapper of the same function.
    used = set(CELL.findall(Path(arguments.netlist).read_text()))
    lines = []
    missing = []
    wrappers = 0
    for base, threshold in sorted(used):
        stem = f"{base}_ASAP7_75t"
        if stem not in ports:
            if not base.startswith(("TAPCELL", "FILLER", "DECAP")):
                missing.append(f"{stem}_{threshold}")
            continue
        flop = base.startswith(("DFF", "SDF"))
        if threshold == "R":
            if flop:
                sys.exit(f"{stem}_R: a regular-threshold flop gets no output delay")
            continue
        pins = ports[stem]
        if any(direction is None for _, direction in pins):
            sys.exit(f"{stem}_R: a port without direction")
        lines.append(f"module {stem}_{threshold} ({', '.join(pin for pin, _ in pins)});")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")

        # A flop output changes 10 ps after the clock edge. Without timing, a flop behind more clock buffers sees
        # its edge later in the same time step and would take its neighbour's new value.
        outputs = {pin: pin for pin, direction in pins if direction == "output"}
        if flop:
            for pin in outputs:
                outputs[pin] = f"model_{pin}"
                lines.append(f"  wire model_{pin};")
        connections = ", ".join(f".{pin}({outputs.get(pin, pin)})" for pin, _ in pins)
        lines.append(f"  {stem}_R model ({connections});")
        if flop:
            for pin in outputs:
                lines.append(f"  assign #0.01 {pin} = model_{pin};")
        lines.append("endmodule")
        lines.append("")
        wrappers += 1
    if missing:
        sys.exit(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")

    header = "// written by tests/scan/cell_wrappers.py\n`timescale 1ns / 1ps\n\n"
    Path(arguments.out).write_text(header + "\n".join(lines))
    print(f"cell wrappers: {wrappers} for {len(used)} cell types of the netlist")


if __name__ == "__main__":
    main()
