#!/usr/bin/env python3
# Memory BIST simulation of a routed netlist

import argparse
import json
import re
import shlex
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
BENCH = HERE / "bist_sim_tb.sv"

# Cells without function, left out of the simulated copies
PHYSICAL = re.compile(r"fill|decap|antenna|bondpad|corner|seal", re.I)
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
BIST_DIN = re.compile(r"\.A_BIST_DIN\s*\(\s*\{(.*?)\}\s*\)", re.S)

# the two runs, and the status[1] that each must show after BIST
RUNS = {"good": 0, "stuck": 1}


class NetlistError(Exception):
    pass


def model_names(models):
    names = set()
    for path in models:
        names |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    return names


def split_netlist(path, known):
    """Statements of the netlist without its physical-only cells, and its SRAM instances."""
    statements = path.read_text(errors="replace").split(";")
    kept = []
    dropped = 0
    macros = {}
    for statement in statements:
        found = INSTANCE.match(statement)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            kind, name = found.group(1), found.group(2)
            if kind.startswith("RM_IHPSG13_"):
                macros[name] = (kind, len(kept))
            elif kind not in known:
                if not PHYSICAL.search(kind):
                    raise NetlistError(f"cell type {kind} ({name}) has no simulation model")
                dropped += 1
                continue
            elif PHYSICAL.search(kind):
                dropped += 1
                continue
        kept.append(statement)
    if not macros:
        raise NetlistError(f"{path} holds no SRAM macro")
    return kept, dropped, macros


def stick_bit(statements, macros):
    """Tie the lowest A_BIST_DIN bit of the first SRAM by name low, in a copy of the statements."""
    name = sorted(macros)[0]
    kind, index = macros[name]
    statement = statements[index]
    found = BIST_DIN.search(statement)
    if not found:
        raise NetlistError(f"{name} has no A_BIST_DIN concatenation")
    # Replace only the last element, keeping the text around it, since an
    # escaped net name must stay followed by its white space.
    body = found.group(1)
    cut = body.rfind(",")
    net = body[cut + 1:].strip()
    changed = statement[:found.start(1)] + body[:cut + 1] + " 1'b0" + statement[found.end(1):]
    stuck = list(statements)
    stuck[index] = changed
    return stuck, name, kind, net


def start(name, netlist, models, sram, out):
    """Compile the bench on one netlist copy with Icarus and start its run."""
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bist_sim_tb", "-o", str(out / f"{name}.vvp")]
    command += [str(path) for path in [BENCH, netlist, *models, *sram]]
    run = ["vvp", "-n", str(out / f"{name}.vvp")] + (["+expect_fail"] if RUNS[name] else [])
    script = f"{shlex.join(command)} > {shlex.quote(str(out / f'compile_{name}.log'))} 2>&1 && exec {shlex.join(run)}"
    log(f"compiling and running the {name} netlist{' with +expect_fail' if RUNS[name] else ''}")
    handle = open(out / f"sim_{name}.log", "w")
    return subprocess.Popen(["bash", "-c", script], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT), handle


def judge(name, log_path, returncode):
    """Pass when BIST started in mid-frame, ended done with the expected result, and the bench passed."""
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if re.search(r"bist_start|BIST done|RESULT|ERROR|summary|BENCH", line):
            print(f"    {name}: {line}", flush=True)
    expected = RUNS[name]
    result = next((re.search(r"RESULT done=(\S) fail=(\S) cycles=(\d+)", line) for line in lines
                   if line.startswith("RESULT")), None)
    problems = []
    if returncode != 0:
        problems.append(f"exit {returncode}")
    if not any("bist_start in mid-frame" in line for line in lines):
        problems.append("no BIST start in mid-frame")
    if result is None:
        problems.append("no result line")
    elif result.group(1) != "1" or result.group(2) != str(expected):
        problems.append(f"status done {result.group(1)} fail {result.group(2)}, expected done 1 fail {expected}")
    errors = sum("ERROR" in line for line in lines)
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if errors or verdicts != ["BENCH PASS"]:
        problems.append(f"{errors} bench errors, verdict {verdicts or 'missing'}")
    if problems:
        log(f"{name} netlist: FAIL ({'; '.join(problems)})")
        return False
    log(f"{name} netlist: BIST done after {result.group(3)} cycles with status[1] {expected} as expected")
    return True


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST from mid-frame on a routed netlist and on a copy with a stuck SRAM bit.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True, help="build folder for netlist copies, builds and logs")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds allowed for each simulation")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist.resolve()

    # sources
    missing = [str(path) for path in (netlist, BENCH, ROOT / "design.json") if not path.is_file()]
    if missing:
        log(f"missing: {', '.join(missing)}")
        print("BIST FAIL")
        return 1
    models = scan_shift.prepare_models(out)
    design = json.loads((ROOT / "design.json").read_text())
    sram = [PDK / f"sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
    sram.append(PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    missing = [str(path) for path in sram if not path.is_file()]
    if missing:
        log(f"missing SRAM models: {', '.join(missing)}")
        print("BIST FAIL")
        return 1
    period = design["clocks"][0]["period_ns"]

    # netlist copies
    log(f"reading {netlist}")
    try:
        statements, dropped, macros = split_netlist(netlist, model_names(models) | set(design["macros"]))
        stuck, name, kind, net = stick_bit(statements, macros)
    except NetlistError as error:
        log(str(error))
        print("BIST FAIL")
        return 1
    log(f"{len(macros)} SRAMs, {dropped} physical-only cells left out of the copies")
    copies = {"good": out / "good.v", "stuck": out / "stuck.v"}
    copies["good"].write_text(";".join(statements))
    copies["stuck"].write_text(";".join(stuck))
    log(f"stuck copy: {name.lstrip(chr(92))} ({kind}) A_BIST_DIN[0] tied low instead of {net}")

    # compile and simulate both copies at once
    processes = {}
    for run, path in copies.items():
        processes[run] = start(run, path, models, sram, out)
    started = time.monotonic()
    codes = {}
    while len(codes) < len(processes):
        time.sleep(10)
        for run, (process, handle) in processes.items():
            if run in codes:
                continue
            code = process.poll()
            if code is not None:
                handle.close()
                codes[run] = code
                log(f"{run} netlist compiled and simulated in {time.monotonic() - started:.0f} s, exit {code}")
            elif time.monotonic() - started > args.timeout:
                process.kill()
                process.wait()
                handle.close()
                codes[run] = -1
                log(f"{run} netlist: time-out after {args.timeout:.0f} s")

    passed = all([judge(run, out / f"sim_{run}.log", codes[run]) for run in processes])
    print("BIST PASS" if passed else "BIST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
