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

The design is not signed off. The latest build to reach sign-off,
`full-d546697`, took the redrawn floorplan's routed database through the
timing ECO, the sealed GDS and one `make signoff` with the project's own
simulations and checklist: SIGNOFF FAIL, with 22 checks passed (LVS,
equivalence, gate simulation, IR and the netlist checks among them) and
setup, hold, removal, output hold, clocks, electrical, six antenna nets
and Metal2 fill density open. Later commits fix the capture-mode scan
enable, the host inputs in capture, the DDR output hold, the clock-gate
drive and the decap spread in the RTL and the flow; their first build
stopped at global route on congestion round the spine of SRAMs, so none of
them has reached sign-off. Every miss stands in `signoff/pending`.

![Final layout of full-d546697: pad ring and seal ring, the redrawn floorplan with the nine SRAMs of three slices, the grid and routing](doc/images/layout.png)

## Targets and results

Figures come from the runs named here. `runs/README.rst` has the run table
and a record of each run. Timing is sign-off's, on extracted parasitics with
5% derates, unless a row says otherwise.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner with 5% OCV | not met: -4.73 ns setup at the slow corner and -2.19 ns at typical after the timing ECO, at an SRAM input register whose net the ECO's new routes lengthened to 860 fF, then -3.90 ns at engine 1's substream demultiplexer, whose nets detour round the spine of SRAMs; -3.63 ns in `full-7bb1df1` | `full-d546697`, `full-7bb1df1` |
| Flow against sign-off | flow's estimate within about 0.2 ns | global-route estimate -5.13 ns against sign-off's -5.17 ns on the same layout (-3.55 ns with the platform's wire model) | `correlation` on `full-05c033f` |
| Host and panel clocks | 100 MHz, 50 MHz, budgets at the pins | setup met in func; DDR outputs miss hold against `panel_clk` by 0.89 ns (slow); the ECO's output delay chains (F18) are predicted at +0.11 ns fast hold and +0.24 ns slow setup, not yet built | `full-d546697`, `ports-decap` |
| Hold, every mode and corner | no miss | not met: func -0.74 / -0.49 / -0.30 ns (slow / typical / fast) on paths that the ECO re-routed after repairing them; shift -0.07 ns (fast); capture -3.89 ns between registers behind a late gated clock and -3.43 ns on the host inputs (F17, fixed in the flow since, not yet built) | `full-d546697` |
| Recovery and removal | no miss | recovery met (+0.38 ns); removal not met, -3.17 ns into engine 1's demultiplexer, whose clock gate drove 543 fF round the spine (F19; clock-gate buffers in the flow since, not yet built) | `full-d546697` |
| Reset, test and status pins | 20 ns in every mode | `scan_en` into the 690 falling-edge flops -6.68 ns in capture; the registered scan enable (F16) gives +15.40 ns on the CI placement, not yet routed | `full-d546697`, CI flow at 15b025b |
| Size | about 90,000 cells; sign-off bar 135,000 | 89,195 logic cells by sign-off's count | `full-d546697` |
| Decode rate | 179.8 Mpixel/s at the panel pins | 179.86 Mpixel/s | testbench run `workload`, e241669 |
| Full-height frame at the 427-clock line | no lane underflow | not met after two attempts: underflow at row 13, since an engine line takes 1,026 cycles against 1,024; a four-cycle window needs a new entropy decoder and rate control | `make full-height`, e241669; `rtl-engine-line-2` |
| Core utilization | 52% at RTL freeze | 51.7% at the floorplan (52.7% by the floorplan check on the CI placement), core 2,390 um in a 3,230 um die | `full-7bb1df1`, CI flow at 84aac2a |
| Testbench, gate-level | every run passes on RTL and netlists | 15 of 15 bench items on RTL, coverage 99.2% of lines and 99.3% of branches; gate level 20 of 20 on the final netlist | `full-d546697` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 | `full-d546697` |
| Equivalence | final netlist equal to synthesis and RTL | pass; structure and crossings pass | `full-d546697` |
| Scan | 8 chains balanced to one flop, shifted on the final netlist | all ones, zeros and alternating bits pass (53,928 bits) | `full-d546697` |
| Memory BIST on the final netlist | done and pass, fail with a stuck bit | BIST PASS from mid-frame; fail shown on the stuck copy | `full-d546697` |
| Four-state reset | no control output unknown after reset | pass on the final netlist | `full-d546697` |
| Static IR drop | 2% at 1.25 times the workload | 0.92% (VDD) and 0.87% (VSS) at 1.25 times (271.8 mW at the workload) | `full-d546697` |
| Electromigration | straps and pad connections under the DC limit at 1.25 times | 0.865 of the limit on the Metal1 core grid | `full-d546697` |
| Decap | at least 6% of cell area, spread evenly | 7.24%, worst 150 um tile 0.48 of the mean (0.5 wanted); the top-up in the flow since gives 0.59 at route preparation, not yet built | `full-d546697`, `ports-decap` |
| Spare cells | a group within 150 um of every logic cell | worst 125.3 um, 196 of 196 groups complete | `full-d546697` |
| Antennas, grid, placement, power | sign-off checks | grid, placement and power pass; 6 nets over the antenna ratio after the ECO's three repair rounds (259 in `full-7bb1df1`) | `full-d546697` |
| DRC, LVS | clean, no waiver | LVS clean and no router violation; Metal2 fill under 25% in 4 windows over the north engines (22.55% worst in `full-7bb1df1`) (the kit's extra decks left out, as at a release) | `full-d546697` |
| Floorplan redraw | the revised floorplan rules | drawn and built: every SRAM against a band or another SRAM with its pin edge to its own slice; the rate buffers and SRAM interface strips are held at their pin edges through timing-driven placement, two unowned spaces of the south-west quadrant are blocked while it runs, and Metal4 and Metal5 keep all their global-route tracks, which took the first build of the current RTL from 4,193 tracks of overflow to none and clk_core at global route to -1.25 ns (F14, `grt-e07484a`); the floorplan check still misses three rules (engine cells behind `rb_mem` 0, `mbist` outside its strip, SRAM interface flops up to 296 um from their pins on the CI placement), each listed in `signoff/pending` | `full-c47c7b5`, CI flow, `grt-e07484a` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all written and read back in `make signoff` | `full-d546697` |

Closed: the specification, interface, model, RTL and testbench; the
capture mode and the pin budgets in the constraints; recovery; the DDR
outputs' budgets in shift and capture; equivalence, structure, crossings,
gate-level simulation, LVS, scan shift, the four-state check, memory BIST,
IR, electromigration, spare cells and the hand-off views on
`full-d546697`. Open: core-clock setup (the spine's detours and the ECO's
new routes), hold in func, shift and capture, removal, the DDR output
hold, `scan_en` into the falling-edge flops in capture, clock slew and
port skew, slew and capacitance, six antenna nets, Metal2 fill, decap
spread, global-route congestion round the spine, a `make signoff` of the
current flow from a clean checkout, the full-height line, and three rules
of the redrawn floorplan. Fixes for several of them are in the flow but
not yet built. Each miss stands in `signoff/pending`.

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
checklist figures. Its scripts at 1776407 took `full-d546697` from the
routed database through the ECO, the GDS and sign-off in one run; a
clean-checkout run of the current commit has not been made. The run writes its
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
