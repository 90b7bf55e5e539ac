# Markers of one rule in a KLayout report database that touch the seam between the two northern banks.
import sys
import klayout.db as db
import klayout.rdb as rdb

gds, report, rule, cell = sys.argv[1:5]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
boxes = sorted((instance.dbbox() for instance in top.each_inst() if instance.cell.name == cell),
               key=lambda box: box.bottom, reverse=True)
if len(boxes) != 3:
    print(f"BANK_SEAM FAIL: {len(boxes)} instances of {cell} in {gds}")
    sys.exit(1)
bank0, bank1 = boxes[0], boxes[1]
seam = db.DBox(min(bank0.left, bank1.left), bank1.top - 1.0, max(bank0.right, bank1.right), bank0.bottom + 1.0)
print(f"BANK_SEAM banks 0 and 1 {bank1.top:.3f} to {bank0.bottom:.3f} um apart by {bank0.bottom - bank1.top:.3f} um, "
      f"seam region {seam}")

database = rdb.ReportDatabase("")
database.load(report)
category = next((entry for entry in database.each_category() if entry.name() == rule), None)
if category is None:
    print(f"BANK_SEAM FAIL: no category {rule} in {report}")
    sys.exit(1)
# The seam lies between two instances, so its markers belong to the top cell. Markers inside the bank's own
# cell are in that cell's coordinates and are only counted.
total = 0
inside = 0
for item in database.each_item_per_category(category.rdb_id()):
    total += 1
    if database.cell_by_id(item.cell_id()).name() != top.name:
        continue
    for value in item.each_value():
        if value.is_edge_pair():
            shape = value.edge_pair().bbox()
        elif value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_box():
            shape = value.box()
        elif value.is_edge():
            shape = value.edge().bbox()
        else:
            continue
        if shape.touches(seam):
            inside += 1
            break
print(f"BANK_SEAM {rule}: {inside} markers in the seam region, {total} in the whole layout")
print(f"BANK_SEAM {'PASS' if inside == 0 else 'FAIL'}")
sys.exit(0 if inside == 0 else 1)
