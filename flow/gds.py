# Chip GDS from the final DEF, with the seal ring

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db

platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
sram = kit / "libs.ref/sg13g2_sram"
start = time.time()


def log(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Stream the chip's DEF to GDS and add the seal ring.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
args = parser.parse_args()
def_text = pathlib.Path(args.def_file).read_text()

# find the masters and vias that the DEF uses
design = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M).group(1)
dbu = int(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", def_text, re.M).group(1))
components = re.search(r"^COMPONENTS\s.*?^END COMPONENTS", def_text, re.M | re.S).group(0)
entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components, re.M)
unplaced = [name for name, master, rest in entries if not re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\b", rest)]
if unplaced:
    fail(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
masters = {master for name, master, rest in entries}
srams = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))
log(f"{design}: {len(masters)} masters, SRAMs {' '.join(srams)}")

tech_lef = platform / "lef/sg13g2_tech.lef"
lefs = [tech_lef, platform / "lef/sg13g2_stdcell.lef", platform / "lef/sg13g2_io.lef",
        platform / "lef/bondpad_70x70.lef"] + [sram / f"lef/{name}.lef" for name in srams]
gds_libraries = [platform / "gds/sg13g2_stdcell.gds", platform / "gds/sg13g2_io.gds",
                 platform / "gds/bondpad_70x70.gds"] + [sram / f"gds/{name}.gds" for name in srams]
for path in lefs + gds_libraries:
    if not path.is_file():
        fail(f"missing library view {path}")

# count the vias that the routing places, by name
# A via follows a point, and a DO x BY y array counts as x * y vias.
via_names = set(re.findall(r"^\s*VIA\s+(\S+)", tech_lef.read_text(), re.M | re.I))
vias_section = re.search(r"^VIAS\s.*?^END VIAS", def_text, re.M | re.S)
if vias_section:
    via_names |= set(re.findall(r"^\s*-\s+(\S+)", vias_section.group(0), re.M))
def_vias = {}
for section in ("SPECIALNETS", "NETS"):
    body = re.search(rf"^{section}\s.*?^END {section}", def_text, re.M | re.S)
    if not body:
        continue
    for match in re.finditer(r"\)\s+([A-Za-z_]\S*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", body.group(0)):
        name = match.group(1)
        if name in via_names:
            count = int(match.group(2)) * int(match.group(3)) if match.group(2) else 1
            def_vias[name] = def_vias.get(name, 0) + count
log(f"DEF places {sum(def_vias.values())} vias of {len(def_vias)} kinds")

die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text, re.M)
die_box = db.DBox(*(int(value) / dbu for value in die.groups()))
del def_text, components, body

# read the DEF with the platform's layer map
# LEF paths are absolute, since the reader takes relative ones from the DEF's folder.
technology = db.Technology()
technology.load(str(platform / "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = str(platform / "sg13g2.map")
options.lefdef_config.lef_files = [str(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF gives no cell {design}")
log(f"read DEF, {top.child_instances()} instances in {design}")

# replace the LEF abstracts with the library layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_libraries:
    layout.read(str(path))
    log(f"merged {path.name}")

chip = db.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(design)
chip_top.copy_tree(top)
del layout

# check that every master has its layout
# Some SRAM leaf cells are empty in the kit's own GDS, so only the masters are checked.
empty = sorted(name for name in masters if chip.cell(name) is None or chip.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} masters without layout: {' '.join(empty[:20])}")
orphans = [cell.name for cell in chip.top_cells() if cell.cell_index() != chip_top.cell_index()]
if orphans:
    fail(f"cells outside {design}: {' '.join(orphans[:20])}")

# Compare the vias in the GDS with the DEF. The reader drops a via that it
# can't resolve from the LEF with a warning only.
gds_vias = {}
for instance in chip_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        gds_vias[instance.cell_index] = gds_vias.get(instance.cell_index, 0) + instance.size()
placed = {chip.cell(index).name[4:]: count for index, count in gds_vias.items()}
missing = {name: count - placed.get(name, 0) for name, count in def_vias.items() if placed.get(name, 0) != count}
if missing:
    listing = ", ".join(f"{name} {count}" for name, count in sorted(missing.items())[:10])
    fail(f"vias of {len(missing)} kinds differ from the DEF (missing count by kind): {listing}")

# count the cut shapes that the routing vias draw
cut_layers = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
cut_indexes = {name: chip.find_layer(layer, 0) for name, layer in cut_layers.items()}
cuts = dict.fromkeys(cut_layers, 0)
for cell_index, count in gds_vias.items():
    cell_cuts = {name: chip.cell(cell_index).shapes(index).size() for name, index in cut_indexes.items() if index is not None}
    if not sum(cell_cuts.values()):
        fail(f"via {chip.cell(cell_index).name} draws no cut")
    for name, shapes in cell_cuts.items():
        cuts[name] += shapes * count
log(f"vias match the DEF: {sum(gds_vias.values())} placed, cut shapes {', '.join(f'{name} {count}' for name, count in cuts.items())}")

# add the kit's seal ring around the die
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit / "libs.tech/klayout"))
with tempfile.TemporaryDirectory() as folder:
    seal_file = pathlib.Path(folder) / "sealring.gds"
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "libs.tech/klayout/tech/scripts/sealring.py"),
               "-rd", f"width={die_box.width()}", "-rd", f"height={die_box.height()}",
               "-rd", f"offset_x={die_box.left}", "-rd", f"offset_y={die_box.bottom}", "-rd", f"output={seal_file}"]
    result = subprocess.run(command, env=environment, cwd=folder, capture_output=True, text=True)
    if result.returncode != 0 or not seal_file.is_file():
        fail(f"the seal ring script failed:\n{result.stdout}{result.stderr}")
    chip.read(str(seal_file))
seal_top = [cell for cell in chip.top_cells() if cell.cell_index() != chip_top.cell_index()]
if len(seal_top) != 1:
    fail(f"the seal ring file gave {len(seal_top)} top cells")
seal_rings = [chip_top.insert(instance.cell_inst) for instance in seal_top[0].each_inst()]
if len(seal_rings) != 1:
    fail(f"the seal ring file holds {len(seal_rings)} instances, not one")
chip.delete_cell(seal_top[0].cell_index())
seal_ring = seal_rings[0]


def region(layer, datatype, cell):
    index = chip.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


# check the seal ring against the die and the pads
# The ring's boundary (EdgeSeal 39/4) must be the die, and the ring (39/0)
# must enclose everything but the die outline (189/4), with the kit's
# recommended 25 um to the pads.
boundary = region(39, 4, chip_top).merged()
edge_seal = region(39, 0, chip_top).merged()
if boundary.count() != 1 or boundary.bbox() != die_box.to_itype(chip.dbu):
    fail(f"seal ring boundary {boundary.bbox()} is not the die {die_box.to_itype(chip.dbu)}")
inner = edge_seal.holes().merged()
if inner.count() != 1:
    fail("the seal ring has no single inner edge")
content = db.Box()
for instance in chip_top.each_inst():
    if instance.cell_index != seal_ring.cell_index:
        content += instance.bbox()
for index in chip.layer_indexes():
    if chip.get_info(index).layer != 189:
        content += db.Region(chip_top.shapes(index)).bbox()
inner_box = inner.bbox()
if not inner_box.contains(content.p1) or not inner_box.contains(content.p2):
    fail(f"layout {content} reaches over the seal ring's inner edge {inner_box}")
pads = region(41, 0, chip_top).merged()
if pads.is_empty():
    fail("no pad openings (dfpad 41/0) found")
pad_space = 25.0
near = edge_seal.separation_check(pads, int(round(pad_space / chip.dbu)))
gap = min(pads.bbox().left - inner_box.left, pads.bbox().bottom - inner_box.bottom,
          inner_box.right - pads.bbox().right, inner_box.top - pads.bbox().top) * chip.dbu
if near.count():
    fail(f"{near.count()} pad edges lie within {pad_space} um of the seal ring")
log(f"seal ring: boundary {die_box}, inner edge {inner_box.to_dtype(chip.dbu)}, pads {gap:.1f} um inside it")

chip.write(args.gds_file)
log(f"wrote {args.gds_file}")
