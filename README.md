# hydrangea

hydrangea is a display bridge chip in IHP SG13G2. It receives a VESA DSC
1.2a stream (8-bit RGB 4:4:4 at 8 bits per pixel) over a 20-bit, 100 MHz
host link, decodes it in parallel slice engines at a 120 MHz core clock,
renders red and blue onto the diamond subpixel lattice of a 1536x1536 VR
OLED panel, and drives the panel's column drivers over a 40-bit DDR bus at
50 MHz. The chip is one flat level, `hydrangea`, with its pad ring of 100
pads. It is built with three slice engines (`SLICES` = 3, 512-column slices,
9 SRAMs, 67.5 Hz at full height), which the specification's slice-count rule
chose after the first synthesis.

The design is not signed off. The latest build, `full-8742eb2`, took the
current flow from the grid to the sealed GDS and one `make signoff` with
the project's own simulations and checklist, from the synthesis and scan
replacement of an earlier build of the same inputs. SIGNOFF FAIL, with 24
checks passed, LVS, DRC, crossings, antennas and IR among them, and the
checklist met. Hold is met in every mode and corner, and so is output
hold. Core setup (-1.33 ns slow), output setup on 16 of 36 panel outputs
(-1.17 ns slow), the scan inputs' fast-corner setup, clock slew and port
skew, and slew and capacitance are open. Slack failed rather than stood
open because two pending rows had gone stale and the output setup was not
yet listed. Every miss now stands in `signoff/pending`.

![Final layout of full-8742eb2: pad ring and seal ring, the redrawn floorplan with the nine SRAMs of three slices, the grid and routing](doc/images/layout.png)

## Targets and results

Figures come from the runs named here. `runs/README.rst` has the run table
and a record of each run. Timing is sign-off's, on extracted parasitics with
5% derates, unless a row says otherwise.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner with 5% OCV | not met: -1.33 ns setup at the slow corner (63 endpoints, 24.7 ns in all, worst slice 2's colour history clock-gate enables), +0.11 ns at typical, met at fast; the BIST data path of `full-c47c7b5` (-2.28 ns) is gone with its buffer tree (F25) | `full-8742eb2`, `full-c47c7b5` |
| Flow against sign-off | flow's estimate within about 0.2 ns | the ECO's own extraction read clk_core -1.330 ns and sign-off -1.330 ns (slow) on the final layout of `full-8742eb2`; global-route estimate -5.13 ns against sign-off's -5.17 ns in `correlation` | `full-8742eb2`, `correlation` on `full-05c033f` |
| Host and panel clocks | 100 MHz, 50 MHz, budgets at the pins | host inputs and credit output met (setup and hold); DDR outputs meet hold at every corner with the ECO's delay chains, but 16 of 36 miss setup by up to 1.17 ns at the slow corner, since each chain's last cell drives the pad weakly and the chains are chosen by slow hold alone (F26) | `full-8742eb2` |
| Hold, every mode and corner | no miss | met: func +0.15 / +0.12 / +0.09 ns (slow / typical / fast), shift +0.09 ns and capture +0.05 ns at fast, outputs met; func -0.20 ns on the host inputs and capture -0.05 ns in `full-c47c7b5` (F24) | `full-8742eb2` |
| Recovery and removal | no miss | met: recovery +1.56 ns (slow), removal +0.22 ns (fast) | `full-8742eb2` |
| Reset, test and status pins | 20 ns in every mode | met in capture with the registered scan enable (F16); shift and capture setup -0.27 ns at the fast corner from `host_data[3]` to a falling-edge chain head's scan input | `full-8742eb2` |
| Size | about 90,000 cells; sign-off bar 135,000 | 89,758 logic cells by sign-off's count | `full-8742eb2` |
| Decode rate | 179.8 Mpixel/s at the panel pins | 179.86 Mpixel/s | testbench run `workload`, e241669 |
| Full-height frame at the 427-clock line | no lane underflow | not met after two attempts: underflow at row 13, since an engine line takes 1,026 cycles against 1,024; a four-cycle window needs a new entropy decoder and rate control | `make full-height`, e241669; `rtl-engine-line-2` |
| Core utilization | 52% at RTL freeze | 51.7% at the floorplan (52.7% by the floorplan check on the CI placement), core 2,390 um in a 3,230 um die | `full-7bb1df1`, CI flow at 84aac2a |
| Testbench, gate-level | every run passes on RTL and netlists | 15 of 15 bench items on RTL, coverage 99.2% of lines and 99.3% of branches; gate level 20 of 20 on the final netlist | `full-8742eb2` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 | `full-8742eb2` |
| Equivalence | final netlist equal to synthesis and RTL | pass; structure and crossings pass (the BIST request synchronizer now shifts into its own second stage, F22) | `full-8742eb2` |
| Scan | 8 chains balanced to one flop, shifted on the final netlist | all ones, zeros and alternating bits pass (53,928 bits) | `full-8742eb2` |
| Memory BIST on the final netlist | done and pass, fail with a stuck bit | BIST PASS | `full-8742eb2` |
| Four-state reset | no control output unknown after reset | pass on the final netlist | `full-8742eb2` |
| Static IR drop | 2% at 1.25 times the workload | 0.93% (VDD) and 0.85% (VSS) at 1.25 times (269.3 mW at the workload) | `full-8742eb2` |
| Electromigration | straps and pad connections under the DC limit at 1.25 times | 0.773 of the limit on the Metal1 core grid | `full-8742eb2` |
| Decap | at least 6% of cell area, spread evenly | 7.37%, worst 150 um tile 0.57 of the mean | `full-8742eb2` |
| Spare cells | a group within 150 um of every logic cell | worst 126.7 um, 196 of 196 groups complete | `full-8742eb2` |
| Antennas, grid, placement, power | sign-off checks | pass | `full-8742eb2` |
| DRC, LVS | clean, no waiver | DRC clean, Metal2 fill density included (`fill-pieces`); LVS clean, 26 of 26, now that the grid keeps its rail stacks out of the SRAM halos (F23; one VDD short at an SRAM pin in `full-c47c7b5`) (the kit's extra decks left out, as at a release) | `full-8742eb2` |
| Floorplan redraw | the revised floorplan rules | drawn and built: every SRAM against a band or another SRAM with its pin edge to its own slice; the rate buffers and SRAM interface strips are held at their pin edges through timing-driven placement, two unowned spaces of the south-west quadrant are blocked while it runs, and Metal4 and Metal5 keep all their global-route tracks, which took the first build of the current RTL from 4,193 tracks of overflow to none and clk_core at global route to -1.25 ns (F14, `grt-e07484a`); the floorplan check still misses three rules (engine cells behind `rb_mem` 0, `mbist` outside its strip, SRAM interface flops up to 296 um from their pins on the CI placement of 0fe832a), each listed in `signoff/pending`; `full-8742eb2` read 0 overflow and clk_core -1.10 ns at global route | `full-8742eb2`, CI flow, `grt-e07484a` |
| Clocks and electrical | clock-pin slew 150 ps at typical, port registers within 1.2 ns, slew and capacitance limits | not met: clock slew 246 ps on 1 of 17,870 pins (12 in `full-c47c7b5`); port skew 1.47 ns (slow) in shift and capture, the falling-edge chain heads; 4 slew and 36 capacitance pins at the slow corner, worst `pkt_demux`'s write data at 394.5 fF | `full-8742eb2` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all written and read back in `make signoff` | `full-8742eb2` |

Closed: the specification, interface, model, RTL and testbench; the
capture mode and the pin budgets in the constraints; hold in every mode and
corner, output hold included; recovery and removal; DRC with the Metal2 fill
density; LVS; antennas; crossings; global-route congestion round the spine;
equivalence, structure, gate-level simulation, scan shift, the four-state
check, memory BIST, IR, electromigration, decap, spare cells and the
hand-off views on `full-8742eb2`. Open: core-clock setup (the colour
history's clock-gate enables, and the chain heads' scan inputs in func,
now bounded as scan inputs in the constraints, not yet built), output setup on the DDR bus (F26), the
shift inputs' fast-corner setup, clock slew and port skew, slew and
capacitance, a `make signoff` of the current flow from a clean checkout,
the full-height line, and three rules of the redrawn floorplan. Each miss
stands in `signoff/pending`.

## Using the repository

The test command is `make test`. It runs the unit benches (`tests/unit`,
`tests/render`, `tests/engine`), the chip testbench through sign-off
(lock, design, bench, coverage and mutants), and the CI flow: synthesis,
floorplan, scan replacement, grid, placement, spare cells and scan chains,
then the floorplan and scan check and early sign-off on that database.
`.ci/run` installs what it needs and calls `make test`.

`make signoff` rebuilds every stage from a clean checkout to the sealed
GDS, runs the sign-off command in full with the scan shift, four-state and
memory BIST simulations and the hand-off views beside it, and then the
checklist figures. The flow of 8742eb2 took `full-8742eb2` from the grid
through the ECO, the GDS and sign-off, from the synthesis and scan
replacement of an earlier build of the same inputs; a clean-checkout run
of the current commit has not been made. The run writes its
figures to `runs/signoff.csv` (`--record`), which sign-off's record check
compares later runs with. It takes about two hours to the GDS on 8
threads and about one and a half for sign-off, so it runs outside CI.
The kit's extra DRC decks are left out (`[decks] extra_rules = false`), as
the release bars leave them out for a design of over 10,000 cells. In the
first full pass one of them ran for over two and a half hours without an
end, and the others reported only fill-to-fill spacing, which the fill
script now keeps.

| Target | What it builds |
|---|---|
| `make synth` | ORFS synthesis of the flat chip |
| `make floorplan`, `make place` | floorplan with pads, SRAMs and grid, scan replacement, placement |
| `make grt` | global route of the placement |
| `make dft` | spare groups and the eight scan chains with lockup latches |
| `make cts` | clock trees, setup and hold repair |
| `make route` | SRAM diodes, decap, global and detailed route, antenna repair |
| `make eco` | timing ECO on the routed database: extraction, slew, capacitance, setup and hold repair, output delay chains and a new route, then a second repair round on its own routes with only the changed nets routed again |
| `make final`, `make gds` | grid trims, fill cells, final database and netlist, GDS with seal ring and density fill |
| `make signoff` | all of the above, the sign-off command and the project's own checks |
| `make ci-flow` | the CI flow through scan stitching, with the checks above |
| `make picture` | `doc/images/layout.png` from the final GDS |
| `make handoff` | hand-off views in `build/hydrangea/handoff`: GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode and the pinout, each read back (`HANDOFF_FROM`, `HANDOFF` for other folders) |
| `make pinout` | `doc/pinout.rst` from the hand-off's pinout (`HANDOFF_RUN` names the run) |
| `make full-height` | one full-height frame at the workload's 427-clock panel line, checked for lane underflow |

The project's own checks, each shown failing once on a bad input:

| Check | What it holds | Command |
|---|---|---|
| Floorplan and scan | pads, SRAM places and orientations, halos and no supply via in a halo beside its SRAM, the revised floorplan rules (pin sides, regions, interface registers), utilization, grid, routing layers, and every chain traced from `host_data[k]` to `panel_data[k]` with each synchronizer's first stage passing it to its own second stage; a rule listed as `floorplan_<rule>` in `signoff/pending` still prints MISS but does not fail the check | `ODB=... openroad -exit scripts/check_floorplan.tcl` |
| Scan shift | all ones, all zeros and alternating bits through every chain of a netlist, in Icarus | `python3 scripts/scan_shift/scan_shift.py NETLIST --out DIR` |
| Four-state reset | no control output unknown after reset | pass on the final netlist | `full-8742eb2` |
| Memory BIST | BIST started in mid-frame on a netlist shows done and pass, and fail on a copy with one SRAM BIST data bit stuck, in Icarus | `python3 scripts/bist_sim/bist_sim.py NETLIST --out DIR` |
| Full height | no lane underflow over a 1,536-line frame at the 427-clock panel line, in Verilator | `python3 tests/full_height/run.py --out DIR` |
| Pinout | pads of the final database in the floorplan's order, with their cells, drive and load | `openroad -python -exit scripts/pinout/pinout.py --odb ODB --out FILE` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all written and read back in `make signoff` | `full-8742eb2` |
| Checklist figures | utilization as the specification defines it, decap share and spread, spare distance, electromigration and static drop at 1.25 times the workload | `bash scripts/checklist/run.sh ODB SIGNOFF_FOLDER` |

Tools: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), KLayout with its
Python module, Verilator 5, Icarus Verilog 13, Python 3 with NumPy, and the
IHP SG13G2 PDK in `$PDK_ROOT`. Build results go to `build/`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | chip testbench, unit benches, generated test cases |
| `model/` | reference model: DSC decoder and encoder, renderer, lanes, host link |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `bist` |
| `flow/` | ORFS settings and the own stages, GDS and picture scripts |
| `scripts/` | floorplan and scan check, scan shift and four-state simulations, checklist figures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, decoder, design review, integration notes, pinout (generated), release |
| `runs/` | run table and run records |

No VESA conformance stream was run, because none is available here: the
decoder is checked against the project's own model and encoder.
