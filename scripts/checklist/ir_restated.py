# Static IR drop at 1.25 times the workload's power

import argparse
import csv
import glob
import json
import os
import sys

parser = argparse.ArgumentParser(description="Restate sign-off's static IR drop at a higher power")
parser.add_argument("signoff_folder", help="output folder of a whole sign-off run, with report.json and ir/")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="rails that must be there (default VDD VSS)")
parser.add_argument("--scale", type=float, default=1.25, help="power scale (default 1.25)")
arguments = parser.parse_args()

# Take the specification's limit per rail at the scaled power
LIMIT_PCT = 2.0
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Find a figure in the report, at the top level first
def figure(report, name):
    found = []

    def walk(node, depth):
        if isinstance(node, dict):
            for key, value in node.items():
                if key == name and isinstance(value, (int, float)) and not isinstance(value, bool):
                    found.append((depth, value))
                else:
                    walk(value, depth + 1)
        elif isinstance(node, list):
            for value in node:
                walk(value, depth + 1)

    walk(report, 0)
    if not found:
        fail(f"report.json gives no {name}")
    return min(found)[1]


# Worst drop of one rail from its pin voltages
def rail_drop(path, supply):
    voltages = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != HEADER:
            fail(f"{path}: header {header} is not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                voltages.append((float(row[5]), row[0], row[1]))
            except ValueError as error:
                fail(f"{path}:{number}: row not read ({error}): {','.join(row)}")
    if not voltages:
        fail(f"{path} holds no pins")
    voltages.sort()
    if voltages[len(voltages) // 2][0] < supply / 2:
        voltage, instance, terminal = max(voltages)
        return voltage, len(voltages), f"{instance}/{terminal}"
    voltage, instance, terminal = min(voltages)
    return supply - voltage, len(voltages), f"{instance}/{terminal}"


report_path = os.path.join(arguments.signoff_folder, "report.json")
if not os.path.isfile(report_path):
    fail(f"{report_path} not found")
with open(report_path) as stream:
    report = json.load(stream)
drop_pct = figure(report, "ir_drop_pct")
drop_mv = figure(report, "ir_drop_mv")
if drop_pct <= 0 or drop_mv <= 0:
    fail(f"report.json gives a drop of {drop_pct}% and {drop_mv} mV, from which no supply follows")
supply = drop_mv / 10 / drop_pct
print(f"Sign-off's worst drop {drop_pct:.3f}% ({drop_mv:.2f} mV) of a {supply:.3f} V supply at the workload's power")

# Restate each rail from its pin voltages
ir_folder = os.path.join(arguments.signoff_folder, "ir")
files = {os.path.basename(path)[:-len(".voltage.csv")]: path
         for path in glob.glob(os.path.join(ir_folder, "*.voltage.csv"))}
missing = [net for net in arguments.nets if net not in files]
if missing:
    fail(f"no voltage file for {', '.join(missing)} in {ir_folder}")
others = sorted(set(files) - set(arguments.nets))
if others:
    print(f"Not judged here: {', '.join(others)}")
print(f"{'Rail':<8}{'pins':>9}{'drop mV':>10}{'drop %':>9}{'x' + format(arguments.scale, 'g') + ' %':>9}{'limit %':>9}  worst pin")
worst_rail = 0.0
results = []
for net in arguments.nets:
    drop, pins, where = rail_drop(files[net], supply)
    pct = 100 * drop / supply
    worst_rail = max(worst_rail, pct)
    results.append((net, arguments.scale * pct))
    print(f"{net:<8}{pins:>9}{1000 * drop:>10.2f}{pct:>9.3f}{arguments.scale * pct:>9.3f}{LIMIT_PCT:>9.1f}  {where}")

# The report's figure covers every node, the pin files only the pins, so
# the worst rail takes the report's figure where it is higher.
if drop_pct > worst_rail + 0.005:
    print(f"Sign-off's {drop_pct:.3f}% lies above the worst pin's {worst_rail:.3f}%; the worst rail is restated from it")
    worst_net = max(results, key=lambda result: result[1])[0]
    results = [(net, max(scaled, arguments.scale * drop_pct) if net == worst_net else scaled)
               for net, scaled in results]

# Judge against the limit
passed = True
for net, scaled in results:
    ok = scaled <= LIMIT_PCT
    passed = passed and ok
    print(f"{'PASS' if ok else 'FAIL'} {net} static drop {scaled:.3f}% at {arguments.scale:g} times the workload's power "
          f"against {LIMIT_PCT:.0f}%")
sys.exit(0 if passed else 1)
