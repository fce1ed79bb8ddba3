#!/usr/bin/env python3

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFF\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    driver = {}
    flops = []
    plain = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            sys.exit(f"unexpected assignment in the netlist: {statement[:80]}")
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"unparsed statement: {statement[:80]}")
        master, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    sys.exit(f"net {net} has two drivers: {driver[net][0]} and {name}")
                driver[net] = (name, pin)
        if FLOP.match(master):
            flops.append(name)
        elif PLAIN_FLOP.match(master):
            plain.append(name)
    if plain:
        sys.exit(f"{len(plain)} flops have no scan input, e.g. {plain[:5]}")
    return cells, driver, flops


def trace(chain, cells, driver):
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversion = 0
    path = []
    while net != start:
        if net not in driver:
            sys.exit(f"chain {chain}: net {net} has no driver (after {len(flops)} flops from scan_out)")
        name, pin = driver[net]
        master, pins = cells[name]
        path.append(name)
        if FLOP.match(master) and pin == "QN":
            flops.append(name)
            inversion ^= 1
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inversion ^= 1
            net = pins.get("A")
        else:
            sys.exit(f"chain {chain}: net {net} is driven by {name} ({master}, pin {pin}), not a scan path cell")
        if net is None:
            sys.exit(f"chain {chain}: {name} has its scan input unconnected")
        if len(path) > len(cells):
            sys.exit(f"chain {chain}: loop at {name}")
    return flops, inversion, len(path) - len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("--chains", type=int, default=17)
    arguments = parser.parse_args()

    cells, driver, all_flops = read_netlist(arguments.netlist)
    seen = {}
    lines = []
    for chain in range(arguments.chains):
        flops, inversion, others = trace(chain, cells, driver)
        for flop in flops:
            if flop in seen:
                sys.exit(f"flop {flop} lies on chains {seen[flop]} and {chain}")
            seen[flop] = chain
        lines.append(f"{chain} {len(flops)} {inversion}")
        print(f"chain {chain:2d}: {len(flops):5d} flops, {others:3d} buffers and inverters, inversion {inversion}, "
              f"first {flops[-1] if flops else '-'}")

    missing = [flop for flop in all_flops if flop not in seen]
    if missing:
        sys.exit(f"{len(missing)} scan flops lie on no chain, e.g. {missing[:5]}")
    print(f"chains: {arguments.chains}, scan flops: {len(all_flops)}, all on a chain")
    with open(arguments.chain_list, "w") as chain_list:
        chain_list.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
