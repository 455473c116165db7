# Hand-off views of the final database

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(description="Write and read back the chip's hand-off views.")
parser.add_argument("--final", required=True, help="folder of 6_final.odb, 6_final.v and 6_final.gds")
parser.add_argument("--out", required=True, help="folder for the views")
parser.add_argument("--config", default="signoff/hydrangea.toml", help="sign-off configuration with corners and modes")
parser.add_argument("--liberty-mode", default="func", help="mode whose constraints the timing models use")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--run", help="run name for the pinout's header")
args = parser.parse_args()

platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
final = Path(args.final)
out = Path(args.out)
logs = out / "logs"
times = {}


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


# Fail on any warning too
# A SPEF name that the netlist lacks, or an SDC object that matches nothing,
# is only a warning to the tools.
def run(label, command, log, env=None):
    print(f"== {label}", flush=True)
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env={**os.environ, **(env or {})})
    seconds = time.time() - start
    text = Path(log).read_text(errors="replace")
    warnings = [line for line in text.splitlines() if re.search(r"\bWarning\b|\[WARNING|\[ERROR|^Error", line)]
    if result.returncode != 0 or warnings:
        print("\n".join(text.splitlines()[-20:] if result.returncode else warnings[:20]))
        fail(f"{label} {'exited with ' + str(result.returncode) if result.returncode else 'warned'} ({log})")
    print(f"   {seconds:.0f} s, log {log}", flush=True)
    return text, seconds


def config_lists(path):
    data = tomllib.loads(Path(path).read_text())
    lists = {key: list(data.get(key, [])) for key in ("corner", "mode", "macro")}
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, entries in config_lists(name).items():
            lists[key] += entries
    return lists


# Read corners, modes and SRAMs from the sign-off configuration
config = config_lists(args.config)
modes = {mode["name"]: mode["sdc"] for mode in config["mode"]}
macros = [macro["name"] for macro in config["macro"]]
if not config["corner"] or not modes:
    fail(f"{args.config} lists no corner or no mode")
if args.liberty_mode not in modes:
    fail(f"mode {args.liberty_mode} is not in {args.config}")
corners = {}
for corner in config["corner"]:
    name = corner["name"]
    libs = [platform / f"lib/sg13g2_stdcell_{name}.lib"]
    libs += [Path(os.path.expandvars(lib)) for lib in corner.get("extra_lib", [])]
    process, voltage = name.split("_")[:2]
    for macro in macros:
        found = glob.glob(str(sram / f"lib/{macro}_{process}_{voltage}_*.lib"))
        if len(found) != 1:
            fail(f"{len(found)} Liberty files of {macro} at corner {name}")
        libs.append(Path(found[0]))
    for lib in libs:
        if not lib.is_file():
            fail(f"no Liberty file {lib} for corner {name}")
    corners[name] = {"role": corner.get("role", ""), "libs": libs}
typical = next((name for name, corner in corners.items() if corner["role"] == "typical"), next(iter(corners)))
lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef", platform / "lef/sg13g2_io.lef"]
lefs += [sram / f"lef/{macro}.lef" for macro in macros]
print(f"Corners {', '.join(corners)}, modes {', '.join(modes)}, timing models in mode {args.liberty_mode}")

for source in ("6_final.odb", "6_final.gds"):
    if not (final / source).is_file():
        fail(f"no {final / source}")

# Clear the views of an earlier run
for name in ("hydrangea.lef", "hydrangea.v", "hydrangea.gds", "pinout.rst", "manifest.txt"):
    (out / name).unlink(missing_ok=True)
for folder in ("spef", "liberty", "sdc", "logs"):
    shutil.rmtree(out / folder, ignore_errors=True)
logs.mkdir(parents=True)
openroad = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit"]
sta = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit"]

# Write LEF, netlist and SPEF from the database
text, seconds = run("LEF, netlist and SPEF", openroad + ["flow/handoff.tcl"], logs / "views.log",
                    {"HANDOFF_ODB": str(final / "6_final.odb"), "HANDOFF_DIR": str(out),
                     "HANDOFF_CORNERS": " ".join(corners)})
for match in re.finditer(r"^wrote (\S+) in (\d+) s$", text, re.M):
    times[Path(match[1]).resolve()] = int(match[2])
die = re.search(r"^die ([\d.]+) ([\d.]+) um", text, re.M)
if not die:
    fail("the views session printed no die size")

# Copy the GDS
start = time.time()
shutil.copyfile(final / "6_final.gds", out / "hydrangea.gds")
times[(out / "hydrangea.gds").resolve()] = round(time.time() - start)

# Write a timing model for each corner
# Each model is written on one thread. On two, the transitions of the forwarded
# clocks that their source edge cannot cause changed from run to run (a fall
# of host_credit_clk 0.18 ns or 5.33 ns after a rising host_clk, slow
# corner), and one thread took no longer. The order of the timing groups
# still changes.
(out / "liberty").mkdir()
single_thread = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
for name, corner in corners.items():
    model = out / f"liberty/hydrangea_{name}.lib"
    text, seconds = run(f"Liberty at {name}", single_thread + ["flow/handoff_liberty.tcl"], logs / f"liberty_{name}.log",
                        {"HANDOFF_CORNER": name, "HANDOFF_LIBERTY": str(model),
                         "HANDOFF_LIBS": " ".join(map(str, corner["libs"])), "HANDOFF_LEFS": " ".join(map(str, lefs)),
                         "HANDOFF_NETLIST": str(out / "hydrangea.v"), "HANDOFF_SDC": " ".join(modes[args.liberty_mode]),
                         "HANDOFF_SPEF": str(out / f"spef/{name}.spef")})
    times[model.resolve()] = round(seconds)

# Write the constraints of each mode
(out / "sdc").mkdir()
clocks = {}
for mode, files in modes.items():
    sdc = out / f"sdc/{mode}.sdc"
    text, seconds = run(f"SDC of {mode}", sta + ["flow/handoff_sdc.tcl"], logs / f"sdc_{mode}.log",
                        {"HANDOFF_MODE": mode, "HANDOFF_SDC_OUT": str(sdc), "HANDOFF_SDC": " ".join(files),
                         "HANDOFF_LIBS": " ".join(map(str, corners[typical]["libs"])),
                         "HANDOFF_NETLIST": str(out / "hydrangea.v")})
    clocks[mode] = re.search(r"^clocks: (.*)$", text, re.M)[1]
    times[sdc.resolve()] = round(seconds)

# Generate the pinout
text, seconds = run("pinout", ["openroad", "-python", "-no_init", "-no_splash", "-exit", "scripts/pinout/pinout.py",
                               "--odb", str(final / "6_final.odb"), "--out", str(out / "pinout.rst")]
                    + (["--run", args.run] if args.run else []), logs / "pinout.log")
times[(out / "pinout.rst").resolve()] = round(seconds)

# Read every view back
text, _ = run("read back LEF (OpenROAD)", openroad + ["flow/handoff_read.tcl"], logs / "read_lef.log",
              {"HANDOFF_VIEW": "lef", "HANDOFF_FILES": str(out / "hydrangea.lef"),
               "HANDOFF_ODB": str(final / "6_final.odb")})
print("   " + re.search(r"^lef: (.*)$", text, re.M)[1])
ports = re.search(r"^module hydrangea \((.*?)\);", (out / "hydrangea.v").read_text(), re.S | re.M)[1]
ports = sorted(port.strip().lstrip("\\") for port in ports.split(","))
for name in corners:
    model = out / f"liberty/hydrangea_{name}.lib"
    text, _ = run(f"read back Liberty at {name} (OpenSTA)", sta + ["flow/handoff_read.tcl"],
                  logs / f"read_liberty_{name}.log", {"HANDOFF_VIEW": "liberty", "HANDOFF_FILES": str(model)})
    found = re.search(r"^liberty: \S+ (\S+) (\d+) arc sets, pins: (.*)$", text, re.M)
    pins = set(re.sub(r"[{}]", "", found[3]).split())
    missing = [port for port in ports if port not in pins and re.sub(r"\[\d+\]$", "", port) not in pins]
    if missing:
        fail(f"{model} lacks the ports {' '.join(missing)}")
    print(f"   {found[1]}: {found[2]} arc sets, every port of the netlist")
for mode in modes:
    text, _ = run(f"read back SDC of {mode} (OpenSTA)", sta + ["flow/handoff_read.tcl"], logs / f"read_sdc_{mode}.log",
                  {"HANDOFF_VIEW": "sdc", "HANDOFF_FILES": str(out / f"sdc/{mode}.sdc"),
                   "HANDOFF_LIBS": " ".join(map(str, corners[typical]["libs"])),
                   "HANDOFF_NETLIST": str(out / "hydrangea.v")})
    read = re.search(r"^sdc: \S+ clocks: (.*)$", text, re.M)[1]
    if read != clocks[mode]:
        fail(f"{mode}.sdc gives the clocks {read}, and the mode's own files {clocks[mode]}")
    print(f"   {mode}: clocks {read}")
text, _ = run("read back GDS (KLayout)", [os.environ.get("PYTHON_EXE", "python3"), "flow/handoff_gds.py",
                                          str(out / "hydrangea.gds"), die[1], die[2]], logs / "read_gds.log")
print("   " + text.strip())

# List the views with their sizes
views = [out / "hydrangea.gds", out / "hydrangea.lef", out / "hydrangea.v"]
views += [out / f"liberty/hydrangea_{name}.lib" for name in corners]
views += [out / f"spef/{name}.spef" for name in corners]
views += [out / f"sdc/{mode}.sdc" for mode in modes]
views += [out / "pinout.rst"]
lines = []
for view in views:
    if not view.is_file() or view.stat().st_size == 0:
        fail(f"{view} is missing or empty")
    digest = hashlib.sha256()
    with open(view, "rb") as stream:
        while block := stream.read(1 << 24):
            digest.update(block)
    lines.append(f"{view.relative_to(out)!s:40} {view.stat().st_size:>12,} bytes "
                 f"{times.get(view.resolve(), 0):>5} s  {digest.hexdigest()}")
(out / "manifest.txt").write_text("\n".join(lines) + "\n")
print(f"Views in {out} (file, size, time to write, SHA-256):")
print("\n".join(lines))
