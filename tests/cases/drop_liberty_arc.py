import sys


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"drop_liberty_arc: group at line {start + 1} never closes")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_liberty_arc.py LIBERTY COPY PIN TIMING_TYPE")
    source, copy, pin, kind = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    opening = f'pin("{pin}") {{'
    starts = [index for index, line in enumerate(lines) if line.strip() == opening]
    if len(starts) != 1:
        sys.exit(f"drop_liberty_arc: {len(starts)} pins {pin} in {source}")
    last = group_end(lines, starts[0])
    for index in range(starts[0], last):
        if lines[index].strip() != "timing() {":
            continue
        end = group_end(lines, index)
        if any(line.strip() == f"timing_type : {kind};" for line in lines[index:end]):
            del lines[index:end + 1]
            with open(copy, "w") as handle:
                handle.writelines(lines)
            print(f"drop_liberty_arc: {kind} arc of {pin} dropped")
            return
    sys.exit(f"drop_liberty_arc: no {kind} arc on {pin}")


main()
