# Density fill of the sealed chip

import argparse
import sys
import time

import klayout.db as db

start = time.time()


def log(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Add Activ, GatPoly and metal fill inside the seal ring.")
parser.add_argument("in_gds")
parser.add_argument("out_gds")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.in_gds)
if len(layout.top_cells()) != 1:
    fail(f"{args.in_gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
log(f"read {args.in_gds}, top cell {top.name}")


def um(value):
    return int(round(value / layout.dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# sort the instances
# Standard cells keep their own metal spacing, while macros, I/O cells and
# bond pads keep their whole outline free of fill on the layers they draw.
standard = []
hard = {}
pads = db.Region()
seal_ring = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if name == "sealring":
        seal_ring = instance.cell
    elif name.startswith("bondpad"):
        pads.insert(instance.bbox())
    elif name.startswith("sg13g2_") and name[7].islower():
        standard.append(instance.bbox())
    else:
        hard.setdefault(name, []).append(instance.bbox())
if seal_ring is None or pads.is_empty():
    fail("the layout has no seal ring or no bond pads")
log(f"{len(standard)} standard cells, {sum(len(boxes) for boxes in hard.values())} macros and I/O cells, {pads.count()} pads")

# find the fill area inside the seal ring
# Fill keeps 5 um from the ring's inner edge, a little over the kit's 4.9 um
# from Activ to EdgeSeal.
edge_seal = shapes(39, 0).merged()
inside = edge_seal.holes().merged().sized(-um(5.0))
if inside.count() != 1:
    fail("the seal ring has no single inner area")

# collect the kit's keep-out layers
transistors = shapes(26, 0)
no_metal_fill = shapes(160, 0)


# Find the area that a metal layer may fill, tile by tile on all threads.
# Drawn metal (all purposes but filler and text) of standard cells and
# routing is sized by the spacing, while macros and I/O cells come in as
# outlines through keep_out.
def metal_fill_area(name, layer, space, keep_out):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = args.threads
    processor.tile_size(250.0, 250.0)
    processor.tile_border(space + 1.0, space + 1.0)
    hard_cells = [layout.cell(cell).cell_index() for cell in hard]
    terms = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and info.datatype not in (22, 25):
            iterator = top.begin_shapes_rec(index)
            iterator.unselect_cells(hard_cells)
            terms.append(f"metal{len(terms)}")
            processor.input(terms[-1], iterator)
    processor.input("inside", inside)
    processor.input("keep_out", keep_out)
    area = db.Region()
    processor.output("area", area)
    metal = f"({' + '.join(terms)}).sized({um(space)})" if terms else "keep_out"
    processor.queue(f"_output(area, (inside & _tile) - {metal} - keep_out)")
    processor.execute(f"{name} fill area")
    area.merge()
    log(f"{name}: fill area {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
    return area


def hard_outlines(layer):
    outlines = db.Region()
    index = layout.find_layer(layer, 0)
    for name, boxes in hard.items():
        if index is not None and not layout.cell(name).bbox_per_layer(index).empty():
            for box in boxes:
                outlines.insert(box)
    return outlines


# Fill a region with a sequence of tiles from large to small. Each size
# fills what the larger left, at least the spacing away from them. The
# margin around placed tiles is at least half the lane between them, so
# that the lanes drop out of the remainder: left in, they make one polygon
# with a hole per tile, which the next fill takes minutes over.
# Each polygon of the remainder gets the lattice origin that fits it best.
# Pieces of the remainder can meet, and tiles of two such pieces then came
# 0.19 to 0.4 um apart, under the kit's 0.42 um between fill shapes (M2Fil.b
# to M5Fil.b, 350 markers in the first full pass): the remainder is merged
# before each size, and clear_spacing takes out a tile of each pair still
# too close. A lattice common to the die cost 10% of the Metal2 tiles and a
# quarter of TopMetal2's.
def fill(cell, region, tiles, space, keep_unfilled=False):
    for width, height, pitch_x, pitch_y, pattern in tiles:
        if region.is_empty():
            break
        box = db.Box(0, 0, um(width), um(height))
        remaining = db.Region()
        if pattern == "staggered":
            row_step, column_step = db.Vector(um(pitch_x), um(pitch_y / 2)), db.Vector(0, um(pitch_y))
        else:
            row_step, column_step = db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y))
        tile = tile_cells[(cell, width, height)]
        container = layout.cell(cell)
        margin = db.Vector(um(max(space, (pitch_x - width) / 2)), um(max(space, (pitch_y - height) / 2)))
        unfilled = db.Region()
        container.fill_region(region, tile, box, row_step, column_step, None, remaining, margin, unfilled)
        count = sum(instance.size() for instance in container.each_inst() if instance.cell_index == tile)
        log(f"  {cell}: {count} tiles of {width:g} x {height:g} um")
        if keep_unfilled:
            remaining += unfilled
        region = remaining.merged()
    return region


# Fill a remainder with pieces of its own shape
# The remainder, at least the spacing from drawn metal and from the tiles,
# with the areas too small for any tile, is cut by a lattice of lanes into
# cells of at most size x size um, and each piece is opened by half the
# kit's minimum filler width, which drops what is narrower than that width.
# A piece that still has a width, space or notch under the kit's values, or
# stands closer than the space to a tile, is left out. The lattice is common
# to the die, so pieces of two cells keep the lane between them.
def fill_pieces(cell, layer, region, size, lane, width, space):
    if region.is_empty():
        return
    box = region.bbox()
    pitch = um(size + lane)
    lanes = db.Region()
    start_x = box.left // pitch * pitch
    start_y = box.bottom // pitch * pitch
    for x in range(start_x, box.right + pitch, pitch):
        lanes.insert(db.Box(x - um(lane), box.bottom - pitch, x, box.top + pitch))
    for y in range(start_y, box.top + pitch, pitch):
        lanes.insert(db.Box(box.left - pitch, y - um(lane), box.right + pitch, y))
    cells = region - lanes
    pieces = (cells.sized(-um(width / 2)).sized(um(width / 2)) & cells).merged()
    container = layout.cell(cell)
    tiles = db.Region(container.begin_shapes_rec(layout.layer(layer, 22)))
    markers = db.Region()
    for check in (pieces.width_check(um(width)), pieces.space_check(um(space)), pieces.notch_check(um(space)),
                  pieces.separation_check(tiles, um(space))):
        markers += check.polygons(1)
    bad = pieces.interacting(markers)
    pieces -= bad
    container.shapes(layout.layer(layer, 22)).insert(pieces)
    log(f"  {cell}: {pieces.count()} pieces of up to {size:g} x {size:g} um, "
        f"{pieces.area() * layout.dbu ** 2 / 1e6:.3f} mm2, {bad.count()} left out")


# Take out one tile of each pair of fill shapes closer than the kit's fill
# spacing, and stop if any pair is left.
def clear_spacing(cell, layer, space):
    container = layout.cell(cell)
    index = layout.layer(layer, 22)
    pairs = db.Region(container.begin_shapes_rec(index)).space_check(um(space))
    removed = 0
    for pair in pairs.each():
        probe = pair.first.bbox().enlarged(1, 1)
        for instance in list(container.each_overlapping_inst(probe)):
            if instance.size() > 1:
                instance.explode()
        for instance in list(container.each_overlapping_inst(probe)):
            if instance.bbox().enlarged(1, 1).contains(pair.first.p1) and instance.bbox().enlarged(1, 1).contains(pair.first.p2):
                instance.delete()
                removed += 1
                break
    left = db.Region(container.begin_shapes_rec(index)).space_check(um(space))
    if not left.is_empty():
        fail(f"{cell}: {left.count()} pairs of fill shapes stay closer than {space} um")
    log(f"  {cell}: {pairs.count()} pairs under {space} um, {removed} tiles taken out")


tile_cells = {}


def make_tile(cell, width, height, layers):
    tile = layout.create_cell(f"{cell}_{width:g}x{height:g}".replace(".", "p"))
    for (layer, datatype), box in layers:
        tile.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    tile_cells[(cell, width, height)] = tile.cell_index()


def add_container(name):
    cell = layout.create_cell(name)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))


# fill Activ and GatPoly
# A tile is an Activ square with a GatPoly bar across it, as in the kit's own
# fill, on a lattice whose columns are offset by half a pitch so that the bars
# of neighbouring columns keep the 0.8 um GatPoly filler space. Fill stays out
# of every cell outline by 1.5 um, which covers the filler's spacing to Activ,
# GatPoly, Cont, NWell and the implants that reach past an outline, and keeps
# the kit's recommended 11.2 um from pads.
outlines = db.Region()
for box in standard:
    outlines.insert(box)
for boxes in hard.values():
    for box in boxes:
        outlines.insert(box)
front_keep_out = outlines.sized(um(1.5)) + pads.sized(um(11.2)) + transistors.sized(um(1.1))
for layer in (1, 5):
    front_keep_out += shapes(layer, 23)
front_area = inside - front_keep_out
log(f"front-end fill area {front_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
add_container("FILL_ACTIV")
make_tile("FILL_ACTIV", 4.0, 4.0, [((1, 22), (0.0, 0.0, 4.0, 4.0)), ((5, 22), (-0.2, 1.3, 4.2, 2.7))])
fill("FILL_ACTIV", front_area, [(4.0, 4.0, 5.0, 5.0, "staggered")], 1.0)

# fill Metal1 to Metal5
# Fill keeps 0.5 um from drawn metal (0.42 um in the kit's rules), 1 um from
# TRANS and 3 um from pads, and stays off macros and I/O cells on the layers
# that they draw. The large tiles cover about half of an open area, since the
# I/O ring alone brings Metal3 to TopMetal1 to about 20% of the die and the
# global limit is 60%.
metal_tiles = [(3.5, 3.5, 5.0, 5.0, "grid"), (2.0, 2.0, 3.0, 3.0, "grid"), (1.0, 1.0, 2.0, 2.0, "grid")]

# Metal1 fills open areas more densely, and has a bar of 4.6 x 2.0 um for the
# 2.34 um between the rails of the row fillers (sg13g2_fill_*), which draw
# nothing else on Metal1. With the tiles of the other layers the chip stayed
# under the kit's 35% global Metal1 density.
row_tiles = [(4.0, 4.0, 5.0, 5.0, "grid"), (4.6, 2.0, 5.2, 2.6, "grid")] + metal_tiles[1:]

# Metal2 and Metal3 carry less routing over the open areas, and with the
# tiles above the first full pass read Metal2 at 32.4% of the die (35% is the
# kit's global minimum) and both layers at 23.8 to 24.9% in four windows of
# 800 um (25% minimum). They take 4 um tiles on a 4.8 um pitch (69%, under
# the kit's 75% in a window), 0.45 um from drawn metal (0.42 um in the kit's
# rules), and then pieces of the remainder's own shape (fill_pieces). With
# 2 um and 1 um tiles after the 4 um ones instead, Metal2 read 22.55 to
# 24.97% in four windows over the north engines of full-d546697, where the
# routes leave gaps too narrow or too short for a tile on its lattice, and
# each size filled only the parts of the polygons in which the larger size
# had found room. On the same sealed GDS the pieces read 35.60% in the worst
# Metal2 window and 33.80% in the worst Metal3 one, 44.1% and 53.2% of the
# die (60% at most).
dense_tiles = [(4.0, 4.0, 4.8, 4.8, "grid")]
for name, layer in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    keep_out = (hard_outlines(layer).sized(um(0.5)) + pads.sized(um(3.0)) + transistors.sized(um(1.0))
                + no_metal_fill + shapes(layer, 23) + shapes(layer, 24))
    area = metal_fill_area(name, layer, 0.45 if layer in (10, 30) else 0.5, keep_out)
    tiles = row_tiles if layer == 8 else dense_tiles if layer in (10, 30) else metal_tiles
    add_container(f"FILL_{name.upper()}")
    for width, height, *rest in tiles:
        make_tile(f"FILL_{name.upper()}", width, height, [((layer, 22), (0.0, 0.0, width, height))])
    remainder = fill(f"FILL_{name.upper()}", area, tiles, 0.45 if layer in (10, 30) else 0.6, layer in (10, 30))
    if layer in (10, 30):
        fill_pieces(f"FILL_{name.upper()}", layer, remainder, 4.5, 0.45, 1.0, 0.42)
    clear_spacing(f"FILL_{name.upper()}", layer, 0.42)

# fill TopMetal1 and TopMetal2
# Tiles of 5 x 10 um keep 3.1 um from drawn metal and from each other, just
# over the kit's 3 um, and 4.9 um from TRANS.
top_tiles = [(5.0, 10.0, 8.1, 13.1, "grid"), (5.0, 5.0, 8.1, 8.1, "grid")]
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    keep_out = (hard_outlines(layer).sized(um(3.1)) + pads.sized(um(3.1)) + transistors.sized(um(4.9))
                + no_metal_fill + shapes(layer, 23) + shapes(layer, 24))
    area = metal_fill_area(name, layer, 3.1, keep_out)
    add_container(f"FILL_{name.upper()}")
    for width, height, *rest in top_tiles:
        make_tile(f"FILL_{name.upper()}", width, height, [((layer, 22), (0.0, 0.0, width, height))])
    fill(f"FILL_{name.upper()}", area, top_tiles, 3.1)
    clear_spacing(f"FILL_{name.upper()}", layer, 3.0)

layout.write(args.out_gds)
log(f"wrote {args.out_gds}")
