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

The design is not signed off. The RTL is frozen, and the first full pass
has taken it through scan stitching, clock trees, routing, fill and a
sealed GDS, with sign-off run on the result in every mode. Timing, the
deck checks and several layout checks still fail, and each miss stands in
`signoff/pending`.

![Final layout: pad ring and seal ring, the nine SRAMs of three slices, the grid and routing](doc/images/layout.png)

## Targets and results

Figures come from the runs named here. `runs/README.rst` has the run table
and a record of each run. Timing is sign-off's, on extracted parasitics with
5% derates, unless a row says otherwise.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner with 5% OCV | not met: -5.88 ns setup at sign-off (2,626 endpoints); -0.36 ns between registers after placement with ideal clocks, against the -0.42 ns target for placement | `full-1fe1d75`; `place-990f8a6` |
| Host and panel clocks | 100 MHz, 50 MHz, budgets at the pins | setup met in func; DDR outputs miss hold against `panel_clk` by 1.06 ns | `full-1fe1d75` |
| Hold, every mode and corner | no miss | not met: -1.06 ns at the panel outputs, -0.13 to -0.23 ns on shift paths | `full-1fe1d75` |
| Status pins | 50% of the shift period | not met against the locked 50% of each mode's clock: -4.50 ns | `full-1fe1d75` |
| Size | about 32,000 cells; sign-off bar 96,000 | 89,114 cells without buffers and ties; size check passes | `full-1fe1d75`, 1fe1d75 |
| Slice count | 3 to 4, nearest 32,000 cells | 3 (4 slices: 139,995 cells) | `place-4s`, `place-3s` |
| Decode rate | 180 Mpixel/s at 3 slices (the locked goal of 240 is the 4-slice rate) | 179.86 Mpixel/s | testbench run `workload`, 1fe1d75 |
| Core utilization | 52% at RTL freeze | 51.8%, core 2,390 um in a 3,230 um die | `full-1fe1d75` |
| Testbench, gate-level | every run passes on RTL and netlists | 10 of 10 runs on RTL, all 20 gate-level items; coverage passes | `full-1fe1d75` |
| Equivalence | final netlist equal to synthesis and RTL | pass (equiv and rtl) | `full-1fe1d75` |
| Mutants | 26 of 30 and 14 of 20 caught | 25 of 30 (open); 20 of 20 in control logic | `full-1fe1d75` |
| Scan | 8 chains balanced to one flop, shifted on the final netlist | 2,229 to 2,230 flops a chain, 24 lockups; all ones, zeros and alternating bits pass (53,904 bits) | `full-1fe1d75` |
| Four-state reset | no control output unknown after reset | pass on RTL and final netlist | `full-1fe1d75` |
| Static IR drop | 2% at 1.25 times the workload (1.6% at the workload) | 0.66% at 264.9 mW, 0.82% restated at 1.25 times | `full-1fe1d75` |
| Electromigration | straps and pad connections under the DC limit at 1.25 times | not met: 1.118 of the limit at a VSS pad pin on Metal3 | `full-1fe1d75` |
| Decap | at least 6% of cell area, spread evenly | 7.4%; spread not met in this run (fixed in the flow since) | `full-1fe1d75` |
| Spare cells | a group within 150 um of every logic cell | 196 groups, worst 122.6 um | `full-1fe1d75` |
| Antennas, grid, placement, power | sign-off checks | pass | `full-1fe1d75` |
| Routing | Metal1 to Metal5, no router markers | 0 markers; the top-layer check counts the ports on their bond pads (listed as a tool item) | `full-1fe1d75` |
| Crossings | every crossing listed and proved | one fault: a scan lockup on a reset synchronizer's first stage (fixed in the stitching since) | `full-1fe1d75` |
| DRC, LVS | clean, no waiver | not met: LVS fails only at the SRAM edges, where the grid's Metal1 rails touched each macro's inner Metal1 (3 of 26 items); DRC: 214,976 markers in the decks that finished, 213,241 of them Metal1 inside the SRAMs from the same rails (the rows are cut around the SRAMs since), 976 short metal exits from the bond pad openings (a recommended rule) and 357 fill spacing and density; one deck still running at landing | `full-1fe1d75` |
| Midline channels | no overflow | 0 | `full-1fe1d75` |

Closed: the specification, interface, model, RTL and testbench; RTL freeze
(the frozen RTL's one later change, to the credit sender, came from the
four-state check and is recorded in `runs/`); the floorplan, grid, pads and
SRAMs; scan stitching, clock trees, routing, fill, seal ring and GDS;
equivalence, gate-level simulation, IR, antennas and spare cells. Open:
core-clock setup and hold, the DDR output hold, the status-pin budget,
electromigration at the pad pins, slew and capacitance on tie nets and SRAM
outputs, port skew in shift, the mutant bar, and the deck results above.
A second routed build with the corrected flow (`route-192b9ba`, sign-off
layout only) passes placement, antenna, grid, macros, power and IR with the
rows cut around the SRAMs, and its timing and decks are not run yet.
Capture-mode timing is not checked, since no mode times it. Each sign-off
miss stands in `signoff/pending` with its figure.

## Using the repository

The test command is `make test`. It runs the unit benches (`tests/unit`,
`tests/render`, `tests/engine`), the chip testbench through sign-off
(lock, design, bench, coverage and mutants), and the CI flow: synthesis,
floorplan, scan replacement, grid, placement, spare cells and scan chains,
then the floorplan and scan check and early sign-off on that database.
`.ci/run` installs what it needs and calls `make test`.

`make signoff` rebuilds every stage from a clean checkout to the sealed
GDS, runs the sign-off command in full, and then the project's own checks
on the final netlist and database. It takes about two hours to the GDS and
as long again for sign-off, so it runs outside CI.

| Target | What it builds |
|---|---|
| `make synth` | ORFS synthesis of the flat chip |
| `make floorplan`, `make place` | floorplan with pads, SRAMs and grid, scan replacement, placement |
| `make grt` | global route of the placement, with the midline channel overflow |
| `make dft` | spare groups and the eight scan chains with lockup latches |
| `make cts` | clock trees, setup and hold repair |
| `make route` | SRAM diodes, decap, global and detailed route, antenna repair |
| `make final`, `make gds` | fill cells, final database and netlist, GDS with seal ring and density fill |
| `make signoff` | all of the above, the sign-off command and the project's own checks |
| `make ci-flow` | the CI flow through scan stitching, with the checks above |
| `make picture` | `doc/images/layout.png` from the final GDS |

The project's own checks, each shown failing once on a bad input:

| Check | What it holds | Command |
|---|---|---|
| Floorplan and scan | pads, SRAM places and orientations, halos, utilization, grid, routing layers, and every chain traced from `host_data[k]` to `panel_data[k]` | `ODB=... openroad -exit scripts/check_floorplan.tcl` |
| Scan shift | all ones, all zeros and alternating bits through every chain of a netlist, in Icarus | `python3 scripts/scan_shift/scan_shift.py NETLIST --out DIR` |
| Four-state reset | no control output unknown from 1 us after reset to 20 us, in Icarus | `python3 scripts/xcheck/xcheck.py --netlist NETLIST --out DIR` |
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
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | ORFS settings and the own stages, GDS and picture scripts |
| `scripts/` | floorplan and scan check, scan shift and four-state simulations, checklist figures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, decoder, design review |
| `runs/` | run table and run records |

No VESA conformance stream was run, because none is available here: the
decoder is checked against the project's own model and encoder.
