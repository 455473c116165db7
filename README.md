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

The design is not signed off. The RTL is frozen, and `make signoff` has
taken it from a clean checkout through scan stitching, clock trees,
routing, a timing ECO on the routed database, fill and a sealed GDS, with
sign-off run on the result in every mode. Setup, the output budgets,
recovery, clock slew and port skew, slew and capacitance, electromigration
and decap spread still miss, and each miss stands in `signoff/pending`.

![Final layout: pad ring and seal ring, the nine SRAMs of three slices, the grid and routing](doc/images/layout.png)

## Targets and results

Figures come from the runs named here. `runs/README.rst` has the run table
and a record of each run. Timing is sign-off's, on extracted parasitics with
5% derates, unless a row says otherwise.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner with 5% OCV | not met: -3.33 ns setup at sign-off after the timing ECO (2,957 endpoints), -5.17 ns without it; -0.27 ns at the typical corner | `full-05c033f`; `full-d848d6e` |
| Host and panel clocks | 100 MHz, 50 MHz, budgets at the pins | setup met in func; DDR outputs miss hold against `panel_clk` by 1.03 ns | `full-05c033f` |
| Hold, every mode and corner | no miss | met between registers in every mode and corner after the ECO (-0.32 ns without it); the DDR panel outputs miss by 1.03 ns | `full-05c033f` |
| Recovery | no miss | not met: -1.40 ns into the rate buffers' address registers after the ECO (-0.23 ns without it) | `full-05c033f` |
| Status pins | 50% of the shift period | not met against the locked 50% of each mode's clock: -4.62 ns | `full-05c033f` |
| Size | about 32,000 cells; sign-off bar 96,000 | 89,114 cells without buffers and ties; size check passes | `full-05c033f`, 1fe1d75 |
| Slice count | 3 to 4, nearest 32,000 cells | 3 (4 slices: 139,995 cells) | `place-4s`, `place-3s` |
| Decode rate | 180 Mpixel/s at 3 slices (the locked goal of 240 is the 4-slice rate) | 179.86 Mpixel/s | testbench run `workload`, 1fe1d75 |
| Core utilization | 52% at RTL freeze | 51.76%, core 2,390 um in a 3,230 um die | `full-05c033f` |
| Testbench, gate-level | every run passes on RTL and netlists | 10 of 10 runs on RTL, all 20 gate-level items; coverage 99.2% of lines and 99.3% of branches | `full-05c033f` |
| Equivalence | final netlist equal to synthesis and RTL | pass (equiv and rtl) | `full-05c033f` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30; 20 of 20 in control logic | `full-05c033f` |
| Scan | 8 chains balanced to one flop, shifted on the final netlist | 2,229 to 2,230 flops a chain, 24 lockups; all ones, zeros and alternating bits pass (53,904 bits) | `full-05c033f` |
| Four-state reset | no control output unknown after reset | pass on RTL and final netlist | `full-05c033f` |
| Static IR drop | 2% at 1.25 times the workload (1.6% at the workload) | 0.68% at 266.0 mW, 0.85% restated at 1.25 times | `full-05c033f` |
| Electromigration | straps and pad connections under the DC limit at 1.25 times | not met: 1.117 of the limit at a VSS pad pin on Metal3, 1.051 on the TopMetal2 ring straps | `full-05c033f` |
| Decap | at least 6% of cell area, spread evenly | 7.35%; spread not met: worst 150 um tile 0.09 of the mean | `full-05c033f` |
| Spare cells | a group within 150 um of every logic cell | 196 groups, worst 129.9 um | `full-05c033f` |
| Antennas, grid, placement, power | sign-off checks | pass | `full-05c033f` |
| Routing | Metal1 to Metal5, no router markers | 0 markers; the top-layer check counts the ports on their bond pads (listed as a tool item) | `full-05c033f` |
| Crossings | every crossing listed and proved | pass | `full-05c033f` |
| DRC, LVS | clean, no waiver | pass: no DRC marker (the kit's extra decks left out, as at a release; 1,376 bond-pad exit markers inside the kit's pad cells noted and not counted), LVS 26 of 26 | `full-05c033f` |
| Midline channels | no overflow | 0 | `full-d848d6e` |

Closed: the specification, interface, model, RTL and testbench; RTL freeze
(the frozen RTL's one later change, to the credit sender, came from the
four-state check and is recorded in `runs/`); the floorplan, grid, pads and
SRAMs; scan stitching, clock trees, routing, the timing ECO, fill, seal ring
and GDS; equivalence, gate-level simulation, mutants, crossings, register
hold, IR, antennas and spare cells. Open: core-clock setup, recovery after
the ECO, the DDR output hold, the status-pin and shift output budgets, slew
and capacitance (SRAM data outputs above all), clock slew and port skew in
shift, electromigration at the pad pins and decap spread. Capture-mode
timing is not checked, since no mode times it. Each sign-off miss stands
in `signoff/pending` with its figure.

## Using the repository

The test command is `make test`. It runs the unit benches (`tests/unit`,
`tests/render`, `tests/engine`), the chip testbench through sign-off
(lock, design, bench, coverage and mutants), and the CI flow: synthesis,
floorplan, scan replacement, grid, placement, spare cells and scan chains,
then the floorplan and scan check and early sign-off on that database.
`.ci/run` installs what it needs and calls `make test`.

`make signoff` rebuilds every stage from a clean checkout to the sealed
GDS, runs the sign-off command in full with the scan shift and four-state
simulations beside it, and then the checklist figures. The run writes its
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
| `make grt` | global route of the placement, with the midline channel overflow |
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
| Floorplan and scan | pads, SRAM places and orientations, halos, utilization, grid, routing layers, and every chain traced from `host_data[k]` to `panel_data[k]` | `ODB=... openroad -exit scripts/check_floorplan.tcl` |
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
