import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_spef_net.py SPEF COPY NET")
    source, copy, net = sys.argv[1:]
    escaped = "".join("\\" + char if char in "[]" else char for char in net)
    names = {net, escaped}
    mapped = None
    dropping = False
    dropped = 0
    with open(source) as reader, open(copy, "w") as writer:
        for line in reader:
            fields = line.split()
            if mapped is None and len(fields) == 2 and fields[0].startswith("*") and fields[1] in names:
                mapped = fields[0]
            if fields[:1] == ["*D_NET"] and len(fields) > 1 and (fields[1] in names or fields[1] == mapped):
                dropping = True
                dropped += 1
            if not dropping:
                writer.write(line)
            elif fields[:1] == ["*END"]:
                dropping = False
    if dropped != 1:
        sys.exit(f"drop_spef_net: {dropped} nets {net} dropped from {source}")
    print(f"drop_spef_net: parasitics of {net} dropped")


main()
