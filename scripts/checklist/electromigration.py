# Supply current density

import argparse
import csv
import glob
import os
import sys

import numpy

from layout import box_microns, fail, load_block

parser = argparse.ArgumentParser(description="Supply straps and pad connections against the DC current density limits")
parser.add_argument("odb", help="the database that the IR analysis read")
parser.add_argument("ir_folder", help="folder with NET.current.csv for each supply net")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="nets that must be there (default VDD VSS)")
parser.add_argument("--scale", type=float, default=1.25, help="current scale (default 1.25)")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                  "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
arguments = parser.parse_args()

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
# Match coordinates to a thousandth of a micron
SAME = 1e-3
BUCKET = 50.0
# The analysis merges nodes closer than 10 um, which can move a via row's
# ends off its via. Such a row goes to the nearest via centre within 10 um.
VIA_REACH = 10.0


# Read DCCURRENTDENSITY of each layer, in mA per um of width or per cut
def read_limits(path):
    if not os.path.isfile(path):
        fail(f"technology LEF {path} not found")
    limits = {}
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif words and words[0] == "DCCURRENTDENSITY":
                if layer is None or len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    fail(f"{path}:{number}: DCCURRENTDENSITY not read: {line.strip()}")
                limits[layer] = float(words[2])
    if not limits:
        fail(f"{path} gives no DCCURRENTDENSITY")
    return limits


# Read one net's segments and vias
def read_currents(path):
    layers, points, currents = [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != HEADER:
            fail(f"{path}: header {header} is not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                points.append([float(row[1]), float(row[2]), float(row[4]), float(row[5])])
                currents.append(float(row[6]))
                layers.append((row[0].strip(), row[3].strip()))
            except ValueError as error:
                fail(f"{path}:{number}: row not read ({error}): {','.join(row)}")
    if not currents:
        fail(f"{path} holds no rows")
    return layers, numpy.array(points), numpy.array(currents)


# Collect the net's shapes by layer, its instance pin shapes, and its vias
# by cut layer, in um
def net_shapes(block, net, dbu):
    rects = {}
    pins = {}
    vias = {}
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                rects.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = {}
            for part in via.getBoxes():
                layer = part.getTechLayer()
                shape = (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                if layer.getType() == "CUT":
                    cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
                else:
                    rects.setdefault(layer.getName(), []).append(shape)
            for layer, count in cuts.items():
                vias.setdefault(layer, []).append((x, y, box.xMin(), box.yMin(), box.xMax(), box.yMax(), count * dbu))
    for term in net.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and not box.isVia():
                    rects.setdefault(box.getTechLayer().getName(), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for iterm in net.getITerms():
        if not iterm.getInst().isPlaced():
            continue
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                shape = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                rects.setdefault(layer.getName(), []).append(shape)
                pins.setdefault(layer.getName(), []).append(shape)
    return ({layer: numpy.array(boxes, dtype=float) / dbu for layer, boxes in rects.items()},
            {layer: numpy.array(boxes, dtype=float) / dbu for layer, boxes in pins.items()},
            {layer: numpy.array(entries, dtype=float) / dbu for layer, entries in vias.items()})


# Mark the points that lie on a shape
def on_shapes(boxes, points):
    found = numpy.zeros(len(points), dtype=bool)
    if len(boxes) and len(points):
        found[holding(boxes, points)[0]] = True
    return found


# Pair each point with the rectangles that hold it
def holding(boxes, points):
    index = {}
    for number, (x0, y0, x1, y1) in enumerate(boxes):
        for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                index.setdefault((bx, by), []).append(number)
    keys = numpy.floor(points / BUCKET).astype(int)
    buckets, inverse = numpy.unique(keys, axis=0, return_inverse=True)
    order = numpy.argsort(inverse.ravel(), kind="stable")
    bounds = numpy.searchsorted(inverse.ravel()[order], numpy.arange(len(buckets) + 1))
    found_points, found_boxes = [], []
    for number, (bx, by) in enumerate(buckets):
        candidates = index.get((bx, by))
        if not candidates:
            continue
        chosen = order[bounds[number]:bounds[number + 1]]
        near = boxes[candidates]
        inside = ((points[chosen, 0:1] >= near[:, 0] - SAME) & (points[chosen, 0:1] <= near[:, 2] + SAME)
                  & (points[chosen, 1:2] >= near[:, 1] - SAME) & (points[chosen, 1:2] <= near[:, 3] + SAME))
        rows, columns = numpy.nonzero(inside)
        found_points.append(chosen[rows])
        found_boxes.append(numpy.array(candidates)[columns])
    if not found_points:
        return numpy.zeros(0, dtype=int), numpy.zeros(0, dtype=int)
    return numpy.concatenate(found_points), numpy.concatenate(found_boxes)


# Find each segment's width. It is taken across the widest shape that holds
# both ends, or at a step between shapes, the narrower of the two ends.
# Widths are measured square to the segment, as the current crosses them: a
# pad's 3 um pin strip beside its bond pad, or a 2 um I/O filler on a pad
# ring rail, is long in that direction and must not count at its short side.
def segment_widths(boxes, ends):
    count = len(ends)
    first_rows, first_boxes = holding(boxes, ends[:, 0:2])
    second_rows, second_boxes = holding(boxes, ends[:, 2:4])
    sizes_x = boxes[:, 2] - boxes[:, 0]
    sizes_y = boxes[:, 3] - boxes[:, 1]
    narrow = numpy.minimum(sizes_x, sizes_y)
    horizontal = numpy.abs(ends[:, 1] - ends[:, 3]) < SAME
    vertical = numpy.abs(ends[:, 0] - ends[:, 2]) < SAME
    widths = numpy.zeros(count)
    pairs = numpy.intersect1d(first_rows * len(boxes) + first_boxes, second_rows * len(boxes) + second_boxes)
    rows, shapes = pairs // len(boxes), pairs % len(boxes)
    across = numpy.where(horizontal[rows], sizes_y[shapes], numpy.where(vertical[rows], sizes_x[shapes], narrow[shapes]))
    numpy.maximum.at(widths, rows, across)
    first_width = numpy.zeros(count)
    second_width = numpy.zeros(count)
    for rows_found, boxes_found, end_width in ((first_rows, first_boxes, first_width),
                                               (second_rows, second_boxes, second_width)):
        across = numpy.where(horizontal[rows_found], sizes_y[boxes_found],
                             numpy.where(vertical[rows_found], sizes_x[boxes_found], narrow[boxes_found]))
        numpy.maximum.at(end_width, rows_found, across)
    step = widths == 0
    widths[step] = numpy.minimum(first_width[step], second_width[step])
    return widths


# Find each via row's via (-1 for none)
def row_vias(vias, ends):
    count = len(ends)
    chosen = numpy.full(count, -1)
    if len(vias) == 0:
        return chosen
    middles = (ends[:, 0:2] + ends[:, 2:4]) / 2
    best = numpy.full(count, numpy.inf)
    for points in (ends[:, 0:2], ends[:, 2:4]):
        rows, found = holding(vias[:, 2:6], points)
        distances = numpy.hypot(middles[rows, 0] - vias[found, 0], middles[rows, 1] - vias[found, 1])
        for row, via, distance in zip(rows, found, distances):
            if distance < best[row]:
                best[row], chosen[row] = distance, via
    index = {}
    for number, key in enumerate(map(tuple, numpy.floor(vias[:, 0:2] / VIA_REACH).astype(int))):
        index.setdefault(key, []).append(number)
    for row in numpy.nonzero(chosen < 0)[0]:
        bx, by = numpy.floor(middles[row] / VIA_REACH).astype(int)
        candidates = [via for dx in (-1, 0, 1) for dy in (-1, 0, 1) for via in index.get((bx + dx, by + dy), [])]
        if candidates:
            distances = numpy.hypot(vias[candidates, 0] - middles[row, 0], vias[candidates, 1] - middles[row, 1])
            if distances.min() <= VIA_REACH:
                chosen[row] = candidates[int(distances.argmin())]
    return chosen


limits = read_limits(arguments.lef)
database, block = load_block(arguments.odb)
dbu = block.getDbUnitsPerMicron()
tech = block.getTech()
core = box_microns(block.getCoreArea(), dbu)
# Bond pads are cover cells, and count with their pads.
pads = numpy.array([box_microns(inst.getBBox(), dbu) for inst in block.getInsts()
                    if inst.getMaster().isPad() or inst.getMaster().isCover()])
print(f"Limits of {arguments.lef}, mA per um of width or per cut: "
      + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()))
print(f"Currents scaled by {arguments.scale:g}")


# Name the part of the grid at each point
def parts(points):
    in_pad = numpy.zeros(len(points), dtype=bool)
    for x0, y0, x1, y1 in pads:
        in_pad |= (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
    in_core = ((points[:, 0] >= core[0]) & (points[:, 0] <= core[2])
               & (points[:, 1] >= core[1]) & (points[:, 1] <= core[3]))
    return numpy.where(in_pad, "pad pins", numpy.where(in_core, "core grid", "ring and pad straps"))


# Find the current file of each net
files = {os.path.basename(path)[:-len(".current.csv")]: path
         for path in glob.glob(os.path.join(arguments.ir_folder, "*.current.csv"))}
missing = [net for net in arguments.nets if net not in files]
if missing:
    fail(f"no current file for {', '.join(missing)} in {arguments.ir_folder}")

# Judge each net. An entry holds the ratio, current (A), limit (A), width
# (um) or cuts, layer, net, part, place, and whether the size is a stand-in.
results = []
stand_ins = {}
for net_name in sorted(files):
    net = block.findNet(net_name)
    if net is None:
        fail(f"{files[net_name]} names net {net_name}, which the database lacks")
    layers, ends, currents = read_currents(files[net_name])
    rects, pins, vias = net_shapes(block, net, dbu)
    first = numpy.array([pair[0] for pair in layers])
    second = numpy.array([pair[1] for pair in layers])
    middles = (ends[:, 0:2] + ends[:, 2:4]) / 2
    row_parts = parts(middles)
    levels = {}
    for name in sorted(set(first) | set(second)):
        layer = tech.findLayer(name)
        if layer is None or layer.getRoutingLevel() == 0:
            fail(f"{files[net_name]} names {name}, which is no routing layer of the technology")
        levels[name] = layer

    # Set the pin links aside
    # The analysis joins each instance pin to its shapes from a node at the
    # mean of their centres, which may lie on no metal. Such a row carries
    # the instance's own current and is no wire.
    ends_on = {}
    for column, names in ((0, first), (2, second)):
        on_metal = numpy.zeros(len(currents), dtype=bool)
        on_pin = numpy.zeros(len(currents), dtype=bool)
        for name in levels:
            rows = numpy.nonzero(names == name)[0]
            points = ends[rows, column:column + 2]
            on_metal[rows] = on_shapes(rects.get(name, numpy.zeros((0, 4))), points)
            on_pin[rows] = on_shapes(pins.get(name, numpy.zeros((0, 4))), points)
        ends_on[column] = (on_metal, on_pin)
    links = (~ends_on[0][0] & ends_on[2][1]) | (~ends_on[2][0] & ends_on[0][1])
    judged = links.copy()
    link_current = numpy.abs(currents[links]).max() if links.any() else 0.0

    # Judge segments on one layer
    for name, layer in levels.items():
        rows = numpy.nonzero((first == name) & (second == name) & ~links)[0]
        if len(rows) == 0:
            continue
        if name not in limits:
            fail(f"{name} carries supply current but the LEF gives it no DCCURRENTDENSITY")
        widths = segment_widths(rects.get(name, numpy.zeros((0, 4))), ends[rows])
        # A segment off every shape is held to the layer's least width.
        stand_in = widths <= 0
        widths[stand_in] = layer.getWidth() / dbu
        stand_ins[(net_name, name)] = int(stand_in.sum())
        limit = limits[name] * widths / 1000
        for row, width, own_limit, guessed in zip(rows, widths, limit, stand_in):
            results.append((arguments.scale * abs(currents[row]) / own_limit, abs(currents[row]), own_limit, width,
                            name, net_name, row_parts[row], middles[row], guessed))
        judged[rows] = True

    # Judge each via array against all its cuts
    for name, lower in levels.items():
        cut_layer = lower.getUpperLayer()
        upper = cut_layer.getUpperLayer() if cut_layer is not None else None
        if upper is None:
            continue
        cut = cut_layer.getName()
        rows = numpy.nonzero((((first == name) & (second == upper.getName()))
                              | ((first == upper.getName()) & (second == name))) & ~links)[0]
        if len(rows) == 0:
            continue
        if cut not in limits:
            fail(f"{cut} carries supply current but the LEF gives it no DCCURRENTDENSITY")
        layer_vias = vias.get(cut, numpy.zeros((0, 7)))
        chosen = row_vias(layer_vias, ends[rows])
        totals = numpy.zeros(len(layer_vias))
        numpy.add.at(totals, chosen[chosen >= 0], numpy.abs(currents[rows[chosen >= 0]]))
        via_parts = parts(layer_vias[:, 0:2]) if len(layer_vias) else []
        for via in numpy.nonzero(totals > 0)[0]:
            own_limit = limits[cut] * layer_vias[via, 6] / 1000
            results.append((arguments.scale * totals[via] / own_limit, totals[via], own_limit, layer_vias[via, 6],
                            cut, net_name, via_parts[via], layer_vias[via, 0:2], False))
        # A row that no via claims is held to a single cut.
        stand_ins[(net_name, cut)] = int((chosen < 0).sum())
        for row in rows[chosen < 0]:
            own_limit = limits[cut] / 1000
            results.append((arguments.scale * abs(currents[row]) / own_limit, abs(currents[row]), own_limit, 1,
                            cut, net_name, row_parts[row], middles[row], True))
        judged[rows] = True

    unjudged = numpy.nonzero(~judged)[0]
    if len(unjudged):
        row = unjudged[0]
        fail(f"{files[net_name]}: {len(unjudged)} rows join layers that are not neighbours, the first "
             f"{first[row]} - {second[row]} at ({ends[row, 0]:g}, {ends[row, 1]:g}) um")
    print(f"{net_name}: {len(currents)} rows, {sum(len(boxes) for boxes in rects.values())} shapes, "
          f"{sum(len(entries) for entries in vias.values())} vias, {int(links.sum())} pin links "
          f"(largest {link_current * 1000:.3f} mA, not judged)")


# Pick the worst entry of each group
def worst_by(key):
    table = {}
    for entry in results:
        name = key(entry)
        if name not in table or entry[0] > table[name][0]:
            table[name] = entry
    return table


# Report the worst by layer, net and part
if not results:
    fail("no segment or via was judged")
print(f"{'Layer':<12}{'worst ratio':>12}{'current mA':>12}{'limit mA':>10}{'um/cuts':>9}  where")
layers_worst = worst_by(lambda entry: entry[4])
for name in sorted(layers_worst, key=lambda name: tech.findLayer(name).getNumber()):
    value, current, limit, size, _, net_name, part, (x, y), guessed = layers_worst[name]
    print(f"{name:<12}{value:>12.3f}{current * 1000:>12.3f}{limit * 1000:>10.3f}{size:>9g}{'*' if guessed else ' '} "
          f"{net_name} {part} ({x:.1f}, {y:.1f})")
for title, key in (("Net", lambda entry: entry[5]), ("Part", lambda entry: entry[6])):
    table = worst_by(key)
    print(f"{title:<22}{'worst ratio':>12}  where")
    for name in sorted(table):
        value, _, _, _, layer, net_name, _, (x, y), guessed = table[name]
        print(f"{name:<22}{value:>12.3f}{'*' if guessed else ' '} {net_name} {layer} ({x:.1f}, {y:.1f})")
absent = [name for name in ("core grid", "ring and pad straps", "pad pins")
          if name not in worst_by(lambda entry: entry[6])]
for name in absent:
    print(f"No segment or via of the {name} in the current files")
guessed = [entry for entry in results if entry[8]]
if guessed:
    worst_guess = max(guessed, key=lambda entry: entry[0])
    print(f"* {len(guessed)} rows match no shape and are held to the layer's least width or one cut: "
          + ", ".join(f"{net} {layer} {count}" for (net, layer), count in sorted(stand_ins.items()) if count)
          + f"; worst of them {worst_guess[0]:.3f} on {worst_guess[4]}")
print("Not in the files, so not judged: the pad cells' own metal past their pins, the bond pads, "
      "and the SRAMs' metal past their pins")

# Judge against the limit
worst = max(results, key=lambda entry: entry[0])
passed = worst[0] <= 1.0 and not absent
if absent:
    print(f"FAIL the current files leave out the {' and the '.join(absent)}")
print(f"{'PASS' if passed else 'FAIL'} current density at {arguments.scale:g} times the workload's currents: "
      f"worst {worst[0]:.3f} of the limit on {worst[4]} ({worst[5]} {worst[6]}, {worst[7][0]:.1f}, {worst[7][1]:.1f})")
sys.exit(0 if passed else 1)
