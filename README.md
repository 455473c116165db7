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

The design is not signed off. Release 1.0 (`doc/release.rst`) is commit
600ff0d and its build `full-600ff0d`, made by one `make signoff` from a
clean checkout, from synthesis to the sealed GDS, sign-off, the project's
own simulations and the checklist. That run gave SIGNOFF OPEN: 28 checks
passed, and only routing's tool row is open (sign-off counts the 76
bond-pad ports as nets above Metal5). Setup and hold meet in every mode and
corner, no pin is over a slew, capacitance, fanout or clock-slew limit, the
scan, four-state and memory BIST simulations pass on the final netlist, and
every checklist figure meets its target. Its layout and figures equal those
of `full-6e48aad`, the build of the same RTL and flow.

Since the release, the engine line was brought from 1,026 to 1,024 cycles
(`rtl-engine-line-3`), so the full-height frame at the 427-clock line
passes on the RTL, placement keeps the SRAM interface registers at their
pins (`floorplan-rules`), capture hold is repaired first at the func period
(F44), and six faults found at the pins and in the reset structure are
repaired (F45 to F50, `bench-pin-faults`): `panel_de` keeps its line when
a lane runs dry, `status` holds each value for 4 core cycles, a set that
changes the panel timing is decoded in that timing, an idle vsync starts a
frame only with a chunk held, a core restart during a copy leaves the panel
timing whole, and a reset that reaches a FIFO in another domain asserts on
that domain's clock. The frame start of F47 was then mended in two ways
(`bench-frame-start`): a set that writes the panel timing registers with
the values that they hold no longer costs a panel frame, and a put-off
frame keeps its place behind a `COMMIT` that the host sends at code 4, as
long as a chunk came between the two. The layout of that RTL is
`full-7eb6dde` (`runs/full-7eb6dde.rst`), one `make signoff` from a clean
checkout of 7eb6dde. Its sign-off read SIGNOFF FAIL, 25 checks passed (DRC, LVS 26 of
26, equivalence, crossings, gate-level simulation and IR among them):
slack missed by -0.293 ns in setup (slice 1's reconstruction loop),
-0.172 ns in output setup and -0.041 ns in output hold on the panel pins,
antenna repair left one net, and clocks failed only on a pending row under
which nothing failed any more (the capture port skew now meets at
1.1729 ns), which is removed. Every checklist figure but utilization
meets its target.
Rows that name `full-6e48aad` or `full-600ff0d` are the release's, whose
RTL predates these repairs. Later commits change the flow without a build
through sign-off yet: the tree stage lengthens the host test clock line by
about 0.5 ns, against the capture port skew, and the floorplan reserves a
box beside each panel pad for its ECO delay chain, against the scattered
chain of `panel_data[9]` (`trace-full-9f0a74c`, `trial-reserve`, built
through the tree stage). Open: the slack and antenna misses of
`full-7eb6dde`, routing's tool row, utilization (53.12% against 52% +-1
after the repairs), and two
rules of the floorplan check on the CI placement (slice cells behind
SRAMs, units outside their regions), each in `signoff/pending`.


![Final layout of full-7eb6dde, drawn from its final GDS by the script of make picture: pad ring and seal ring, the redrawn floorplan with the nine SRAMs of three slices, the grid and routing](doc/images/layout.png)

## Targets and results

Figures come from the runs named here. `runs/README.rst` has the run table
and a record of each run. Timing is sign-off's, on extracted parasitics with
5% derates, unless a row says otherwise. The release run `full-600ff0d` repeated
`full-6e48aad` at every stage to the last digit, so a row that names
`full-6e48aad` holds for the release.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner with 5% OCV | `full-7eb6dde`: -0.293 ns at slow in func and bist (32 endpoints, 31 of them in slice 1's engine behind the reconstruction loop, one the new panel timing comparison in `pkt_demux` at -0.007 ns), met at typical and fast (a 0 there is a lockup latch's borrowing), met in shift and capture; `full-9f0a74c` -0.044 ns; release: met in every mode and corner | `full-7eb6dde`; `full-9f0a74c`; `full-6e48aad` |
| Flow against sign-off | flow's estimate within about 0.2 ns | the ECO's own extraction read clk_core -0.293 ns and sign-off -0.293 ns (slow) on the final layout of `full-7eb6dde`; the ECO's port table, timed before its second round routes the chain nets again, read +0.198 ns for `panel_data[27]` against sign-off's -0.172 ns, 0.37 ns apart, as `trace-full-9f0a74c` found for `panel_data[1]` (0.45 ns); the flow after 7eb6dde times the outputs again at the ECO's end | `full-7eb6dde`; `trace-full-9f0a74c` |
| Host and panel clocks | 100 MHz, 50 MHz, budgets at the pins | `full-7eb6dde`: host inputs and credit output met; panel outputs setup -0.172 ns on `panel_data[27]`, -0.045 ns on `[4]` and -0.022 ns on `[28]` (slow), hold -0.041 ns on `panel_data[9]` (fast), the others met; release: DDR outputs setup +0.177 ns (slow) and hold +0.093 ns (fast) | `full-7eb6dde`; `full-6e48aad` |
| Hold, every mode and corner | no miss | registers met in `full-7eb6dde`: func and bist +0.202 / +0.128 / +0.061 ns (slow / typical / fast), shift +0.061 ns and capture +0.026 ns at their worst corner; output hold -0.041 ns on `panel_data[9]` (fast) | `full-7eb6dde` |
| Recovery and removal | no miss | met: recovery +1.597 ns (slow), removal +0.272 ns (fast) | `full-7eb6dde` |
| Reset, test and status pins | 20 ns in every mode | met in every mode and corner, `status` through its multicycle path, which the status register's 4-cycle hold now backs (F46); each scan chain starts on a rising-edge core flop behind fourteen delay cells (F28) | `full-7eb6dde` |
| Size | about 90,000 cells; sign-off bar 135,000 | 95,009 logic cells by sign-off's count, 5,009 over the planned size and within the bar; release 89,228 | `full-7eb6dde`; `full-6e48aad` |
| Decode rate | 179.8 Mpixel/s at the panel pins | 179.86 Mpixel/s, with the host rewriting its whole set (0x00 to 0x6F) for every frame | testbench run `workload`, 7eb6dde (`bench-frame-start`) |
| Full-height frame at the 427-clock line | no lane underflow | met on the RTL: 1,536 of 1,536 lines whole and correct, no underflow, with a 512-pixel engine line of 1,024 cycles (1,026 before) | `make full-height` on the RTL of 7eb6dde (b56e178 differs only in the frame start) |
| Core utilization | 52% at RTL freeze | 53.12% by the specification's count (53.07% in `full-9f0a74c`), 1.12 points over the 52% of the freeze where the check allows 1 (listed in `signoff/pending`); 52.85% before the pin-fault repairs (`full-3bb26c9`), release 51.78%; core 2,390 um in a 3,230 um die | `full-7eb6dde`; `full-3bb26c9`; `full-600ff0d` |
| Testbench, gate-level | every run passes on RTL and netlists | 17 of 17 bench items on RTL (12 runs), coverage 99.48% of lines and 99.53% of branches; gate level 24 of 24 on the synthesized and final netlists | `full-7eb6dde`, `bench-frame-start` |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 20 of 20, the same four survivors as before the frame start repair, among them the `V_BACK` load enable of the panel timing copy, which no pin can show (`bench-pin-faults`) | RTL of 7eb6dde (`bench-frame-start`) |
| Equivalence | final netlist equal to synthesis and RTL | pass; structure and crossings (14 of 14) pass | `full-7eb6dde` |
| Scan | 8 chains balanced to one flop, shifted on the final netlist | all ones, zeros and alternating bits pass (54,312 bits) | `full-7eb6dde` |
| Memory BIST on the final netlist | done and pass, fail with a stuck bit | BIST PASS (done after 5,155 cycles; the stuck copy fails as expected) | `full-7eb6dde` |
| Four-state reset | no control output unknown after reset | pass on the final netlist | `full-7eb6dde` |
| Static IR drop | 2% at 1.25 times the workload | 0.922% (VDD) and 0.897% (VSS) at 1.25 times (264.7 mW at the workload); sign-off 0.74% at the workload | `full-7eb6dde` |
| Electromigration | straps and pad connections under the DC limit at 1.25 times | 0.876 of the limit, on the Metal1 VDD core grid; `full-9f0a74c` read 1.056 on a cell's Metal1 pin tab, where the IR analysis's current file leaves out pin links (`full-7eb6dde` record); release 0.813 | `full-7eb6dde`; `full-6e48aad` |
| Decap | at least 6% of cell area, spread evenly | 7.36%, worst 150 um tile 0.56 of the mean (0.49 in `full-9f0a74c`) | `full-7eb6dde` |
| Spare cells | a group within 150 um of every logic cell | worst 129.6 um, 196 of 196 groups complete | `full-7eb6dde` |
| Antennas, grid, placement, power | sign-off checks | grid, placement and power pass; antenna fails on one net (`net47440`, Metal2 into a spare flop's tied-off input, ratio 439.82 against 200), which the route stage's and the ECO's antenna rounds each left (listed in `signoff/pending`) | `full-7eb6dde` |
| DRC, LVS | clean, no waiver | DRC clean (3 of 3, fill density included); LVS clean, 26 of 26 (the kit's extra decks left out, as at a release) | `full-7eb6dde` |
| Floorplan redraw | the revised floorplan rules | drawn and built: every SRAM against a band or another SRAM with its pin edge to its own slice; the rate buffers and SRAM interface strips are held at their pin edges through timing-driven placement, two unowned spaces of the south-west quadrant are blocked while it runs, and Metal4 and Metal5 keep all their global-route tracks, which took the first build of the current RTL from 4,193 tracks of overflow to none and clk_core at global route to -1.25 ns (F14, `grt-e07484a`); on the CI placement of 6b70d6f the registers rule passes at all nine SRAMs (worst input register 127 um from its pin, widest A_DOUT net 41 um, F41, F42) and no slice stands behind lb_mem 0 or spr_mem 2 (F43), but slice cells stand behind rb_mem 0, spr_mem 0, lb_mem 1 and spr_mem 1 and units outside their regions (`mbist` 0% inside), each listed in `signoff/pending` with its attempts; `full-6e48aad` read 0 overflow and clk_core -0.95 ns at global route, -0.05 ns after resizing and rebuffering there (F35, F38) | `full-6e48aad`, CI flow at 6b70d6f, `floorplan-rules`, `grt-e07484a` |
| Clocks and electrical | clock-pin slew 150 ps at typical, port registers within 1.2 ns, slew and capacitance limits | `full-7eb6dde`: port skew 1.1729 ns in capture at slow (1.2165 ns in `full-9f0a74c`), clocks 32 of 33 with only a stale pending row failing, electrical 37 of 37; release: met: clock-pin slew at most 54.8 ps at typical (0 of 17,878 pins over; 162 ps on 5 pins in `full-e485833`, F40), port skew at most 1.02 ns (capture), no pin over a slew, capacitance or fanout limit in any mode (five enables at up to 4.39 ns in `full-e485833`, F39) | `full-7eb6dde`; `full-6e48aad` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all written and read back in `make signoff` | `full-7eb6dde` |

Closed: the specification, interface, model, RTL and testbench; the
capture mode and the pin budgets in the constraints; setup and hold in
every mode and corner; output setup and hold; the test pins' budgets in
shift and capture; port-register skew; recovery and removal; clock-pin
slew; slew, capacitance and fanout; antennas; DRC with the Metal2 fill
density; LVS; global-route congestion round the spine; equivalence,
structure, gate-level simulation, scan shift, the four-state check, memory
BIST, IR, electromigration, decap, spare cells and the hand-off views on
`full-600ff0d`, made by a single `make signoff` of one commit from a clean
checkout; the full-height line and the floorplan check's registers rule on
the current RTL and flow; and on `full-7eb6dde`, the layout of the frame
start repair, register hold in every mode and corner (capture hold
included), port-register skew, recovery and removal, slew, capacitance and
fanout, DRC with the fill density, LVS, equivalence, crossings, gate-level
simulation, scan shift, the four-state check, memory BIST, IR drop,
electromigration, decap, spare cells and the hand-off views. Open on
`full-7eb6dde`: setup -0.293 ns (slow, slice 1's reconstruction loop),
output setup on `panel_data[27]` (-0.172 ns), `panel_data[4]` (-0.045 ns)
and `panel_data[28]` (-0.022 ns), output hold on `panel_data[9]`
(-0.041 ns, fast), one antenna net, utilization (53.12%), routing's tool
row, and the floorplan check's pin-side and regions rules. Each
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
checklist figures. `full-6e48aad` and `full-600ff0d` were each built by
one invocation of it in a fresh clone of one commit. The run writes its figures to
`runs/signoff.csv` (`--record`), which sign-off's record check compares
later runs with. In `full-6e48aad` it took 2 hours 27 minutes to the GDS
on 8 threads and 65 minutes for sign-off and the project's checks, so it
runs outside CI.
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
| `make cts` | clock trees, later clocks for registers behind a late branch, setup and hold repair |
| `make route` | SRAM diodes, decap, global route with resizing and rebuffering on its parasitics, detailed route, antenna repair |
| `make eco` | timing ECO on the routed database: extraction, later clocks for registers behind a late branch, slew, capacitance, setup and hold repair and a new route, then a second round on its own extraction (output delay chains chosen from each corner's timing, the drivers of slew and capacitance misses sized up or buffered, repairs) and a third that does the same for what is left, each routing only the changed nets again |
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
| Four-state reset | no control output unknown after reset, in Icarus | `python3 scripts/xcheck/xcheck.py --netlist NETLIST --out DIR` |
| Memory BIST | BIST started in mid-frame on a netlist shows done and pass, and fail on a copy with one SRAM BIST data bit stuck, in Icarus | `python3 scripts/bist_sim/bist_sim.py NETLIST --out DIR` |
| Full height | no lane underflow over a 1,536-line frame at the 427-clock panel line, in Verilator | `python3 tests/full_height/run.py --out DIR` |
| Pinout | pads of the final database in the floorplan's order, with their cells, drive and load | `openroad -python -exit scripts/pinout/pinout.py --odb ODB --out FILE` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back by the tool that loads it | `make handoff` |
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
