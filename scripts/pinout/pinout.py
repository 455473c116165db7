# Pinout from the final database

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

parser = argparse.ArgumentParser(description="Write the pinout table of the final database and check the pad order.")
parser.add_argument("--odb", default="build/hydrangea/final/6_final.odb")
parser.add_argument("--out", required=True, help="reStructuredText file to write")
parser.add_argument("--run", help="run name for the header, in place of the database's path")
parser.add_argument("--floorplan", default="flow/floorplan.tcl", help="floorplan script with the pad order")
parser.add_argument("--limits", default="signoff/hydrangea.limits.toml", help="specification's limits with the board loads")
parser.add_argument("--liberty", help="I/O Liberty for the input capacitance",
                    default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"))
args = parser.parse_args()

RAILS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SIDES = ("west", "south", "east", "north")


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


def tcl_words(text):
    """Split a Tcl list into its words, keeping braced words whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth or word:
        words.append(word)
    return words


# Read the floorplan's pad order
script = Path(args.floorplan).read_text()
start = re.search(r"^set order \{", script, re.M)
if not start:
    fail(f"{args.floorplan} sets no pad order")
depth, end = 1, start.end()
while depth:
    if end >= len(script):
        fail(f"the pad order in {args.floorplan} has no closing brace")
    depth += {"{": 1, "}": -1}.get(script[end], 0)
    end += 1
order = tcl_words(script[start.end():end - 1])
order = {side: tcl_words(pads) for side, pads in zip(order[::2], order[1::2])}
if sorted(order) != sorted(SIDES):
    fail(f"the pad order in {args.floorplan} names the sides {sorted(order)}")
print(f"Read the pad order of {args.floorplan}: {sum(map(len, order.values()))} pads")

# Read the pads of the database
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
bond_pads = []
for inst in block.getInsts():
    if inst.getMaster().getType() == "COVER":
        box = inst.getBBox()
        bond_pads.append(((box.xMin() + box.xMax()) / 2 - die.xMin(), (box.yMin() + box.yMax()) / 2 - die.yMin()))
pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getType().startswith("PAD") or master.getType() == "PAD_SPACER":
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2 - die.xMin(), (box.yMin() + box.yMax()) / 2 - die.yMin()
    distance = {"west": x, "east": die.dx() - x, "south": y, "north": die.dy() - y}
    side = min(distance, key=distance.get)
    if not bond_pads:
        fail(f"{args.odb} holds no bond pads")
    bond_x, bond_y = min(bond_pads, key=lambda centre: (centre[0] - x) ** 2 + (centre[1] - y) ** 2)
    if max(abs(bond_x - x), abs(bond_y - y)) > 200 * dbu:
        fail(f"pad {inst.getName()} has no bond pad within 200 um")
    pad = {"instance": inst.getName(), "cell": master.getName(), "side": side,
           "along": -y if side in ("west", "east") else x, "x": bond_x / dbu, "y": bond_y / dbu}
    if master.getName() in RAILS:
        pad["pin"] = RAILS[master.getName()]
        pad["direction"] = "ground" if pad["pin"].endswith("SS") else "supply"
    else:
        pad_pin = inst.findITerm("pad")
        net = pad_pin.getNet() if pad_pin else None
        ports = [bterm for bterm in net.getBTerms()] if net else []
        if len(ports) != 1:
            fail(f"pad {inst.getName()} reaches {len(ports)} ports")
        pad["pin"] = ports[0].getName()
        pad["direction"] = ports[0].getIoType().lower()
    pads.append(pad)
print(f"Read {len(pads)} pads from {args.odb}")

# Number the pads
# Positions count west to east on the north and south sides and north to
# south on the west and east sides. Pad numbers start at the north end of the
# west side and run counter-clockwise, seen from above.
for side in SIDES:
    on_side = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"])
    for position, pad in enumerate(on_side, 1):
        pad["position"] = position
        reverse = len(on_side) + 1 - position
        pad["number"] = {"west": position, "south": 25 + position, "east": 50 + reverse, "north": 75 + reverse}[side]

# Compare the order with the floorplan's
differences = []
for side in SIDES:
    placed = [pad for pad in sorted(pads, key=lambda pad: pad["along"]) if pad["side"] == side]
    names = [re.sub(r"\[(\d+)\]$", r"_\1", pad["pin"]) for pad in placed]
    planned = order[side]
    for position in range(max(len(names), len(planned))):
        have = names[position] if position < len(names) else "nothing"
        want = planned[position] if position < len(planned) else "nothing"
        if have != want:
            differences.append(f"{side} position {position + 1}: {have} in the database, {want} in the floorplan")
        elif want not in RAILS.values() and placed[position]["instance"] != f"u_pad_{want}":
            differences.append(f"{side} position {position + 1}: {want} on pad {placed[position]['instance']}")
if differences:
    print("\n".join(differences))
    fail(f"{len(differences)} pads differ from the floorplan's order")
print("Pad order matches the floorplan on every side")

# Read the input capacitance and the board loads
liberty = Path(args.liberty).read_text()
input_caps = {}
for cell in sorted({pad["cell"] for pad in pads if pad["direction"] == "input"}):
    found = re.search(r"cell\s*\(\s*\"?" + cell + r"\"?\s*\)(.*?)\bpin\s*\(\s*\"?pad\"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.]+)",
                      liberty, re.S)
    if not found or re.search(r"\bcell\s*\(", found[1]):
        fail(f"{args.liberty} gives no capacitance for pin pad of {cell}")
    input_caps[cell] = float(found[2])
limits = tomllib.loads(Path(args.limits).read_text())
for pad in pads:
    if pad["direction"] == "output":
        for port in limits.get("timing", {}).get("port", []):
            if "load_ff" in port and "func" in port.get("modes", ["func"]) and \
                    any(fnmatch.fnmatchcase(pad["pin"], pattern) for pattern in port["name"]):
                pad["load"] = f"{port['load_ff'] / 1000:g} pF (board)"
                break
        else:
            fail(f"{args.limits} gives no board load for {pad['pin']}")
        drive = re.search(r"Out(\d+)mA", pad["cell"])
        pad["drive"] = f"{drive[1]} mA" if drive else ""
    elif pad["direction"] == "input":
        pad["load"] = f"{input_caps[pad['cell']]:.3f} pF (pad)"

# Write the table
source = f"run ``{args.run}``" if args.run else f"``{args.odb}``"
columns = ["Pad", "Side", "Position", "X (um)", "Y (um)", "Pin", "Pad cell", "Direction", "Drive", "Load"]
rows = [[str(pad["number"]), pad["side"], str(pad["position"]), f"{pad['x']:.1f}", f"{pad['y']:.1f}",
         f"``{pad['pin']}``", pad["cell"], pad["direction"], pad.get("drive", ""), pad.get("load", "")]
        for pad in sorted(pads, key=lambda pad: pad["number"])]
widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
rule = " ".join("=" * width for width in widths)
lines = [f".. Generated by scripts/pinout/pinout.py from the final database of {source}.", "",
         "Pinout", "======", "",
         f"This table is generated by ``scripts/pinout/pinout.py`` from the final database of {source},",
         "so edit the floorplan rather than this file. Pad 1 is the north end of the west side, and the",
         "numbers run counter-clockwise, seen from above. Positions count from west to east on the north",
         "and south sides and from north to south on the west and east sides. X and Y give the centre",
         "of the 70 um bond pad from the die's south-west corner. Drive is the output pad's",
         "drive strength. Load is the board load that the timing assumes on an output, and the pad's",
         "input capacitance at the typical corner on an input.", "",
         rule, " ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip(), rule]
lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
lines += [rule, ""]
Path(args.out).write_text("\n".join(lines))
print(f"Wrote {args.out}: {len(rows)} pads")
