Three-slice floorplan
=====================

Run ``floorplan-570b302`` took the synthesized netlist of ``full-05c033f``
(RTL 1fe1d75, the same synthesis) through floorplan, scan replacement,
grid, placement with setup repair and global route, with the redrawn
floorplan and placement scripts on top of commit 570b302. Every stage ran
on 8 threads with the scripts that ``make grt`` calls. Placement repair is
the committed ``flow/place_repair.tcl`` of 1a044f5 (wires capped at
1,000 um, a buffer at every SRAM data output, a 0.5 ns setup margin),
which ``full-05c033f`` did not have, so the placement figures below change
with both files.

The outline is now fixed in the script at a 2,390 um core in a 3,230 um die.
The nine SRAMs stand in four rows against the bands or back to back on a
spine 140 um below the midline, every pin edge towards its own slice, with
the two gaps under 200 um blocked for cells. Every unit has a placement
region at about 65%, kept through global placement, and each SRAM's
interface registers have a strip at its pin edge.

The trial reads worse than the floorplan it replaces at placement and did
not finish global route, so it is not the project's floorplan. Its scripts,
the extended floorplan check and its section of the *Specification*, as the
second trial left them, are kept as ``runs/floorplan-2.patch`` (``git apply``
on this commit), and ``make`` builds the floorplan of ``full-05c033f``.

Cause and fix
-------------

In ``full-05c033f`` each line buffer stood in the middle of its quadrant,
and the engines wrapped round their macros. The 100 worst register paths
on global-route parasitics run 1.97 times their straight length, and SRAM
data outputs drove up to 244 fF. The new floorplan places every macro at
the edge of its slice's logic, so no engine surrounds a macro.

The first builds failed on the way, each fixed in the scripts before the
next:

- The grid check found Metal1 rails cut off between two macros side by side
  (``[ERROR PSM-0069] Check connectivity failed on VSS``). The 20 um between
  them lies wholly in the halos, so row pieces under 30 um are cut.
- The placer counted every halo blockage against each region
  (``Utilization: -100.397 %``, ``GPL-0302``) and diverged at its first
  step (``GPL-0304``). The regions stand clear of the halos, so the halo
  blockages are lifted during global placement and restored after it.
- The timing-driven rounds stopped in the rebuffering of the memory reset
  (``[CRITICAL RSZ-2008] buffering pin u_core/u_clk_rst/_070_/Y: wire step
  options empty``). With the resets held, the first round came while the
  engines were still bunched (mean overflow 0.39, engines 0.91), added
  8,864 buffers, and the placer stopped (``GPL-0323``, ``GPL-0307``).
  Placement now runs without them.
- Small regions under 20% overflow were declared diverged while the
  engines spread (``GPL-0323``), so each region now stops at 20% overflow.
- A region of several boxes held its cells only to its bounding box: the
  panel formatter's L along the bands kept 0.2% of its cells, and engine 2,
  in four boxes, 58.8%. Every region is now one rectangle, and the panel
  formatter has two.

Results
-------

.. code-block:: text

   Blocked the gap (1791.12, 2447.20) to (1875.44, 2678.54)
   Blocked the gap (1354.48, 1475.95) to (1438.80, 1634.73)
   Region slice_engine_0    21934 cells,   432134 um2 in   630010 um2, 68.6%
   Region slice_engine_2    21596 cells,   431355 um2 in   663666 um2, 65.0%
   [INFO GPL-1016] Region 'slice_engine_2' placement finished at iteration 416
   Restored 11 keep-outs
   SRAM outputs buffered: 480
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 27/50

.. list-table:: Placement and global route, slow corner, OpenROAD
   :header-rows: 1

   * - Figure
     - ``full-05c033f``
     - first build
     - ``floorplan-570b302``
   * - clk_core between registers, placement
     - -0.77 ns
     - -3.86 ns
     - -4.14 ns
   * - TNS, all groups, placement
     - -110 ns
     - -10,738 ns
     - -5,500 ns
   * - clk_core between registers, global route
     - -2.13 ns
     - -9.98 ns
     - not finished
   * - TNS, all groups, global route
     - -841 ns
     - -13,845 ns
     - not finished
   * - Global route overflow, total
     - 0
     - 0
     - not finished
   * - Signal wire, global route
     - 8.81 m
     - 10.25 m
     - not finished
   * - 100 worst register paths, routed against straight length
     - 1.97 (3,616 against 1,838 um a path)
     - 2.61 (5,294 against 2,029 um)
     - not finished
   * - Buffers added by design repair after placement
     - 3,285 (and 11,799 in timing-driven placement)
     - 15,175
     - 15,208

Global route of ``floorplan-570b302`` was stopped in its 27th extra round
against overflow, more than 20 minutes after it began, where
``full-05c033f`` needed seven. A plot of the placed cells points to the
north band: the panel formatter, fenced there, is packed into its eastern
half and the north-east corner, on top of the lane 0 and 1 pad wiring. The
congestion map was not written, so this is not confirmed, and the
global-route figures are missing from the table.

The first build fenced the panel formatter nowhere, and its lane FIFOs
spread over the free rows between the macros: its worst register path on
global-route parasitics, in the lane 2 FIFO, is -9.98 ns, with nets of 0.2
to 0.4 pF. ``floorplan-570b302`` fences it along the north band and, for
lanes 2 and 3, the east band.

The placement is worse than ``full-05c033f``'s. The worst register paths
at placement lie inside the engines, about 35 cells deep with chains of
fanout buffers (``vld_line_start`` to ``blend_d[1]`` in engine 0, -3.86 ns
in the first build). ``full-05c033f`` was placed timing driven, and these
builds were not. The thin strips also lost cells at legalization in the
first build, because the buffers at the SRAM outputs were put there: the
strips are now filled to 50%.

Checks
------

``scripts/check_floorplan.tcl`` was extended to the new rules (outline,
SRAM against band or SRAM, no rotation, pin edge towards its own slice,
strips under 200 um, regions present, clear of halos and kept, registers at
the pin edges). On ``full-05c033f``'s placement it misses 25 items: the line
buffer 0 stands against nothing, every SRAM has its own slice on both
sides, the 140 um channel between the rate buffers holds 1,408 cells, no
region is recorded, and every SRAM has input flops beyond 150 um and
``A_DOUT`` spans up to 358 um. On ``floorplan-570b302``'s placement it
misses 12:

.. code-block:: text

   MISS pin_side slice 2 rb_mem slice 2: 947 cells beyond the pin edge, 61 beyond the opposite edge
   MISS regions_kept 24 regions with cells, worst mbist with 83.7% of its cells inside
   MISS registers slice 0 rb_mem 88 input flops, 24 beyond 150 um (worst 240 um), A_DOUT spans up to 109 um (limit 80 um)
   MISS registers slice 0 spr_mem 90 input flops, 0 beyond 150 um (worst 137 um), A_DOUT spans up to 83 um (limit 80 um)
   MISS registers slice 1 rb_mem 88 input flops, 20 beyond 150 um (worst 194 um), A_DOUT spans up to 114 um (limit 80 um)
   MISS registers slice 1 lb_mem 52 input flops, 4 beyond 150 um (worst 170 um), A_DOUT spans up to 87 um (limit 80 um)
   MISS registers slice 1 spr_mem 90 input flops, 7 beyond 150 um (worst 254 um), A_DOUT spans up to 85 um (limit 80 um)
   MISS registers slice 2 rb_mem 88 input flops, 0 beyond 150 um (worst 141 um), A_DOUT spans up to 88 um (limit 80 um)
   MISS registers slice 2 spr_mem 90 input flops, 13 beyond 150 um (worst 356 um), A_DOUT spans up to 73 um (limit 80 um)
   MISS scan_chains lengths 0 0 0 0 0 0 0 0, 0 of 17837 scan flops on chains, 8 faults
   MISS spare_flops 0 spare flops, none of them scan flops
   MISS supply_pins 960 supply pins off VDD, VSS, IOVDD and IOVSS

The 960 supply pins off the rails are twice the 480 SRAM output buffers,
which the committed repair keeps from later changes. The first build, with
an earlier form of that step, had none; this was not traced further.

Not run
-------

Global route of ``floorplan-570b302`` did not finish, so its global-route
timing, overflow and path lengths are missing. Clock trees, routing,
extraction and sign-off were not run on this floorplan. The scan chain rows of the check miss on any placement, since
the chains are stitched later. Timing-driven placement with regions does
not yet run, and the region density of engines 0 and 1 is 68.6% rather
than 65%.
