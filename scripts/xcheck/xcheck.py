#!/usr/bin/env python3
# Reset X check in Icarus

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent / "scan_shift"))
import scan_shift  # noqa: E402

log = scan_shift.log
PDK = scan_shift.PDK
FINAL = ROOT / "build/hydrangea/final/6_final.v"
SYNTH = ROOT / "build/hydrangea/synth/1_2_yosys.v"


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is X or Z after reset.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", type=Path, help="netlist to check (default: final, else synthesized)")
    source.add_argument("--rtl", action="store_true", help="check the RTL of design.json")
    parser.add_argument("--design", type=Path, default=ROOT, help="folder of design.json for --rtl")
    parser.add_argument("--out", type=Path, required=True, help="build folder for logs and model copies")
    parser.add_argument("--end-us", type=float, default=20.0)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # collect sources
    models = scan_shift.prepare_models(args.out)
    flags = ["-g2012", "-DFUNCTIONAL"]
    if args.rtl:
        design = json.loads((args.design / "design.json").read_text())
        sources = [args.design / name for name in design["files"]]
        macros = design["macros"]
        flags.append("-gsupported-assertions")
        log(f"checking the RTL ({len(sources)} files)")
    else:
        netlist_path = args.netlist or (FINAL if FINAL.is_file() else SYNTH)
        netlist_path = netlist_path.resolve()
        if not netlist_path.is_file():
            log(f"no netlist at {netlist_path}")
            print("XCHECK FAIL")
            return 1
        log(f"checking {netlist_path}")
        try:
            netlist, macros = scan_shift.read_netlist(netlist_path, args.out)
            models.append(scan_shift.stub_physical(netlist, args.out))
        except scan_shift.TraceError as error:
            log(str(error))
            print("XCHECK FAIL")
            return 1
        sources = [netlist_path]
    sram = [PDK / f"sg13g2_sram/verilog/{macro}.v" for macro in macros]
    if macros:
        sram.append(PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    files = [HERE / "xcheck_tb.sv", *sources, *models, *sram]

    # compile
    vvp = args.out / "xcheck.vvp"
    command = ["iverilog", *flags, "-s", "xcheck_tb", f"-Pxcheck_tb.END_NS={args.end_us * 1000.0}", "-o", str(vvp)]
    log("compiling with Icarus")
    started = time.monotonic()
    with open(args.out / "compile.log", "w") as output:
        result = subprocess.run(command + [str(path) for path in files], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        log(f"compilation failed, see {args.out / 'compile.log'}")
        print("XCHECK FAIL")
        return 1
    log(f"compiled in {time.monotonic() - started:.0f} s")

    # simulate
    started = time.monotonic()
    passed = False
    failed = False
    with open(args.out / "sim.log", "w") as output:
        process = subprocess.Popen(["vvp", "-n", str(vvp)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            line = line.rstrip()
            print("    " + line, flush=True)
            passed |= line.startswith("XCHECK PASS")
            failed |= "XCHECK FAIL" in line
        returncode = process.wait()
    log(f"simulated {args.end_us:.0f} us in {time.monotonic() - started:.0f} s, exit {returncode}")
    if passed and not failed and returncode == 0:
        return 0
    if not failed:
        print("XCHECK FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
