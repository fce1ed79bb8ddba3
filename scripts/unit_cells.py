#!/usr/bin/env python3
"""Synthesized cells of each unit, from the flat netlist. Registers and macros belong to the unit in their
instance name. Each other cell goes to the unit of the first register, macro or output port that it reaches
forward, through combinational cells only; inverters that a register's QN drives are counted apart.
Usage: scripts/unit_cells.py build/msd/synth.v"""
import re
import sys
from collections import Counter, deque

if len(sys.argv) != 2:
    sys.exit("usage: unit_cells.py NETLIST")
text = open(sys.argv[1]).read()

# unit names by instance prefix, in the order they are tried
UNITS = [
    (r"^g_lane\[\d+\]\.u_lane\.", "pick lanes"),
    (r"^g_in\[\d+\]\.u_in_port\.", "input ports"),
    (r"^g_queue\[\d+\]\.u_queue\.", "queue state"),
    (r"^g_queue\[\d+\]\.", "queue answer"),
    (r"^g_mm\[\d+\]\.u_residue\.", "residue engines"),
    (r"^g_res_ram\[\d+\]\.", "residue engines"),
    (r"^g_mm\[\d+\]\.u_port\.", "MM ports"),
    (r"^g_mm\[\d+\]\.u_counters\.", "MM counters"),
    (r"^u_alloc\.", "allocator"),
    (r"^u_csr\.", "CSR and APB"),
    (r"^u_.*reset", "resets and synchronizers"),
    (r"^u_.*sync", "resets and synchronizers"),
]

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = []
for master, name, body in instance.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {p: n.strip() for p, n in pin.findall(body)}
    cells.append((master, name.lstrip("\\"), pins))
if not cells:
    sys.exit("unit_cells: FAIL no cell instances read")

outputs = set()
for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?(\w+)", text, re.MULTILINE):
    outputs.add(match.group(2))

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def is_register(master):
    return bool(re.match(r"(DFF|SDF|DHL|DLL|ICG|fakeregfile|ASYNC)", master))


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


readers = {}
drivers = {}
for index, (master, name, pins) in enumerate(cells):
    for port, nets in pins.items():
        # a macro's bus pins take concatenations
        for net in re.findall(r"[\w$.\\]+(?:\[\d+\])?", nets):
            if port in OUTPUT_PINS or (master.startswith("fakeregfile") and port.startswith("rdata")):
                drivers[net] = index
            else:
                readers.setdefault(net, []).append(index)

unknown = []
owner = {}
for index, (master, name, pins) in enumerate(cells):
    if is_register(master):
        unit = unit_of(name)
        if unit is None:
            unknown.append(name)
        owner[index] = unit

# inverters behind a register's QN belong to that register's unit
qn_inverters = set()
for index, (master, name, pins) in enumerate(cells):
    driver = drivers.get(pins.get("A"))
    if master.startswith("INV") and driver in owner and cells[driver][2].get("QN") == pins.get("A"):
        qn_inverters.add(index)
for index in qn_inverters:
    owner[index] = owner[drivers[cells[index][2]["A"]]]

# combinational cells: forward search to the first owner
for index, (master, name, pins) in enumerate(cells):
    if index in owner:
        continue
    queue = deque([index])
    seen = {index}
    found = None
    while queue and found is None:
        current = queue.popleft()
        for port, net in cells[current][2].items():
            if port not in OUTPUT_PINS:
                continue
            base = re.sub(r"\[\d+\]$", "", net)
            if base in outputs and found is None:
                found = "output ports"
            for reader in readers.get(net, []):
                if reader in owner:
                    found = owner[reader]
                    break
                if reader not in seen:
                    seen.add(reader)
                    queue.append(reader)
            if found:
                break
    owner[index] = found or "unreached"

if unknown:
    print(f"unit_cells: FAIL {len(unknown)} registers of no unit, such as {unknown[0]}")
    sys.exit(1)

total = Counter()
registers = Counter()
inverters = Counter()
for index, (master, name, pins) in enumerate(cells):
    unit = owner[index]
    total[unit] += 1
    if is_register(master):
        registers[unit] += 1
    elif index in qn_inverters:
        inverters[unit] += 1
print(f"{'unit':28s} {'registers':>10s} {'QN inverters':>13s} {'other':>8s} {'cells':>8s}")
for unit, count in total.most_common():
    print(f"{unit:28s} {registers[unit]:10d} {inverters[unit]:13d} "
          f"{count - registers[unit] - inverters[unit]:8d} {count:8d}")
print(f"{'total':28s} {sum(registers.values()):10d} {sum(inverters.values()):13d} "
      f"{len(cells) - sum(registers.values()) - sum(inverters.values()):8d} {len(cells):8d}")
