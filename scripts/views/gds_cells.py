import sys

import klayout.db as db

# Each named cell must stand under the top with shapes of its own or below it. A block streamed without its
# partition or banks leaves their cells empty or missing.
path, top_name, *needed = sys.argv[1:]
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"VIEW_GDS FAIL: {path} has no cell {top_name}")

below = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
faults = []
for name in needed:
    if name not in below:
        faults.append(f"{name} is not placed under {top_name}")
    elif below[name].is_empty():
        faults.append(f"{name} is empty")

for fault in faults:
    print(fault)
if faults:
    sys.exit(f"VIEW_GDS FAIL: {path}: {len(faults)} of {len(needed)} cells")
print(f"VIEW_GDS PASS: {path}: {', '.join(needed)} placed under {top_name}, {len(below)} cells in all")
