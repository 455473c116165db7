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

The design is not signed off. The latest build, `full-c47c7b5`, is the
first of the current RTL to pass global route and reach sign-off: its
synthesis to the grid came from an earlier build of the same inputs, and
placement to the sealed GDS and one `make signoff` with the project's own
simulations and checklist ran with the flow of c47c7b5. SIGNOFF FAIL, with
21 checks passed (DRC, equivalence, gate simulation, IR, power and the
netlist checks among them) and the checklist met. Setup (-2.28 ns slow),
hold on the host inputs, the DDR output hold, clock slew and port skew,
slew and capacitance, one short at an SRAM pin (routing and LVS) and the
BIST request synchronizer's crossing are open; the output hold fix is in
the flow since, not yet built. Every miss stands in `signoff/pending`.

![Final layout of full-c47c7b5: pad ring and seal ring, the redrawn floorplan with the nine SRAMs of three slices, the grid and routing](doc/images/layout.png)

## Targets and results

Figures come from the runs named here. `runs/README.rst` has the run table
and a record of each run. Timing is sign-off's, on extracted parasitics with
5% derates, unless a row says otherwise.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner with 5% OCV | not met: -2.28 ns setup at the slow corner (362 endpoints, worst an SRAM BIST data input) and -0.16 ns at typical, met at fast; the routed database read -1.56 ns before the ECO, whose full re-route lost 0.7 ns (F20); -4.73 ns in `full-d546697` | `full-c47c7b5`, `full-d546697` |
| Flow against sign-off | flow's estimate within about 0.2 ns | the ECO's own extraction read clk_core -2.276 ns and sign-off -2.276 ns (slow) on the final layout of `full-c47c7b5`; global-route estimate -5.13 ns against sign-off's -5.17 ns in `correlation` | `full-c47c7b5`, `correlation` on `full-05c033f` |
| Host and panel clocks | 100 MHz, 50 MHz, budgets at the pins | setup met in func; DDR outputs miss hold against `panel_clk` by 0.81 ns (slow), since the ECO's output delay chains (F18) did not go in (F21, fixed in the flow since, not yet built) | `full-c47c7b5` |
| Hold, every mode and corner | no miss | not met: func -0.17 / -0.19 / -0.20 ns (slow / typical / fast) on 6 to 10 host link capture flops from `host_data`; capture -0.05 ns (fast) in a lane FIFO; shift met (+0.09 ns fast); -0.74 / -0.49 / -0.30 ns and capture -3.89 ns in `full-d546697` | `full-c47c7b5` |
| Recovery and removal | no miss | met: recovery +1.59 ns, removal +0.26 ns (fast) (removal -3.17 ns in `full-d546697`) | `full-c47c7b5` |
| Reset, test and status pins | 20 ns in every mode | met in capture with the registered scan enable (F16; `scan_en` into the falling-edge flops -6.68 ns in `full-d546697`); shift and capture setup -0.30 ns at the fast corner from `host_data[2]` to a scan input | `full-c47c7b5` |
| Size | about 90,000 cells; sign-off bar 135,000 | 89,758 logic cells by sign-off's count | `full-c47c7b5` |
| Decode rate | 179.8 Mpixel/s at the panel pins | 179.86 Mpixel/s | testbench run `workload`, e241669 |
| Full-height frame at the 427-clock line | no lane underflow | not met after two attempts: underflow at row 13, since an engine line takes 1,026 cycles against 1,024; a four-cycle window needs a new entropy decoder and rate control | `make full-height`, e241669; `rtl-engine-line-2` |
| Core utilization | 52% at RTL freeze | 51.7% at the floorplan (52.7% by the floorplan check on the CI placement), core 2,390 um in a 3,230 um die | `full-7bb1df1`, CI flow at 84aac2a |
| Testbench, gate-level | every run passes on RTL and netlists | 15 of 15 bench items on RTL, coverage 99.2% of lines and 99.3% of branches; gate level 20 of 20 on the final netlist | `full-c47c7b5` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 | `full-c47c7b5` |
| Equivalence | final netlist equal to synthesis and RTL | pass; structure passes; crossings fail on the BIST request synchronizer, whose first stage also drives a scan input in shift (F22) | `full-c47c7b5` |
| Scan | 8 chains balanced to one flop, shifted on the final netlist | all ones, zeros and alternating bits pass (53,928 bits) | `full-c47c7b5` |
| Memory BIST on the final netlist | done and pass, fail with a stuck bit | BIST PASS | `full-c47c7b5` |
| Four-state reset | no control output unknown after reset | pass on the final netlist | `full-c47c7b5` |
| Static IR drop | 2% at 1.25 times the workload | 0.89% (VDD) and 0.86% (VSS) at 1.25 times (268.9 mW at the workload) | `full-c47c7b5` |
| Electromigration | straps and pad connections under the DC limit at 1.25 times | 0.747 of the limit on the Metal1 core grid | `full-c47c7b5` |
| Decap | at least 6% of cell area, spread evenly | 7.36%, worst 150 um tile 0.57 of the mean | `full-c47c7b5` |
| Spare cells | a group within 150 um of every logic cell | worst 132.2 um, 196 of 196 groups complete | `full-c47c7b5` |
| Antennas, grid, placement, power | sign-off checks | antennas, grid, placement and power pass (6 antenna nets in `full-d546697`) | `full-c47c7b5` |
| DRC, LVS | clean, no waiver | DRC clean, Metal2 fill density included (the fill by pieces, `fill-pieces`); LVS 25 of 26: one short of VDD to an SRAM address net at a supply via stack in the SRAM's pin halo, also the router's one violation (F23) (the kit's extra decks left out, as at a release) | `full-c47c7b5` |
| Floorplan redraw | the revised floorplan rules | drawn and built: every SRAM against a band or another SRAM with its pin edge to its own slice; the rate buffers and SRAM interface strips are held at their pin edges through timing-driven placement, two unowned spaces of the south-west quadrant are blocked while it runs, and Metal4 and Metal5 keep all their global-route tracks, which took the first build of the current RTL from 4,193 tracks of overflow to none and clk_core at global route to -1.25 ns (F14, `grt-e07484a`); the floorplan check still misses three rules (engine cells behind `rb_mem` 0, `mbist` outside its strip, SRAM interface flops up to 296 um from their pins on the CI placement), each listed in `signoff/pending` | `full-c47c7b5`, CI flow, `grt-e07484a` |
| Clocks and electrical | clock-pin slew 150 ps at typical, port registers within 1.2 ns, slew and capacitance limits | not met: clock slew 202 ps on 12 of 17,870 pins (1,539 ps on 253 in `full-d546697`), port skew 1.33 ns in shift and capture (5.80 ns in capture before); 29 slew and 32 capacitance pins at the slow corner (224 and 46 before) | `full-c47c7b5` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all written and read back in `make signoff` | `full-c47c7b5` |

Closed: the specification, interface, model, RTL and testbench; the
capture mode and the pin budgets in the constraints; recovery and removal;
`scan_en` into the falling-edge flops in capture; DRC with the Metal2 fill
density; antennas; global-route congestion round the spine; equivalence,
structure, gate-level simulation, scan shift, the four-state check, memory
BIST, IR, electromigration, decap, spare cells and the hand-off views on
`full-c47c7b5`. Open: core-clock setup (the ECO's full re-route, F20),
hold on the host inputs and in capture at the fast corner, the DDR output
hold (fix in the flow, not built), the shift inputs' fast-corner setup,
clock slew and port skew, slew and capacitance, the short at `spr_mem` 0's
pins (F23), the BIST request synchronizer in the scan chain (F22), a
`make signoff` of the current flow from a clean checkout, the full-height
line, and three rules of the redrawn floorplan. Each miss stands in
`signoff/pending`.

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
checklist figures. The flow of c47c7b5 took `full-c47c7b5` from placement
through the ECO, the GDS and sign-off; a clean-checkout run of the
current commit has not been made. The run writes its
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
| `make eco` | timing ECO on the routed database: extraction, slew, capacitance, setup and hold repair, a new route |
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
| Floorplan and scan | pads, SRAM places and orientations, halos, the revised floorplan rules (pin sides, regions, interface registers), utilization, grid, routing layers, and every chain traced from `host_data[k]` to `panel_data[k]`; a rule listed as `floorplan_<rule>` in `signoff/pending` still prints MISS but does not fail the check | `ODB=... openroad -exit scripts/check_floorplan.tcl` |
| Scan shift | all ones, all zeros and alternating bits through every chain of a netlist, in Icarus | `python3 scripts/scan_shift/scan_shift.py NETLIST --out DIR` |
| Four-state reset | no control output unknown from 1 us after reset to 20 us, in Icarus | `python3 scripts/xcheck/xcheck.py --netlist NETLIST --out DIR` |
| Memory BIST | BIST started in mid-frame on a netlist shows done and pass, and fail on a copy with one SRAM BIST data bit stuck, in Icarus | `python3 scripts/bist_sim/bist_sim.py NETLIST --out DIR` |
| Full height | no lane underflow over a 1,536-line frame at the 427-clock panel line, in Verilator | `python3 tests/full_height/run.py --out DIR` |
| Pinout | pads of the final database in the floorplan's order, with their cells, drive and load | `openroad -python -exit scripts/pinout/pinout.py --odb ODB --out FILE` |
| Hand-off views | every view present and read back by the tool that loads it | `make handoff` |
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
