# Read the hand-off GDS back

import sys

import klayout.db as db

gds_file, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
layout = db.Layout()
layout.read(gds_file)
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != ["hydrangea"]:
    sys.exit(f"ERROR: {gds_file} has top cells {top_cells}, not hydrangea alone")

# Compare the outline with the die
box = layout.top_cell().dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    sys.exit(f"ERROR: {gds_file} spans {box}, and the die is 0 to {width} x {height} um")

# Look for the seal ring and the fill
# EdgeSeal is layer 39, and fill shapes take datatype 22 on Activ, Metal1 to
# Metal5, TopMetal1 and TopMetal2.
wanted = {"EdgeSeal": (39, 0), "Activ fill": (1, 22), "Metal1 fill": (8, 22), "Metal2 fill": (10, 22),
          "Metal3 fill": (30, 22), "Metal4 fill": (50, 22), "Metal5 fill": (67, 22),
          "TopMetal1 fill": (126, 22), "TopMetal2 fill": (134, 22)}
missing = []
for name, (number, datatype) in wanted.items():
    index = layout.find_layer(number, datatype)
    if index is None or layout.top_cell().bbox_per_layer(index).empty():
        missing.append(name)
if missing:
    sys.exit(f"ERROR: {gds_file} has no shapes on {', '.join(missing)}")
print(f"gds: {gds_file} top cell hydrangea, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {len(layout.layer_infos())} layers, seal ring and fill on every metal")
