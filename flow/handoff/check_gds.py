# Read back one level's GDS (klayout -zz -rd gds=FILE -rd design=NAME -rd slices=N -r)

import sys

import pya


def fail(message):
    print(f"FAIL handoff gds {design}: {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"{gds}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{gds} has the top cells {tops}, not {design} alone")
top = layout.cell(design)

# The register file has no layout in the kit, so its cell stays empty.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeregfile")]
if empty:
    fail(f"{gds} has {len(empty)} empty cells, first {empty[0]}")

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
slice_count = placed.get("hmb_slice", 0)
if slice_count != int(slices):
    fail(f"{gds} places {slice_count} hmb_slice cells, not {slices}")
if slice_count and layout.cell("hmb_slice").child_cells() < 10:
    fail(f"the hmb_slice cell in {gds} holds {layout.cell('hmb_slice').child_cells()} kinds of cell, so its layout was not merged")

box = top.dbbox()
print(f"PASS handoff gds {design}: top cell {design}, {box.width():.3f} x {box.height():.3f} um,"
      f" {layout.cells()} cells, none empty but the register file, {slice_count} hmb_slice")
