import os
import re
import sys

import klayout.db

REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_gds_layers.py GDS")
    gds = sys.argv[1]
    technology = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")
    if not os.path.isfile(gds) or not os.path.isfile(technology):
        print(f"FAIL missing {gds if not os.path.isfile(gds) else technology}")
        sys.exit(1)

    # layer numbers of the kit's full stack, read from its layer map
    with open(technology) as handle:
        entries = re.findall(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)? : (\d+)/\d+'", handle.read())
    numbers = {int(number): name for name, number in entries if name in REMOVED}
    if not {"M8", "M9"} <= set(numbers.values()):
        print(f"FAIL no layer numbers for M8 and M9 in {technology}")
        sys.exit(1)

    layout = klayout.db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL {len(tops)} top cells in {gds}")
        sys.exit(1)
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        iterator = tops[0].begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes
    above = {key: count for key, count in counts.items() if key[0] in numbers}
    for (layer, datatype), count in sorted(above.items()):
        print(f"  {numbers[layer]} {layer}/{datatype}: {count} shapes")
    print(f"{'gds_layers':34} {len(counts):<14} layer/datatype pairs with shapes")
    pending = os.environ.get("PENDING", "signoff/pending")
    keys = set()
    if os.path.isfile(pending):
        with open(pending) as handle:
            keys = {line.split()[0] for line in handle if line.strip() and ":" not in line.split()[0]}
    name = "gds_shapes_above_M7"
    if not above:
        status = "ok"
        if name in keys:
            print(f"note: {name} passes, so its row in the pending list can go")
    else:
        status = "FAIL (pending)" if name in keys else "FAIL"
    print(f"{name:34} {sum(above.values()):<14} {'0':28} {status}")
    print(f"check_gds_layers: {1 if not above else 0} of 1 checks passed")
    sys.exit(1 if above and name not in keys else 0)


main()
