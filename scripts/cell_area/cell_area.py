import collections
import re
import sys

import odb

# CLASSES
# Cells are told apart by the names that synthesis, the flow's steps and the project's scripts give them. The
# first pattern that matches wins; a cell that no pattern names came from synthesis, resized or not.
CLASSES = [
    ("physical only", lambda name, master: master.startswith(("sg13g2_fill", "sg13g2_decap")) or name.startswith(("FILLER", "TAP", "PHY_"))),
    ("banks", lambda name, master: master.startswith("RM_IHPSG13")),
    ("partitions", lambda name, master: master == "ldm_channel"),
    ("diodes", lambda name, master: master == "sg13g2_antennanp"),
    ("ties", lambda name, master: master in ("sg13g2_tielo", "sg13g2_tiehi")),
    ("hold, ECO", lambda name, master: "eco_hold_" in name),
    ("hold, flow", lambda name, master: re.search(r"(^|[./])hold\d+$", name) is not None),
    ("clock tree, project script", lambda name, master: re.search(r"(clock_split|clock_balance|clock_load|bank_clock_buffer|bank_pad|flag_buffer|gate_leaf|gate_branch|gate_buffer|_copy\d)", name) is not None),
    ("clock tree, builder", lambda name, master: re.search(r"(^|[./])(clkbuf|clkload|delaybuf|cts_)", name) is not None),
    ("port buffers", lambda name, master: re.search(r"(^|[./])(input|output)\d+$", name) is not None),
    ("fanout buffers", lambda name, master: re.search(r"(^|[./])fanout\d+$", name) is not None),
    ("wire buffers", lambda name, master: re.search(r"(^|[./])wire\d+$", name) is not None),
    ("setup repair", lambda name, master: re.search(r"(^|[./])(rebuffer|split|load_slew|clone|gate_clone)\d*", name) is not None),
    ("scan lockups", lambda name, master: "scan_lockup" in name),
    ("synthesized logic and registers", lambda name, master: True),
]
OUTSIDE = ("physical only", "banks", "partitions")


def classify(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    count = collections.Counter()
    area = collections.Counter()
    for instance in block.getInsts():
        master = instance.getMaster()
        name = instance.getName().replace("\\", "")
        for label, match in CLASSES:
            if match(name, master.getName()):
                break
        count[label] += 1
        area[label] += master.getWidth() * master.getHeight() / 1e6
    return count, area


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: cell_area.py DATABASE [DATABASE ...]")
    for path in sys.argv[1:]:
        count, area = classify(path)
        cells = sum(area[label] for label, _ in CLASSES if label not in OUTSIDE)
        print(f"CELL_AREA {path}")
        print(f"{'class':34s} {'cells':>8s} {'area um2':>12s}")
        for label, _ in CLASSES:
            if count[label]:
                print(f"{label:34s} {count[label]:8d} {area[label]:12.1f}")
        print(f"{'standard cells, without fill':34s} {sum(count[l] for l, _ in CLASSES if l not in OUTSIDE):8d} {cells:12.1f}")


main()
