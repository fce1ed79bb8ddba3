import gzip
import os
import re
import shutil
import sys

import klayout.db

REMOVED = ["V7", "M8", "V8", "M9"]

# V9 and Pad sit above M9 and reach the stack only through it. Left in, the LEF
# would put a cut layer straight above M7, so they go with M9.
ABOVE = ["V9", "Pad"]

GDS_LAYERS = [75, 80, 85, 90, 95]

LEF = "lef/asap7_tech_1x_201209.lef"
LEF_BLOCKS = [
    ("LAYER", "V7"), ("LAYER", "M8"), ("LAYER", "V8"), ("LAYER", "M9"),
    ("LAYER", "V9"), ("LAYER", "Pad"),
    ("VIA", "VIA9Pad"), ("VIA", "VIA89"), ("VIA", "VIA78"),
    ("VIARULE", "Pad_M9"), ("VIARULE", "M9_M8"), ("VIARULE", "M8_M7"),
]

# The DRC deck is read unchanged from the kit in place. openlane/ belongs to another flow.
NOT_COPIED = ["drc", "openlane"]


def fail(message):
    sys.exit(f"seven_metal: {message}")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def drop_lef_block(text, kind, name):
    pattern = re.compile(
        rf"^{kind} {re.escape(name)}\b.*?^END {re.escape(name)}[ \t]*\n\n?",
        re.MULTILINE | re.DOTALL)
    text, count = pattern.subn("", text)
    if count != 1:
        fail(f"{LEF}: expected one {kind} {name} block, found {count}")
    return text


def drop_lines(text, path, patterns):
    for pattern in patterns:
        regex = re.compile(pattern, re.MULTILINE)
        text, count = regex.subn("", text)
        if count == 0:
            fail(f"{path}: no line matches {pattern!r}")
    return text


def drop_lyp_layers(text, path):
    for number in GDS_LAYERS:
        regex = re.compile(
            rf"^ <properties>\n(?:(?! </properties>).*\n)*?  <source>{number}/\d+@1</source>\n </properties>\n",
            re.MULTILINE)
        text, count = regex.subn("", text)
        if count == 0:
            fail(f"{path}: no layer entry for GDS layer {number}")
    return text


def drop_layer_map_entries(text, path):
    names = REMOVED + ABOVE
    entries = re.compile(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)? : \d+/\d+';?")
    found = set()

    def keep(match):
        if match.group(1) in names:
            found.add(match.group(1))
            return ""
        return match.group(0)

    text = entries.sub(keep, text)
    text = text.replace(";)", ")")
    missing = set(names) - found - {"Pad"}
    if missing:
        fail(f"{path}: layer map has no entry for {sorted(missing)}")
    return text


def derive(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target, ignore=shutil.ignore_patterns(*NOT_COPIED))

    # technology LEF
    path = os.path.join(target, LEF)
    text = read(path)
    for kind, name in LEF_BLOCKS:
        text = drop_lef_block(text, kind, name)
    write(path, text)

    # routing tracks
    path = os.path.join(target, "openRoad/make_tracks.tcl")
    text = drop_lines(read(path), path, [
        r"^make_tracks Pad .*\n", r"^make_tracks M9 .*\n", r"^make_tracks M8 .*\n"])
    write(path, text)

    # layer and via resistance
    path = os.path.join(target, "setRC.tcl")
    text = drop_lines(read(path), path, [
        r"^set_layer_rc -via V7 .*\n", r"^set_layer_rc -via V8 .*\n"])
    write(path, text)

    # klayout layer map and connectivity
    path = os.path.join(target, "KLayout/asap7.lyt")
    text = drop_layer_map_entries(read(path), path)
    text = drop_lines(text, path, [
        r"^  <connection>M7,V7,M8</connection>\n",
        r"^  <connection>M8,V8,M9</connection>\n",
        r"^  <connection>M9,V9,Pad</connection>\n",
        r"^  <symbols>V7='75/0'</symbols>\n",
        r"^  <symbols>M8='80/0'</symbols>\n",
        r"^  <symbols>V8='85/0'</symbols>\n",
        r"^  <symbols>M9='90/0'</symbols>\n",
        r"^  <symbols>V9='95/0'</symbols>\n"])
    write(path, text)

    # klayout layer display
    path = os.path.join(target, "KLayout/asap7.lyp")
    write(path, drop_lyp_layers(read(path), path))

    # platform settings, where the design's own configuration names the deck
    path = os.path.join(target, "config.mk")
    text = drop_lines(read(path), path, [r"^# KLayout DRC ruledeck\n", r"^export KLAYOUT_DRC_FILE .*\n"])
    write(path, text)


def text_of(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    with open(path, "rb") as handle:
        data = handle.read()
    if b"\0" in data[:4096]:
        return None
    return data.decode(errors="replace")


def check(target):
    word = re.compile(r"\b(M8|M9|V7|V8|V9|VIA78|VIA89|VIA9Pad|M8_M7|M9_M8|Pad_M9)\b")
    faults = []
    for folder, _, files in os.walk(target):
        for name in files:
            path = os.path.join(folder, name)
            if name.endswith(".gds"):
                layout = klayout.db.Layout()
                layout.read(path)
                for index in layout.layer_indexes():
                    info = layout.get_info(index)
                    if info.layer in GDS_LAYERS and not layout.top_cell().begin_shapes_rec(index).at_end():
                        faults.append(f"{path}: shapes on GDS layer {info.layer}/{info.datatype}")
                continue
            text = text_of(path)
            if text is None:
                faults.append(f"{path}: binary file not checked")
                continue
            for number, line in enumerate(text.splitlines(), 1):
                if word.search(line):
                    faults.append(f"{path}:{number}: {line.strip()[:100]}")
    tech = read(os.path.join(target, LEF))
    layers = re.findall(r"^LAYER (\S+)", tech, re.MULTILINE)
    if "M7" not in layers or layers[-1] != "M7":
        faults.append(f"{LEF}: M7 is not the top layer ({layers[-3:]})")
    return faults


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: seven_metal.py TARGET [--check]")
    target = os.path.abspath(sys.argv[1])
    if len(sys.argv) == 2:
        source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
        if not os.path.isfile(os.path.join(source, LEF)):
            fail(f"no ASAP7 platform at {source}")
        derive(source, target)
    faults = check(target)
    for fault in faults[:40]:
        print(fault, file=sys.stderr)
    if faults:
        fail(f"{len(faults)} references to removed layers remain in {target}")
    print(f"seven_metal: {target} holds M1 to M7 only")


main()
