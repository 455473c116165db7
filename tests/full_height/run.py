#!/usr/bin/env python3
"""Full-height testbench run"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))

from scan_shift import PDK, prepare_models  # noqa: E402

START = time.monotonic()
FIGURES = re.compile(r"FULL_HEIGHT (.*)$")


def log(message):
    print(f"[{time.monotonic() - START:7.1f} s] {message}", flush=True)


def verdict(passed, message):
    print(f"FULL HEIGHT {'PASS' if passed else 'FAIL'}: {message}", flush=True)
    return 0 if passed else 1


def sources():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"] + design["bench"]["files"]]
    macros = [PDK / f"sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
    macros.append(PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return macros, files


def build(out, jobs):
    """Build the chip testbench with Verilator, unless the binary is newer than every source."""
    binary = out / "obj" / "hydrangea_tb"
    macros, files = sources()
    missing = [str(path) for path in macros + files if not path.is_file()]
    if missing:
        log(f"missing sources: {', '.join(missing)}")
        return None
    if binary.is_file() and all(path.stat().st_mtime < binary.stat().st_mtime for path in macros + files):
        log(f"testbench binary is current: {binary}")
        return binary
    models = prepare_models(out)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "hydrangea_tb",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "--x-initial", "unique", "--x-assign",
               "unique", "-j", str(jobs), "--build-jobs", str(jobs), "--Mdir", str(out / "obj"), "-o", "hydrangea_tb"]
    command += [str(path) for path in models + macros + files]
    log(f"building the testbench with Verilator ({jobs} jobs)")
    started = time.monotonic()
    with open(out / "build.log", "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode or not binary.is_file():
        log(f"Verilator failed, see {out / 'build.log'}")
        return None
    log(f"built in {time.monotonic() - started:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Decode full-height frames at the workload's line and fail on any lane underflow.")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "full_height", help="build folder")
    parser.add_argument("--frames", type=int, default=1, help="full-height frames to decode")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build jobs, and at most 3 case jobs")
    parser.add_argument("--h-total", type=int, help="panel line in clocks instead of the workload's")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds allowed for the simulation")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    case = out / "case"

    # case files
    log(f"case files in {case}")
    generator = [sys.executable, str(Path(__file__).resolve().parent / "gen_full_height.py"), "--out", str(case),
                 "--jobs", str(min(args.jobs, 3))]
    if subprocess.run(generator, cwd=ROOT).returncode:
        return verdict(False, "the case generator failed")

    binary = build(out, args.jobs)
    if binary is None:
        return verdict(False, "the testbench did not build")

    # simulate
    period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    command = ["stdbuf", "-oL", str(binary), "+test=full_height", f"+frames={args.frames}", f"+cases_full={case}",
               f"+period_ns={period}"]
    if args.h_total:
        command.insert(-1, f"+h_total={args.h_total}")
    log(f"running {' '.join(command[3:])}")
    started = time.monotonic()
    figures = None
    verdicts = []
    errors = 0
    with open(out / "sim.log", "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                output.write(line)
                line = line.rstrip()
                if line in ("BENCH PASS", "BENCH FAIL"):
                    verdicts.append(line)
                if "full height" in line or "ERROR" in line or "summary" in line or "BENCH" in line:
                    print("    " + line, flush=True)
                errors += "ERROR" in line
                found = FIGURES.search(line)
                if found:
                    figures = dict(item.split("=", 1) for item in found.group(1).split())
                if time.monotonic() - started > args.timeout:
                    process.kill()
                    process.wait()
                    return verdict(False, f"time-out after {args.timeout:.0f} s, see {out / 'sim.log'}")
        finally:
            returncode = process.wait()
    seconds = time.monotonic() - started
    log(f"simulated in {seconds:.0f} s, exit {returncode}")

    if figures is None:
        return verdict(False, f"no figures from the run, see {out / 'sim.log'}")
    summary = (f"{figures['frames_shown']} of {figures['frames']} frames shown whole, {figures['good_lines']} of "
               f"{figures['lines']} lines whole and correct, {figures['underflows']} underflows")
    if int(figures["underflows"]) > 0:
        summary += f", the first at row {figures['first_row']} (lane {figures['first_lane']})"
    summary += (f", credit spacing {figures['engine_line']} core cycles a line, panel line {figures['panel_line']}, "
                f"simulated in {seconds:.0f} s")
    passed = (returncode == 0 and verdicts == ["BENCH PASS"] and errors == 0 and int(figures["underflows"]) == 0
              and figures["frames_shown"] == figures["frames"])
    return verdict(passed, summary)


if __name__ == "__main__":
    sys.exit(main())
