# Spare cell reach

import argparse
import re
import sys

import numpy

from layout import box_microns, cell_kind, fail, load_block, plain_name

parser = argparse.ArgumentParser(description="Spare groups of a hydrangea database")
parser.add_argument("odb")
parser.add_argument("--reach", type=float, default=150.0, help="largest distance in um to a spare group (default 150)")
arguments = parser.parse_args()

# Count group cells by master
GROUP = {
    "inverter": (re.compile(r"^sg13g2_inv_\d+$"), 2),
    "nand2": (re.compile(r"^sg13g2_nand2_\d+$"), 2),
    "nor2": (re.compile(r"^sg13g2_nor2_\d+$"), 2),
    "mux": (re.compile(r"^sg13g2_mux2_\d+$"), 1),
    "flop": (re.compile(r"^sg13g2_(s?dfrbp|s?dfrbpq|sdfbbp)_\d+$"), 2),
}
TIES = ("sg13g2_tiehi", "sg13g2_tielo")

database, block = load_block(arguments.odb)
dbu = block.getDbUnitsPerMicron()

# Gather groups by name prefix (spare_X_Y of spare_X_Y_inv0, and of the tie
# cells that the flow names after their loads, such as spare_X_Y_inv0_123)
groups = {}
logic = []
for inst in block.getInsts():
    if not inst.getMaster().isCore():
        continue
    kind = cell_kind(inst)
    if kind == "spare":
        match = re.match(r"(spare_\d+_\d+)_", plain_name(inst))
        if not match:
            fail(f"spare cell {plain_name(inst)} has no spare_X_Y prefix")
        prefix = match.group(1)
        groups.setdefault(prefix, []).append(inst)
    elif kind not in ("decap", "fill", "antenna") and not inst.getMaster().getName().startswith(TIES):
        logic.append(inst)
if not groups:
    fail("no spare cells (names with 'spare') in the database")
if not logic:
    fail("no logic cells in the database")
print(f"{len(groups)} spare groups, {sum(len(cells) for cells in groups.values())} spare cells, {len(logic)} logic cells")


# A tied input sits on a supply net or on a net driven by a tie cell alone.
# A spare flop on a scan chain or on scan_en fails this, which makes it the
# scan exclusion check too.
def tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    if net.getSigType() in ("POWER", "GROUND"):
        return True
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return bool(drivers) and all(other.getInst().getMaster().getName().startswith(TIES) for other in drivers) \
        and not net.getBTerms()


# Check each group's cells and ties
incomplete = []
untied = []
centres = []
for prefix, cells in sorted(groups.items()):
    found = dict.fromkeys(GROUP, 0)
    for inst in cells:
        master = inst.getMaster().getName()
        for function, (pattern, _) in GROUP.items():
            if pattern.match(master):
                found[function] += 1
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and not tied(iterm):
                untied.append(f"{plain_name(inst)}/{iterm.getMTerm().getName()}")
    missing = [function for function, (_, least) in GROUP.items() if found[function] < least]
    if missing:
        incomplete.append(f"{prefix} lacks {', '.join(missing)}")
    boxes = numpy.array([box_microns(inst.getBBox(), dbu) for inst in cells])
    centres.append(((boxes[:, 0].min() + boxes[:, 2].max()) / 2, (boxes[:, 1].min() + boxes[:, 3].max()) / 2))
centres = numpy.array(centres)

# Measure each logic cell's distance to the nearest group
points = numpy.array([[(box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu]
                      for box in (inst.getBBox() for inst in logic)])
nearest = numpy.empty(len(points))
for start in range(0, len(points), 20000):
    chunk = points[start:start + 20000]
    distances = numpy.hypot(chunk[:, None, 0] - centres[None, :, 0], chunk[:, None, 1] - centres[None, :, 1])
    nearest[start:start + 20000] = distances.min(axis=1)
worst = int(nearest.argmax())
beyond = int((nearest > arguments.reach).sum())

# Report the figures
print(f"{'Figure':<36}{'value':>12}{'target':>12}")
print(f"{'worst distance to a group':<36}{nearest[worst]:>9.1f} um{arguments.reach:>9.0f} um"
      f"  ({plain_name(logic[worst])} at {points[worst][0]:.0f}, {points[worst][1]:.0f})")
print(f"{'mean distance':<36}{nearest.mean():>9.1f} um")
print(f"{'logic cells beyond reach':<36}{beyond:>12d}{0:>12d}")
print(f"{'incomplete groups':<36}{len(incomplete):>12d}{0:>12d}")
print(f"{'untied spare inputs':<36}{len(untied):>12d}{0:>12d}")
for line in (incomplete + untied)[:10]:
    print(f"  {line}")

# Judge against the targets
checks = [
    (beyond == 0, f"every logic cell within {arguments.reach:.0f} um of a spare group, worst {nearest[worst]:.1f} um"),
    (not incomplete, f"{len(groups) - len(incomplete)} of {len(groups)} groups complete"),
    (not untied, f"{len(untied)} untied spare inputs, scan inputs of the flops among them"),
]
for passed, text in checks:
    print(f"{'PASS' if passed else 'FAIL'} {text}")
sys.exit(0 if all(passed for passed, _ in checks) else 1)
