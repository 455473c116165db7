# Decap share and spread

import argparse
import sys

import numpy

from layout import box_microns, cell_kind, fail, load_block, master_area

parser = argparse.ArgumentParser(description="Decap share and spread of a hydrangea database")
parser.add_argument("odb")
parser.add_argument("--tile", type=float, default=150.0, help="tile side in um (default 150)")
arguments = parser.parse_args()

# The share is the specification's. The spread bar holds the worst tile to
# half the mean density, and tiles less than a quarter free are left out,
# since a sliver beside an SRAM holds a row or two at most.
SHARE_TARGET = 6.0
SPREAD_TARGET = 0.5
LEAST_FREE = 0.25

database, block = load_block(arguments.odb)
dbu = block.getDbUnitsPerMicron()
west, south, east, north = box_microns(block.getCoreArea(), dbu)
columns = int(numpy.ceil((east - west) / arguments.tile))
rows = int(numpy.ceil((north - south) / arguments.tile))
edges_x = numpy.minimum(west + arguments.tile * numpy.arange(columns + 1), east)
edges_y = numpy.minimum(south + arguments.tile * numpy.arange(rows + 1), north)
tile_area = numpy.outer(numpy.diff(edges_y), numpy.diff(edges_x))


# Share a rectangle's area out to the tiles
def spread_over_tiles(x0, y0, x1, y1):
    across = numpy.clip(numpy.minimum(edges_x[1:], x1) - numpy.maximum(edges_x[:-1], x0), 0, None)
    along = numpy.clip(numpy.minimum(edges_y[1:], y1) - numpy.maximum(edges_y[:-1], y0), 0, None)
    return numpy.outer(along, across)


# Measure free area, the core less SRAMs and halos
blocked = numpy.zeros_like(tile_area)
keep_outs = [box_microns(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock()]
for blockage in block.getBlockages():
    keep_outs.append(box_microns(blockage.getBBox(), dbu))
# Halos overlap their SRAM, so the blocked area is built on a 1 um raster.
raster = numpy.zeros((int(numpy.ceil(north - south)), int(numpy.ceil(east - west))), dtype=bool)
for x0, y0, x1, y1 in keep_outs:
    raster[max(0, int(y0 - south)):max(0, int(numpy.ceil(y1 - south))),
           max(0, int(x0 - west)):max(0, int(numpy.ceil(x1 - west)))] = True
for row in range(rows):
    for column in range(columns):
        y0, y1 = int(edges_y[row] - south), int(numpy.ceil(edges_y[row + 1] - south))
        x0, x1 = int(edges_x[column] - west), int(numpy.ceil(edges_x[column + 1] - west))
        blocked[row, column] = raster[y0:y1, x0:x1].sum()
free = numpy.clip(tile_area - blocked, 0, None)

# Sum decap and cell areas
decap_tiles = numpy.zeros_like(tile_area)
decap_area = 0.0
decaps = 0
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore():
        continue
    kind = cell_kind(inst)
    if kind == "fill":
        continue
    area = master_area(master, dbu)
    cell_area += area
    if kind == "decap":
        decap_area += area
        decaps += 1
        decap_tiles += spread_over_tiles(*box_microns(inst.getBBox(), dbu))
if cell_area == 0:
    fail("no standard cells in the database")

# Report the share of cell area, decap included
share = 100 * decap_area / cell_area
logic_share = 100 * decap_area / (cell_area - decap_area) if cell_area > decap_area else float("inf")
print(f"Decap cells {decaps}, {decap_area:.0f} um2 of {cell_area:.0f} um2 of standard cells (fill left out)")
print(f"{'Figure':<40}{'value':>12}{'target':>12}")
print(f"{'decap share of cell area':<40}{share:>11.2f}%{SHARE_TARGET:>11.1f}%")
print(f"{'decap over the other cells':<40}{logic_share:>11.2f}%")

# Compare the tiles with the mean
counted = free >= LEAST_FREE * tile_area
if not counted.any():
    fail("no tile is free enough to judge the spread")
density = numpy.where(counted, decap_tiles / numpy.where(free > 0, free, 1), numpy.nan)
mean = decap_tiles[counted].sum() / free[counted].sum()
worst_row, worst_column = numpy.unravel_index(numpy.nanargmin(density), density.shape)
worst = density[worst_row, worst_column]
ratio = worst / mean if mean > 0 else 0.0
print(f"{'tiles of ' + format(arguments.tile, '.0f') + ' um judged':<40}{int(counted.sum()):>12d}{'':>12}"
      f"  ({rows * columns - int(counted.sum())} under {LEAST_FREE:.0%} free left out)")
print(f"{'mean decap density of free area':<40}{100 * mean:>11.2f}%")
print(f"{'best tile':<40}{100 * numpy.nanmax(density):>11.2f}%")
print(f"{'worst tile':<40}{100 * worst:>11.2f}%"
      f"  at ({edges_x[worst_column]:.0f}, {edges_y[worst_row]:.0f}) um")
print(f"{'worst tile over mean':<40}{ratio:>12.2f}{SPREAD_TARGET:>12.2f}")

# Print the map, north at the top
print("Decap density by tile, % of free area ('.' left out):")
for row in reversed(range(rows)):
    print("  " + " ".join(f"{100 * density[row, column]:4.1f}" if counted[row, column] else "   ."
                          for column in range(columns)))

# Judge against the targets
share_passed = share >= SHARE_TARGET
spread_passed = ratio >= SPREAD_TARGET
print(f"{'PASS' if share_passed else 'FAIL'} decap share {share:.2f}% against at least {SHARE_TARGET:.0f}%")
print(f"{'PASS' if spread_passed else 'FAIL'} decap spread, worst tile {ratio:.2f} of the mean against at least {SPREAD_TARGET}")
sys.exit(0 if share_passed and spread_passed else 1)
