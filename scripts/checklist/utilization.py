# Utilization

import argparse
import sys

from layout import box_microns, cell_kind, fail, load_block, master_area

parser = argparse.ArgumentParser(description="Utilization of a hydrangea database")
parser.add_argument("odb")
parser.add_argument("--before-spares", action="store_true",
                    help="database placed before the spare cells: add the floorplan's estimate for them")
arguments = parser.parse_args()

# Take the specification's figure and the floorplan check's tolerance
TARGET = 52.0
TOLERANCE = 1.0
SPARE_ESTIMATE = 20000.0

database, block = load_block(arguments.odb)
dbu = block.getDbUnitsPerMicron()
west, south, east, north = box_microns(block.getCoreArea(), dbu)
core_area = (east - west) * (north - south)
if core_area <= 0:
    fail("the database has no core area")

# Sum cell areas by kind
kinds = ["synthesized", "spare", "tree", "repair", "hold", "decap", "antenna", "fill"]
areas = dict.fromkeys(kinds, 0.0)
counts = dict.fromkeys(kinds, 0)
sram_area = 0.0
srams = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        sram_area += master_area(master, dbu)
        srams += 1
    elif master.isCore():
        kind = cell_kind(inst)
        areas[kind] += master_area(master, dbu)
        counts[kind] += 1

# Stand in for spare cells not yet placed
if counts["spare"] == 0:
    if not arguments.before_spares:
        fail("no spare cells (names with 'spare') in the database; use --before-spares before they are placed")
    areas["spare"] = SPARE_ESTIMATE
    print(f"No spare cells yet: the floorplan's estimate of {SPARE_ESTIMATE:.0f} um2 stands in")
elif arguments.before_spares:
    fail(f"--before-spares given, but the database holds {counts['spare']} spare cells")

if counts["synthesized"] == 0 or srams == 0:
    fail(f"{counts['synthesized']} synthesized cells and {srams} SRAMs found; both are needed")

# Report the parts
print(f"Core {east - west:.1f} x {north - south:.1f} um, {core_area / 1e6:.3f} mm2")
print(f"{'Part':<28}{'cells':>9}{'area um2':>13}{'of core':>9}")
rows = [("synthesized cells", counts["synthesized"], areas["synthesized"]),
        ("spare cells", counts["spare"], areas["spare"]),
        (f"SRAMs", srams, sram_area)]
for label, count, area in rows:
    print(f"{label:<28}{count:>9}{area:>13.0f}{100 * area / core_area:>8.2f}%")
utilization_area = areas["synthesized"] + areas["spare"] + sram_area
utilization = 100 * utilization_area / core_area
print(f"{'utilization':<28}{'':>9}{utilization_area:>13.0f}{utilization:>8.2f}%")
print("On top:")
for kind in ["tree", "repair", "hold", "decap", "antenna"]:
    print(f"{kind + ' cells':<28}{counts[kind]:>9}{areas[kind]:>13.0f}{100 * areas[kind] / core_area:>8.2f}%")
print(f"{'fill cells':<28}{counts['fill']:>9}{areas['fill']:>13.0f}{100 * areas['fill'] / core_area:>8.2f}%")

# Judge against the target
passed = abs(utilization - TARGET) <= TOLERANCE
estimate = " (spare area estimated)" if counts["spare"] == 0 else ""
print(f"{'PASS' if passed else 'FAIL'} utilization {utilization:.2f}% against {TARGET:.0f}% +-{TOLERANCE:.0f}{estimate}")
sys.exit(0 if passed else 1)
