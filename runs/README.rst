Runs
====

Each run takes the RTL of one commit through ORFS synthesis and the own
stages in ``flow/``. You rebuild a run with ``make grt`` (or ``make ci-flow``
for a CI run) at its commit. Timing is OpenROAD's at the slow corner with 5%
derates and ideal clocks, since no clock tree is built yet. WNS is the worst
clk_core setup slack, TNS the total over all path groups, and hold WNS the
worst hold slack at the fast corner. Cells are counted as sign-off's size
check counts them, without buffers (the signal pads among them) and ties,
and the area is the standard-cell area after the ABC buffers are removed.
Runs before ``route-trial`` did not reach detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - SLICES
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Core / die
     - Area
   * - ``place-4s``
     - before 5d519c6
     - 4
     - placement
     - 139,995
     - -2.21 ns
     - -332 ns
     - +0.10 ns
     - 0
     - not run
     - 2,650 / 3,490 um
     - not kept
   * - ``place-3s``, CI
     - 8a741c0
     - 3
     - placement without setup repair
     - 114,589
     - -4.28 ns
     - -1,412 ns
     - +0.11 ns
     - 
     - not run
     - 2,380 / 3,220 um
     - 1.701 mm2
   * - ``place-3s``
     - 8a741c0
     - 3
     - global route
     - 114,589
     - -2.92 ns placed, -3.13 ns routed
     - -150.8 ns placed
     - +0.11 ns
     - 0
     - not run
     - 2,380 / 3,220 um
     - 1.701 mm2
   * - ``synth-area``
     - ed7daaf
     - 3
     - global route
     - 114,520
     - -2.31 ns placed, -2.77 ns routed
     - -240 ns placed, -877 ns routed
     - +0.11 ns
     - 0
     - not run
     - 2,380 / 3,220 um
     - 1.705 mm2
   * - ``synth-speed``
     - ed7daaf
     - 3
     - global route
     - 92,724
     - -1.06 ns placed, -2.38 ns routed
     - -112 ns placed, -1,062 ns routed
     - +0.11 ns
     - 0
     - not run
     - 2,400 / 3,240 um
     - 1.735 mm2
   * - ``ci-789bdd0``
     - 789bdd0
     - 3
     - placement without setup repair
     - 86,651
     - -1.24 ns
     - -132 ns
     - +0.13 ns
     - 
     - not run
     - 2,380 / 3,220 um
     - 1.682 mm2
   * - ``grt-789bdd0``
     - 789bdd0
     - 3
     - global route
     - 86,651
     - -1.06 ns placed, -2.20 ns routed
     - -109 ns placed, -879 ns routed
     - +0.13 ns
     - 0
     - not run
     - 2,380 / 3,220 um
     - 1.682 mm2

   * - ``trial-d2216c5``
     - d2216c5
     - 3
     - global route
     - 86,503
     - -0.82 ns placed, -2.89 ns routed
     - -113 ns placed, -3,077 ns routed
     - +0.12 ns
     - 0
     - not run
     - 2,380 / 3,220 um
     - 1.70 mm2
   * - ``place-990f8a6``
     - 990f8a6
     - 3
     - global route
     - 88,744
     - -0.36 ns placed, -2.03 ns routed
     - -109 ns placed, -1,316 ns routed
     - +0.11 ns
     - 0
     - not run
     - 2,390 / 3,230 um
     - 1.70 mm2
   * - ``route-trial``
     - 990f8a6
     - GDS, sign-off timing and layout
     - 
     - 88,744
     - -6.17 ns (sign-off, func, slow)
     - -4,923 ns (setup, func, slow)
     - -1.12 ns (output), -2.37 ns (shift)
     - 0
     - 0 router markers, deck not finished
     - 2,390 / 3,230 um
     - 2.40 mm2 placed
   * - ``full-1fe1d75``
     - 1fe1d75
     - 3
     - GDS, full sign-off
     - 89,114
     - -5.88 ns (sign-off, func, slow)
     - -3,882 ns (setup, func, slow)
     - -1.06 ns (output), -0.23 ns (registers)
     - 0
     - 0 router markers, 214,976 deck markers (partial)
     - 2,390 / 3,230 um
     - 2.39 mm2 placed
   * - ``route-192b9ba``
     - 1fe1d75
     - 3
     - GDS, sign-off layout
     - 89,114
     - -1.70 ns (OpenROAD, registers, final)
     - not run
     - not run
     - 0
     - 0 router markers, decks not run
     - 2,390 / 3,230 um
     - 2.44 mm2 placed
   * - ``full-d848d6e``
     - 1fe1d75
     - 3
     - GDS, full sign-off (``make signoff``)
     - 89,114
     - -5.17 ns (sign-off, func, slow)
     - -4,542 ns (setup, func, slow)
     - -1.03 ns (output), -0.32 ns (registers)
     - 0
     - 0 router markers, 52 deck markers in 6 rules
     - 2,390 / 3,230 um
     - 2.44 mm2 placed
   * - ``full-05c033f``
     - 1fe1d75
     - 3
     - GDS after the timing ECO, full sign-off (``make signoff``)
     - 89,114
     - -3.33 ns (sign-off, func, slow, registers); -4.62 ns at the status pins
     - -3,514 ns (setup, func, slow)
     - -1.03 ns (output), registers met
     - 0
     - 0 router markers, DRC and LVS pass
     - 2,390 / 3,230 um
     - 2.46 mm2 placed
   * - ``floorplan-570b302``
     - 1fe1d75 (netlist of ``full-05c033f``)
     - 3
     - placement (redrawn floorplan, first trial); global route stopped
     - 89,114
     - -4.14 ns placed
     - -5,500 ns placed
     - 
     - not finished
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``floorplan-2``
     - 1fe1d75 (netlist of ``full-05c033f``)
     - 3
     - global route (redrawn floorplan, second trial)
     - 89,114
     - -0.24 ns placed, -2.48 ns routed (fitted wire model)
     - -105 ns placed, -492 ns routed
     - 
     - 0
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``full-c15ae77``
     - de70e15
     - 3
     - clock trees; global route failed (``make signoff``)
     - 89,187
     - -0.39 ns placed, -0.52 ns after the trees (fitted wire model)
     - -102 ns placed, -72 ns after the trees
     - met after repair in func and capture (flow's estimate)
     - 9,198
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``floorplan-3a``
     - de70e15 (netlist of ``full-c15ae77``)
     - 3
     - clock trees; global route stopped (placement at a density of 0.82)
     - 89,187
     - +0.14 ns placed, -5.35 ns after the trees (fitted wire model)
     - -99 ns placed, -329 ns after the trees
     - met after repair in func and capture (flow's estimate)
     - stopped
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``full-7bb1df1``
     - de70e15 (netlist of ``full-c15ae77``); ECO and sign-off at d546697
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: 5,603 net names shared with instances stopped the netlist checks, F15); sign-off's timing from a copy with the nets renamed
     - 89,195 (sign-off's count)
     - -0.07 ns placed, -0.47 ns after the trees, -7.90 ns at global route, -8.32 ns routed without the ECO, -3.12 ns after the ECO (flow); sign-off -3.63 ns slow, -0.45 ns typical
     - -99 ns placed, -56 ns after the trees, -1,936 ns at global route, -1,772 ns routed, -704 ns after the ECO (flow)
     - -0.26 ns slow, -0.51 ns fast between registers in func; capture -3.65 ns
     - 43
     - 3 routing shorts, 1 LVS short, M2 fill in 5 windows, 259 nets over the antenna ratio
     - 2,390 / 3,230 um
     - 2.58 mm2 placed
   * - ``floorplan-4``
     - de70e15 (netlist of ``full-c15ae77``)
     - 3
     - route-prep global route (stopped at 255 tracks of overflow)
     - 89,187
     - -0.81 ns placed, -1.02 ns after the trees, -4.95 ns at global route (flow)
     - -112 ns placed, -114 ns after the trees, -2,545 ns at global route
     - met after repair in func and capture (flow's estimate)
     - 255
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``floorplan-5``
     - de70e15 (netlist of ``full-c15ae77``)
     - 3
     - placement
     - 89,187
     - -6.29 ns placed (flow)
     - -403 ns placed
     - not run
     - not run
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``floorplan-6``
     - de70e15 (netlist of ``full-c15ae77``)
     - 3
     - placement (every region kept, no timing-driven rounds)
     - 89,187
     - -4.67 ns placed (flow)
     - -6,819 ns placed
     - not run
     - not run
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``full-d546697``
     - de70e15 (netlist of ``full-c15ae77``); trees and route at d546697, ECO and sign-off at 1776407
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: antenna, drc, slack; open routing, clocks, electrical)
     - 89,195 (sign-off's count)
     - -0.47 ns after the trees, -11.51 ns at global route, -8.85 ns routed, -4.73 ns after the ECO (flow); sign-off -4.73 ns slow, -2.19 ns typical
     - -56 ns after the trees, -2,026 ns routed, -628 ns after the ECO (flow); sign-off -580 ns (slow, func setup)
     - -0.74 ns slow, -0.30 ns fast in func; removal -3.17 ns; capture -3.89 ns
     - 31
     - 0 routing violations, LVS clean, M2 fill in 4 windows, 6 nets over the antenna ratio
     - 2,390 / 3,230 um
     - 2.59 mm2 placed
   * - ``full-e07484a``
     - e07484a (registered scan enable)
     - 3
     - route preparation (stopped at 4,193 tracks of global-route overflow; 14,566 with the spine-strip trial)
     - not counted
     - -0.180 ns after the trees (flow)
     - -57 ns after the trees
     - met after repair in func and capture (flow's estimate)
     - 4,193
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``place-held``
     - e07484a (netlist of ``full-e07484a``)
     - 3
     - global route (rate buffers held)
     - not counted
     - -0.26 ns after the trees, -6.82 ns at global route (flow)
     - -1,008 ns at global route
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``full-c47c7b5``
     - e07484a (netlist of ``full-e07484a``); placement to the final stage at 1704d51, GDS and sign-off at c47c7b5
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: crossings, routing, lvs, slack, a stale antenna row; open clocks, electrical)
     - 89,758 (sign-off's count)
     - -0.53 ns after the trees, -1.25 ns at global route, -1.56 ns routed, -2.28 ns after the ECO (flow); sign-off -2.28 ns slow, -0.16 ns typical, met fast
     - -61 ns after the trees, -148 ns at global route, -264 ns after the ECO (flow); sign-off -216 ns (slow, func setup)
     - -0.17 / -0.20 ns slow / fast in func (host inputs); outputs -0.81 ns; capture -0.05 ns
     - 0
     - DRC clean, 1 short (LVS), no antenna
     - 2,390 / 3,230 um
     - 2.55 mm2 placed
   * - ``full-8742eb2``
     - e07484a (netlist of ``full-e07484a``); grid to the final stage, GDS and sign-off at 8742eb2
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: slack, from two stale pending rows and the unlisted output setup; open routing's tool row, clocks, electrical)
     - 89,758 (sign-off's count)
     - -0.47 ns after the trees, -1.10 ns at global route, -1.16 ns routed, -1.33 ns after the ECO (flow); sign-off -1.33 ns slow, +0.11 ns typical, met fast; outputs -1.17 ns slow
     - -62 ns after the trees, -136 ns at global route, -141 ns after the ECO (flow); sign-off -24.7 ns (slow, func setup)
     - met in every mode and corner (func +0.15 / +0.09 ns slow / fast, capture +0.05 ns fast); outputs met
     - 0
     - DRC and LVS clean, no antenna
     - 2,390 / 3,230 um
     - 2.53 mm2 placed
   * - ``full-74014a3``
     - 74014a3, built by make in one fresh clone (synthesis to placement at b225582, scan to routing at 5e73cc8, the rest at 74014a3)
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: crossings, from F27's bound, listed since; antenna, one net; slack, core setup and a stale output row; open routing's tool row, clocks, electrical)
     - 89,758 (sign-off's count)
     - -0.38 ns after the trees, -1.21 ns at global route, -1.14 ns routed, -0.74 ns after the ECO's first round and -1.03 ns after its second (flow); sign-off -1.08 ns slow, met at typical and fast; outputs +0.30 ns slow
     - -58 ns after the trees, -136 ns at global route, -109 ns after the ECO (flow); sign-off -15.6 ns (slow, func setup)
     - met in every mode and corner (func +0.15 / +0.045 ns slow / fast, capture +0.035 ns fast); outputs +0.085 ns fast
     - 0
     - DRC and LVS clean; 1 antenna net
     - 2,390 / 3,230 um
     - 2.54 mm2 placed
   * - ``trial-unit``
     - 275c19a with the colour history as a synthesis unit
     - 3
     - clock tree (8 threads to placement, 4 after)
     - 89,373 instances at the floorplan
     - -0.010 ns placed, -0.465 ns after the trees (flow)
     - -124 ns placed, -74.9 ns after the trees (flow)
     - not run
     - 
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``trial-hold-margin``
     - as ``trial-unit``, tree stage with hold repair 0.5 ns above setup
     - 3
     - clock tree (4 threads)
     - as ``trial-unit``
     - -0.465 ns after the trees (flow)
     - -73.9 ns after the trees (flow)
     - -0.093 ns left at the tree stage (host inputs)
     - 
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``trial-gates``
     - ``trial-unit``'s netlist; clock gates clocked 1.1 ns early in placement, leaf clock buffers moved to their loads
     - 3
     - global route (4 threads, 7 for global route)
     - as ``trial-unit``
     - +0.026 ns placed, -0.220 ns after the trees, -0.879 ns at global route, -0.568 ns after resizing there (flow)
     - -99 ns placed, -56 ns after the trees, -188.5 ns at global route, -53.7 ns after resizing (flow)
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``trial-split-feed``
     - e485833's tree stage with repeaters on the split buffers' wires, on ``trial-gates``' scan database
     - 3
     - global route (7 threads)
     - as ``trial-unit``
     - -0.236 ns after the trees, -0.996 ns at global route, -0.638 ns after resizing there (flow)
     - -57 ns after the trees, -212 ns at global route, -58.6 ns after resizing (flow)
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``full-e485833``
     - e485833, one ``make signoff`` from a clean checkout
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: antenna, from a pending row that no longer fails; open routing's tool row, slack, clocks, electrical)
     - 89,228 (sign-off's count)
     - -0.220 ns after the trees, -0.879 ns at global route and -0.561 ns after resizing there, -0.902 ns routed, -0.842 ns after the ECO's first round and -1.070 ns after its third (flow); sign-off -1.070 ns slow, met at typical and fast; outputs +0.028 ns slow
     - -56 ns after the trees, -189 ns at global route and -54 ns after resizing, -120 ns after the ECO (flow); sign-off -16.9 ns (slow, func setup)
     - met in every mode and corner (func +0.203 / +0.080 ns slow / fast, capture +0.032 ns fast); outputs +0.080 ns fast
     - 0
     - DRC and LVS clean, no antenna
     - 2,390 / 3,230 um
     - 2.53 mm2 placed
   * - ``trial-split-copy``
     - e485833's tree stage with copies of each split net's driver in place of split buffers, on ``full-e485833``'s scan database
     - 3
     - global route (8 threads)
     - as ``trial-unit``
     - -0.344 ns after the trees, -1.075 ns at global route, -0.569 ns after resizing there (flow)
     - -50.6 ns after the trees, -196.1 ns at global route, -50.7 ns after resizing (flow)
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``trial-inverters``
     - e485833's tree stage with the clock inverter copies moved to their registers and sized up, on the same database
     - 3
     - clock tree (8 threads)
     - as ``trial-unit``
     - -0.222 ns after the trees (flow)
     - -56.2 ns after the trees (flow)
     - not run
     - not run
     - not run
     - 2,390 / 3,230 um
     - kept
   * - ``trial-grt-buffer``
     - rebuffering in the resizing on the global routes, on the tree database of ``trial-inverters`` before the size-up
     - 3
     - global route (8 threads)
     - as ``trial-unit``
     - -0.879 ns at global route, -0.356 ns after resizing there (flow)
     - -189.5 ns at global route, -47.7 ns after resizing (flow)
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - kept
   * - ``trial-cts-buffer``
     - ``trial-grt-buffer`` with rebuffering in the tree stage's setup repair too
     - 3
     - global route (8 threads)
     - as ``trial-unit``
     - -0.641 ns after the trees, -0.997 ns at global route, -0.402 ns after resizing there (flow)
     - -52.4 ns after the trees, -199.8 ns at global route, -54.6 ns after resizing (flow)
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``trial-late-3``
     - commit 6e48aad's tree stage and route preparation (late clocks in three rounds, inverters, rebuffering on the global routes)
     - 3
     - global route (8 threads)
     - as ``trial-unit``
     - -0.221 ns after the trees, -0.954 ns at global route, -0.047 ns after resizing there (flow)
     - -55.7 ns after the trees, -189.2 ns at global route, -45.3 ns after resizing (flow)
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - kept
   * - ``eco-buffer``
     - e485833's ECO with rebuffering in its setup repairs and buffers after drivers that have no stronger size, on ``full-e485833``'s routed database
     - 3
     - ECO (8 threads)
     - as ``trial-unit``
     - -1.034 ns after the third round (flow)
     - -119.7 ns after the third round (flow)
     - not run
     - not run
     - not run
     - 2,390 / 3,230 um
     - buffers after drivers kept
   * - ``full-6e48aad``
     - 6e48aad, one ``make signoff`` from a clean checkout
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: slack, clocks and electrical, from pending rows that no longer fail; open routing's tool row)
     - 89,228 (sign-off's count)
     - -0.221 ns after the trees, -0.954 ns at global route and -0.047 ns after resizing and rebuffering there, -0.293 ns routed, -0.336 ns after the ECO's first round and 0.000 ns (+0.002 ns between flops) after its third (flow); sign-off met at every corner; outputs +0.177 ns slow
     - -56 ns after the trees, -189 ns at global route and -45 ns after resizing, -115 ns after the ECO, all outputs against the flow's own generated-clock latency (flow); sign-off 0
     - met in every mode and corner (func +0.225 / +0.091 ns slow / fast, capture +0.063 ns fast); outputs +0.093 ns fast
     - 0
     - DRC and LVS clean, no antenna
     - 2,390 / 3,230 um
     - 2.54 mm2 placed
   * - ``trial-snap``
     - 600ff0d's placement with the SRAM input registers moved to their pins' columns and the backs of lb_mem 0 and spr_mem 2 blocked, on ``full-6e48aad``'s grid
     - 3
     - global route (4 threads)
     - as ``full-6e48aad``
     - -0.327 ns placed, -0.986 ns after the trees, -0.113 ns after resizing at global route (flow)
     - -120.4 ns placed, -55.4 ns after the trees, -40.4 ns after resizing (flow)
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``trial-backs``
     - ``trial-snap`` with all nine SRAM backs blocked, the cells there held
     - 3
     - tree stage, stopped (DPL-0036 in lane 1)
     - as ``full-6e48aad``
     - -0.040 ns placed (flow)
     - -103.9 ns placed (flow)
     - not run
     - not run
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``trial-four``
     - the backs of rb_mem 0, lb_mem 0, spr_mem 0 and spr_mem 2 blocked, the cells there held, output buffers fixed
     - 3
     - placement, stopped (GPL-0305 at 0.103 overflow)
     - as ``full-6e48aad``
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``trial-buffers``
     - ``trial-snap`` with registers moved at 100 um and each SRAM output buffer fixed beyond its halo
     - 3
     - global route (4 threads)
     - as ``full-6e48aad``
     - -0.136 ns placed, -0.131 ns after the trees, -0.336 ns after resizing at global route (flow)
     - -100.0 ns placed, -53.9 ns after the trees, -43.3 ns after resizing (flow)
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - kept
   * - ``full-600ff0d``
     - 600ff0d (RTL and flow of 6e48aad), one ``make signoff`` from a clean checkout
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF OPEN: routing's tool row only)
     - 89,228 (sign-off's count)
     - as ``full-6e48aad`` at every stage; sign-off met at every corner
     - as ``full-6e48aad``
     - as ``full-6e48aad``
     - 0
     - DRC and LVS clean, no antenna
     - 2,390 / 3,230 um
     - 2.54 mm2 placed
   * - ``full-b54fa7d``
     - b54fa7d (engine four-cycle window, SRAM interface placement), one ``make signoff`` from a clean checkout
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: slack; open routing's tool row)
     - 94,274 (sign-off's count)
     - +0.256 ns placed, -0.685 ns after the trees, -0.794 ns after resizing at global route, -0.925 ns routed, -0.113 ns after the ECO (flow); sign-off -0.113 ns (slow func and bist), met at typical and fast
     - -117 ns placed, -61 ns after the trees and at global route, sign-off 0.187 ns over 6 endpoints
     - -0.045 ns (capture, fast); func +0.037 ns fast
     - 0
     - DRC and LVS clean, no antenna
     - 2,390 / 3,230 um
     - 2.62 mm2 placed
   * - ``trial-capture-func``
     - 3bb26c9's tree stage and route preparation on ``full-b54fa7d``'s ``dft.odb``
     - 3
     - route preparation
     - 94,274
     - -0.881 ns after the trees, -0.283 ns after resizing at global route (flow)
     - -56 ns at global route (flow)
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - kept
   * - ``trial-capture-held``
     - as ``trial-capture-func``, with 22,196 nets of low func slack held in the first pass
     - 3
     - route preparation
     - 94,274
     - -1.590 ns after the trees, -0.283 ns after resizing at global route (flow)
     - -54 ns at global route (flow)
     - not run
     - 0
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``full-3bb26c9``
     - 3bb26c9 (capture hold repair in two passes), one ``make signoff`` from a clean checkout
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: slack; open routing's tool row)
     - 94,274 (sign-off's count)
     - +0.256 ns placed, -0.881 ns after the trees, -0.283 ns after resizing at global route, -0.507 ns routed, -0.084 ns after the ECO (flow); sign-off -0.084 ns (slow func and bist, 17 endpoints) and -0.054 ns at ``panel_data[1]``, met at typical and fast
     - -117 ns placed, -65 ns after the trees, -56 ns at global route, sign-off 0.505 ns over 17 endpoints
     - -0.0055 ns (capture, fast); func +0.070 ns fast
     - 0
     - DRC and LVS clean, no antenna
     - 2,390 / 3,230 um
     - 2.62 mm2 placed
   * - ``eco-held-delay``
     - 3bb26c9's ECO with every delay cell held against resizing, on ``full-3bb26c9``'s ``route.odb``
     - 3
     - ECO
     - 94,274
     - -0.117 ns after the ECO (flow)
     - not read
     - capture +0.01 ns (fast, ECO's extraction)
     - 0
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``full-1444977``
     - 1444977 (the six pin-fault repairs), one ``make signoff`` from a clean checkout
     - 3
     - test stage (stopped: the link error synchronizer's stages 1 mm apart)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``full-9f0a74c``
     - 9f0a74c (synchronizer pairs kept together), one ``make signoff`` from a clean checkout, taken again from the ECO at 8a69f58 (ECO legalisation reach)
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: slack, clocks; open routing's tool row)
     - 94,656 (sign-off's count)
     - -0.761 ns placed, -0.064 ns after the trees, -0.424 ns after resizing at global route, -0.529 ns routed, -0.044 ns after the ECO (flow); sign-off -0.044 ns (slow func and bist, 5 endpoints) and -0.598 ns at ``panel_data[9]``, met at typical and fast
     - -223 ns placed, -53 ns after the trees, -51 ns at global route, sign-off 0.056 ns over 5 endpoints
     - +0.051 ns (capture, slow); func +0.073 ns fast
     - 0
     - DRC and LVS clean, no antenna
     - 2,390 / 3,230 um
     - 2.64 mm2 placed
   * - ``full-de62c23``
     - de62c23 (first form of the frame start repair), one ``make signoff`` from a clean checkout
     - 3
     - clock-tree stage (stopped by hand when the frame start rule was revised in 7eb6dde)
     - not read
     - -0.504 ns placed (flow)
     - -177 ns placed
     - not run
     - not run
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``trial-reserve-d23726e``
     - 7eb6dde with the flow of d23726e (host test line buffers, output chain boxes), synthesis through the tree stage
     - 3
     - clock-tree stage
     - not read
     - -0.529 ns placed, -0.224 ns after the trees (flow)
     - -144 ns placed
     - +0.030 ns after the trees (flow)
     - not run
     - not run
     - 2,390 / 3,230 um
     - not kept
   * - ``full-7eb6dde``
     - 7eb6dde (frame start repair), one ``make signoff`` from a clean checkout, testbench of d5009ad for the sign-off step
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: slack, antenna, clocks on a stale pending row; open routing's tool row)
     - 95,009 (sign-off's count)
     - -0.403 ns placed, -0.125 ns after the trees, -0.024 ns after resizing at global route, -0.390 ns routed, -0.293 ns after the ECO (flow); sign-off -0.293 ns (slow func and bist, 32 endpoints), -0.172 ns at ``panel_data[27]``, met at typical and fast
     - -110 ns placed, sign-off 3.668 ns over 32 endpoints
     - +0.026 ns (capture, slow); func +0.061 ns fast; ``panel_data[9]`` -0.041 ns fast
     - 0
     - DRC and LVS clean, 1 antenna net
     - 2,390 / 3,230 um
     - not read
   * - ``full-5be9198``
     - 5be9198 (put-off repair e2761e9, flow of b736abe), one ``make FLOW_THREADS=12 signoff`` from a clean checkout, moved on to 25a9daf (testbench, documents) during the tree stage
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: slack, electrical, antenna on a stale pending row; open routing's tool row)
     - 94,187 (sign-off's count)
     - -0.535 ns placed, -0.156 ns after the trees, -0.065 ns after resizing at global route, -0.336 ns routed, -0.065 ns after the ECO (flow); sign-off -0.065 ns (slow func and bist, 10 endpoints), every output met
     - -163 ns placed, sign-off 0.463 ns over 10 endpoints
     - +0.062 ns (func, bist, shift and capture, fast); output hold +0.045 ns at ``panel_data[28]`` (fast)
     - 0
     - DRC and LVS clean, no antenna; 16 SRAM pins over their slew limit
     - 2,390 / 3,230 um
     - not read
   * - ``full-2103f4c``
     - 2103f4c (the ECO sizes each electrical miss until its loads meet, in rounds until an extraction shows none), ``make FLOW_THREADS=12 route`` from a clean checkout of 90922ba, moved on to 2103f4c (ECO, documents) during synthesis, then ``make FLOW_THREADS=12 signoff``
     - 3
     - sealed GDS and ``make signoff`` (SIGNOFF FAIL: electrical on eight stale pending slew rows only; open slack and routing's tool row)
     - 94,187 (sign-off's count)
     - -0.336 ns routed, -0.677 ns after the ECO's first round, -0.072 ns after the ECO (flow); sign-off -0.072 ns (slow func and bist, 4 endpoints), every output met
     - sign-off 0.146 ns over 4 endpoints
     - +0.062 ns (fast, every mode); output hold +0.060 ns at ``panel_data[28]`` (fast)
     - 0
     - DRC and LVS clean, no antenna, no pin over a slew, capacitance or fanout limit
     - 2,390 / 3,230 um
     - not read

Up to ``place-990f8a6``, timing is OpenROAD's with ideal clocks. From
``route-trial`` on, WNS and TNS are sign-off's, with propagated clocks and
extracted parasitics, and the area is sign-off's placed cell area without
fill, decap and taps. The routed TNS of the global-route runs is mostly
``panel_clk``, whose figure before the clock tree is meaningless (see
``grt-789bdd0.rst``). The records are ``place-4s.rst``, ``place-3s.rst``,
``synth-abc.rst``, ``grt-789bdd0.rst``, ``place-990f8a6.rst``,
``xcheck-credit.rst``, ``route-trial.rst``, ``full-1fe1d75.rst``,
``route-192b9ba.rst`` and ``full-05c033f.rst`` (with ``full-d848d6e`` and
the ECO build ``eco-dc8e8ba``), then ``correlation.rst``,
``constraints-modes.rst``, ``floorplan-570b302.rst``, ``floorplan-2.rst``,
``full-c15ae77.rst``, ``full-7bb1df1.rst`` (with ``floorplan-3a``) and
``floorplan-4.rst`` (with ``floorplan-5`` and ``floorplan-6``),
``full-d546697.rst``, ``ports-decap.rst`` (with ``cts-host-delay``,
``eco-output-delay`` and ``decap-topup``), ``shift-heads.rst``,
``grt-e07484a.rst`` (with ``grt-e07484a-low``, ``grt-e07484a-m45``,
``place-held`` and ``place-voids``), ``fill-pieces.rst`` and
``full-c47c7b5.rst`` (with ``eco-second-round``), ``full-8742eb2.rst``
(with the trials ``e2`` and ``cts-mux``), ``full-74014a3.rst`` and
``history-unit.rst`` (``trial-unit``, ``trial-hold-margin``,
``trial-gates``, ``trial-split-feed`` and the ECO trial ``eco-rounds``),
``full-e485833.rst`` and ``tree-skew.rst`` (``trial-split-copy``,
``trial-balance``, ``trial-inverters``, ``trial-grt-buffer``,
``trial-cts-buffer``, ``trial-late-registers``, ``trial-late-3`` and the ECO
trial ``eco-buffer``), ``full-6e48aad.rst``, ``full-600ff0d.rst``, ``full-b54fa7d.rst``,
``floorplan-rules.rst`` (``trial-snap``, ``trial-backs``, ``trial-four``
and ``trial-buffers``), ``capture-hold.rst`` (``trial-capture-func`` and
``trial-capture-held``), ``full-3bb26c9.rst`` (with the ECO trial
``eco-held-delay``) and ``full-9f0a74c.rst`` (with ``full-1444977``), ``trace-full-9f0a74c.rst``,
``trial-reserve.rst``, ``full-7eb6dde.rst`` (with ``full-de62c23``),
``full-5be9198.rst`` (with the trial ``sizing-full-5be9198``),
``full-2103f4c.rst``, with
the RTL records ``rtl-*.rst``, the bench records ``bench-*.rst`` (among
them ``bench-pin-faults.rst`` and ``bench-frame-start.rst``) and
``bist-final.rst``, and the flow records ``repair-05c033f.rst``,
``clocks-05c033f.rst`` and ``power-em-decap.rst``. From ``floorplan-2`` on,
the flow's figures use the wire model of ``flow/parasitics.tcl``, which is
fitted to sign-off's extraction. ``signoff.csv`` holds the figures that
``make signoff`` recorded (``signoff run --record``) in ``full-6e48aad``;
sign-off's record check compares later runs with it.
``make picture`` draws ``doc/images/layout.png`` from the final GDS.
