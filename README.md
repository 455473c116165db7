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
long as a chunk came between the two, of any frame (e2761e9). The layout
of that RTL is `full-2103f4c` (`runs/full-2103f4c.rst`), built from a
clean checkout with `make FLOW_THREADS=12 route` and then
`make FLOW_THREADS=12 signoff`, with the flow that reserves a box beside
each panel pad for its ECO delay chain, lengthens the host test clock line
in the tree stage, and sizes each driver of a slew or capacitance miss in
the ECO until its loads meet, in rounds until an extraction shows no pin
over a limit or within 10% of it. Its sign-off read SIGNOFF FAIL, 25
checks passed (DRC, LVS 26 of 26, antennas, equivalence, crossings,
gate-level simulation and IR among them). No pin is over a slew,
capacitance or fanout limit in any mode or corner, and every panel output
meets in setup and hold. Slack missed by -0.072 ns in setup at the slow
corner (4 register endpoints), which stands in `signoff/pending`.
Electrical failed only on eight pending slew rows of the layout before,
under which nothing failed any more, and those rows are removed; a run of
electrical and slack alone after that read electrical 37 of 37 passed. Every checklist figure meets its target,
utilization included (52.94%).
Rows that name `full-6e48aad` or `full-600ff0d` are the release's, whose
RTL predates these repairs. Open: the setup miss of
`full-2103f4c`, routing's tool row, and two rules of the floorplan
check on the CI placement (slice cells behind SRAMs, units outside their
regions), each in `signoff/pending`.


![Final layout of full-2103f4c, drawn from its final GDS by the script of make picture: pad ring and seal ring, the redrawn floorplan with the nine SRAMs of three slices, the grid and routing](doc/images/layout.png)

## Targets and results

Figures come from the runs named here. `runs/README.rst` has the run table
and a record of each run. Timing is sign-off's, on extracted parasitics with
5% derates, unless a row says otherwise. The release run `full-600ff0d` repeated
`full-6e48aad` at every stage to the last digit, so a row that names
`full-6e48aad` holds for the release.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner with 5% OCV | `full-2103f4c`: -0.072 ns at slow in func and bist (4 register endpoints, 0.146 ns in all, worst slice 1's pixel predictor), met at typical and fast (a 0 there is a lockup latch's borrowing), met in shift and capture; `full-5be9198` -0.065 ns (10 endpoints, six of them SRAM BIST data inputs behind slew misses); release: met in every mode and corner | `full-2103f4c`; `full-5be9198`; `full-6e48aad` |
| Flow against sign-off | flow's estimate within about 0.2 ns | the ECO's own extraction read clk_core -0.072 ns and sign-off -0.072 ns (slow) on the final layout of `full-2103f4c`; the ECO's port table on its final extraction read `panel_data[0]` at +0.013 ns setup and `panel_data[28]` at +0.060 ns hold, as sign-off did | `full-2103f4c` |
| Host and panel clocks | 100 MHz, 50 MHz, budgets at the pins | `full-2103f4c`: met; host inputs and credit output met, panel outputs setup +0.013 ns on `panel_data[0]` (slow) and hold +0.060 ns on `panel_data[28]` (fast); release: DDR outputs setup +0.177 ns (slow) and hold +0.093 ns (fast) | `full-2103f4c`; `full-6e48aad` |
| Hold, every mode and corner | no miss | met in `full-2103f4c`: func and bist +0.143 / +0.138 / +0.062 ns (slow / typical / fast), shift +0.062 ns and capture +0.062 ns at their worst corner; output hold +0.060 ns on `panel_data[28]` (fast) | `full-2103f4c` |
| Recovery and removal | no miss | met: recovery +1.607 ns (slow), removal +0.264 ns (fast) | `full-2103f4c` |
| Reset, test and status pins | 20 ns in every mode | met in every mode and corner, `status` through its multicycle path, which the status register's 4-cycle hold now backs (F46); each scan chain starts on a rising-edge core flop behind fourteen delay cells (F28) | `full-2103f4c` |
| Size | about 90,000 cells; sign-off bar 135,000 | 94,187 logic cells by sign-off's count, 4,187 over the planned size and within the bar; release 89,228 | `full-2103f4c`; `full-6e48aad` |
| Decode rate | 179.8 Mpixel/s at the panel pins | 179.86 Mpixel/s, with the host rewriting its whole set (0x00 to 0x6F) for every frame | testbench run `workload` in the sign-off of `full-2103f4c` |
| Full-height frame at the 427-clock line | no lane underflow | met on the RTL: 1,536 of 1,536 lines whole and correct, no underflow, with a 512-pixel engine line of 1,024 cycles (1,026 before) | `make full-height` on the RTL of 7eb6dde (b56e178 differs only in the frame start) |
| Core utilization | 52% at RTL freeze | 52.94% by the specification's count, within the check's 1 point (53.12% in `full-7eb6dde`, 52.85% in `full-3bb26c9`, release 51.78%); the CI placement of 25a9daf reads 52.94% too; core 2,390 um in a 3,230 um die | `full-2103f4c`; `full-7eb6dde`; `full-600ff0d` |
| Testbench, gate-level | every run passes on RTL and netlists | 17 of 17 bench items on RTL (12 runs, the put-off chain of `commit` among them), coverage 99.48% of lines and 99.53% of branches; gate level 24 of 24 on the synthesized and final netlists | `full-2103f4c`, `bench-frame-start` |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 20 of 20, the same four survivors as before the frame start repair, among them the `V_BACK` load enable of the panel timing copy, which no pin can show (`bench-pin-faults`) | `full-2103f4c` |
| Equivalence | final netlist equal to synthesis and RTL | pass; structure and crossings (14 of 14) pass | `full-2103f4c` |
| Scan | 8 chains balanced to one flop, shifted on the final netlist | all ones, zeros and alternating bits pass (54,336 bits) | `full-2103f4c` |
| Memory BIST on the final netlist | done and pass, fail with a stuck bit | BIST PASS (done after 5,155 cycles; the stuck copy fails as expected) | `full-2103f4c` |
| Four-state reset | no control output unknown after reset | pass on the final netlist | `full-2103f4c` |
| Static IR drop | 2% at 1.25 times the workload | 0.987% (VDD) and 0.938% (VSS) at 1.25 times (274.9 mW at the workload); sign-off 0.79% at the workload | `full-2103f4c` |
| Electromigration | straps and pad connections under the DC limit at 1.25 times | 0.947 of the limit, on the Metal1 VSS core grid; `full-9f0a74c` read 1.056 on a cell's Metal1 pin tab, where the IR analysis's current file leaves out pin links (`full-7eb6dde` record); release 0.813 | `full-2103f4c`; `full-6e48aad` |
| Decap | at least 6% of cell area, spread evenly | 7.36%, worst 150 um tile 0.57 of the mean | `full-2103f4c` |
| Spare cells | a group within 150 um of every logic cell | worst 132.2 um, 196 of 196 groups complete | `full-2103f4c` |
| Antennas, grid, placement, power | sign-off checks | no net over an antenna ratio; grid, placement and power pass | `full-2103f4c` |
| DRC, LVS | clean, no waiver | DRC clean (3 of 3, fill density included); LVS clean, 26 of 26 (the kit's extra decks left out, as at a release) | `full-2103f4c` |
| Floorplan redraw | the revised floorplan rules | drawn and built: every SRAM against a band or another SRAM with its pin edge to its own slice; the rate buffers and SRAM interface strips are held at their pin edges through timing-driven placement, two unowned spaces of the south-west quadrant are blocked while it runs, and Metal4 and Metal5 keep all their global-route tracks, which took the first build of the current RTL from 4,193 tracks of overflow to none and clk_core at global route to -1.25 ns (F14, `grt-e07484a`); on the CI placement of 6b70d6f the registers rule passes at all nine SRAMs (worst input register 127 um from its pin, widest A_DOUT net 41 um, F41, F42) and no slice stands behind lb_mem 0 or spr_mem 2 (F43), but on the CI placement of 25a9daf slice cells stand behind rb_mem 0, spr_mem 0 and lb_mem 1 and units outside their regions (`mbist` 0% inside), each listed in `signoff/pending` with its attempts; `full-6e48aad` read 0 overflow and clk_core -0.95 ns at global route, -0.05 ns after resizing and rebuffering there (F35, F38) | `full-6e48aad`, CI flow at 6b70d6f, `floorplan-rules`, `grt-e07484a` |
| Clocks and electrical | clock-pin slew 150 ps at typical, port registers within 1.2 ns, slew and capacitance limits | `full-2103f4c`: clocks 32 of 32, port skew 0.671 ns, clock-pin slew at most 57.0 ps; no pin over a slew, capacitance or fanout limit in any mode or corner (the check failed only on eight stale pending rows of `full-5be9198`, which had 16 SRAM input pins over their slew limit behind wire buffers of the ECO; the rows are removed) | `full-2103f4c`; `full-5be9198` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all written and read back in `make signoff` | `full-2103f4c` |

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
the current RTL and flow; and on `full-2103f4c`, the layout of both frame
start repairs, register and output hold in every mode and corner, output
setup, port-register skew, recovery and removal, slew, capacitance and
fanout, antennas, DRC with the fill density, LVS, equivalence, crossings,
gate-level simulation, scan shift, the four-state check, memory BIST, IR
drop, electromigration, decap, spare cells, utilization and the hand-off
views. Open on `full-2103f4c`: setup -0.072 ns (slow, 4 register
endpoints), routing's tool row, and the floorplan check's
pin-side and regions rules on the CI placement. Each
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
one invocation of it in a fresh clone of one commit. `FLOW_THREADS` sets
the threads of synthesis and of each OpenROAD stage (8 unless given). A build repeats exactly only at the same
count, and `full-5be9198` and `full-2103f4c` used 12. The run writes its figures to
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
| `make eco` | timing ECO on the routed database: extraction, later clocks for registers behind a late branch, slew, capacitance, setup and hold repair and a new route, then a second round on its own extraction (output delay chains chosen from each corner's timing, the drivers of slew and capacitance misses, and of pins within 10% of a limit, sized up or buffered until their loads meet, repairs), then sizing rounds on each new extraction until one shows no pin over a limit or within the margin (at most four), each routing only the changed nets again |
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
| Four-state reset | no control output unknown after reset | pass on the final netlist | `full-2103f4c` |
| Memory BIST | BIST started in mid-frame on a netlist shows done and pass, and fail on a copy with one SRAM BIST data bit stuck, in Icarus | `python3 scripts/bist_sim/bist_sim.py NETLIST --out DIR` |
| Full height | no lane underflow over a 1,536-line frame at the 427-clock panel line, in Verilator | `python3 tests/full_height/run.py --out DIR` |
| Pinout | pads of the final database in the floorplan's order, with their cells, drive and load | `openroad -python -exit scripts/pinout/pinout.py --odb ODB --out FILE` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all written and read back in `make signoff` | `full-2103f4c` |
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
