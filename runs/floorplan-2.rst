Three-slice floorplan, second attempt
=====================================

Run ``floorplan-2`` took the synthesized netlist of ``full-05c033f`` through
floorplan, scan replacement, grid, placement and global route with the
redrawn floorplan's scripts, which ``runs/floorplan-2.patch`` holds as a
difference to the project's scripts (written by ``git diff`` of the two
trees), every stage on 4 threads.
Run ``floorplan-2a`` is the same but for placement, which kept the regions
through a timing-driven global placement. ``full-05c033f (current)`` is that
run's placement, with its global route run again here on the current wire
model of ``flow/parasitics.tcl``; its earlier figures used the older model.

Cause and fix
-------------

Timing-driven placement stopped twice in the first attempt. The rebuffering
of the timing-driven rounds stops on the reset nets at their roots in
``u_clk_rst``: ``[CRITICAL RSZ-2008] buffering pin u_core/u_clk_rst/_070_/Y:
wire step options empty`` on ``rst_core_mem_n`` and, with that net held, on
``u_clk_rst/_072_/Y`` (``rst_core_n``). The eight domain resets are now held
(``set_dont_touch``) through global placement; design repair buffers them
after it and the test stage rebuilds them as trees. Held and unbuffered,
they reached their recovery checks with slews of microseconds (round worst
slack -1,511 ns), and the placer scales each net's weight between the worst
slack and the cut-off of the worst 10%, so the resets are also
false-pathed while the placer runs.

The second stop (``GPL-0307``) came after the first round's buffers were
kept: they belonged to no region and could stand only outside the fences.
``floorplan-2a`` kept the regions and made the rounds virtual
(``-keep_resize_below_overflow 0``). It converged, but the buffers then came
only after placement: design repair added 15,318 of them in place, setup
repair began at -10.27 ns with 6,798 failing endpoints, and placement ended
at -3.59 ns. ``floorplan-2`` places in the regions without timing to 20%
overflow, drops the regions, and continues timing driven from that
placement (``-skip_initial_place``, target density 0.82 as in the regions),
so that the rounds' 8,946 buffers are placed with the logic. Setup repair
then begins at -3.58 ns on 2,677 endpoints, its worst on the panel
outputs.

The panel formatter's regions are drawn per lane. Synthesis flattened each
lane's FIFO read mux and unpacking into the formatter's top level, so cells
without a lane name join the lane whose cells reach them in fewest steps
over nets of up to 16 pins. Each lane takes a stretch of band centred on its
data pads, and the shared part the east end of the north band:

.. code-block:: text

   Panel formatter panel_fmt: 1281 cells
   Panel formatter panel_lane_0: 1800 cells
   Region slice_engine_0    21934 cells,   432134 um2 in   669065 um2, 64.6%
   Region slice_engine_1    21386 cells,   426012 um2 in   659102 um2, 64.6%
   Region panel_fmt          1281 cells,    29571 um2 in    45700 um2, 64.7%
   Region panel_lane_0       1800 cells,    63361 um2 in    97789 um2, 64.8%
   Region panel_lane_2       1831 cells,    63734 um2 in    98280 um2, 64.8%

The spine moves from 140 to 175 um below the midline, which brings engines
0 and 1 from 68.6% to 64.6%. Engine 2 widens to keep 65%, so the
demultiplexer and BIST regions now run from the host receiver's edge to
engine 2 rather than a fixed 360 um.

``global_connect`` skips instances marked dont-touch, so the 480 SRAM output
buffers kept their supply pins open. ``flow/place_repair.tcl`` now connects
them before marking them; the floorplan check's ``supply_pins`` row passes
on ``floorplan-2a``.

Results
-------

.. list-table:: Placement and global route, slow corner, current wire model
   :header-rows: 1

   * - Figure
     - ``full-05c033f (current)``
     - ``floorplan-570b302``
     - ``floorplan-2a``
     - ``floorplan-2``
   * - clk_core between registers, placement
     - -0.70 ns
     - -4.14 ns
     - -3.59 ns
     - -0.24 ns
   * - TNS, all groups, placement
     - -107 ns
     - -5,500 ns
     - -5,716 ns
     - -105 ns
   * - clk_core between registers, global route
     - -3.57 ns
     - not finished
     - -4.21 ns
     - -2.48 ns
   * - TNS, all groups, global route
     - -3,559 ns
     - not finished
     - -9,047 ns
     - -492 ns
   * - Global route extra rounds, overflow at the end
     - 6, 0
     - over 27, stopped
     - 8, 0
     - 10, 0
   * - Signal wire, global route
     - 8.80 m
     - not finished
     - 9.19 m
     - 7.92 m
   * - Buffers, timing-driven rounds and design repair
     - 11,799 and 3,285
     - none and 15,208
     - none kept and 15,318
     - 8,946 and 100, then 6,214

``floorplan-570b302``'s placement figures used the earlier wire model.
``full-05c033f (current)`` reads -0.77 ns and -2.13 ns on the earlier model.
Global route on ``floorplan-2`` reads:

.. code-block:: text

   Total          4916259        770932           15.68%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7921756 um
   clk_core         worst setup slack  -2.478 ns, registers only
   panel_clk        worst setup slack -10.797 ns
   tns max -491.56

The worst register paths of ``floorplan-2a`` lie inside the engines, about
35 cells of logic within 400 um (``vld_line_end`` to ``blend_c[1]`` in
engine 0, -3.58 ns at placement), so the loss was in buffering and sizing,
not in wire. Its 100 worst register paths route within 1.06 times their
straight length (1,686 against 1,591 um a path), where ``full-05c033f``'s
ran 1.97 times. A plot of ``floorplan-2a``'s placement shows each lane
spread over its own stretch of band, and its global route finished in eight
rounds where ``floorplan-570b302`` had not in 27.

``panel_clk`` at -10.80 ns is the DDR outputs' budget and reads -10.74 ns on
``full-05c033f (current)`` as well.

Checks
------

The floorplan check on ``floorplan-2a``'s placement misses 11 items: the
unstitched scan chains and spare flops, ``regions_kept`` (worst
``sram_rb_1``, 88.0% inside), 949 cells of slice 2 behind ``rb_mem`` 2's pin
edge, and interface flops beyond 150 um at seven SRAMs. The ``supply_pins``
row now passes. On ``floorplan-2``'s placement it misses 14 rows up to the
VDD grid row, where it was stopped for time (the VSS grid, routing layers
and legality rows did not run), since the units leave their regions once
the fences are dropped:

.. code-block:: text

   MISS pin_side ... g_slice[0].u_rate_buffer/u_rb_mem ... slice 0: 4737 cells beyond the pin edge, 863 beyond the opposite edge
   MISS regions_kept                 26 regions with cells, worst mbist with 0.0% of its cells inside
   MISS registers ... g_slice[1].u_rate_buffer/u_rb_mem ... 88 input flops, 50 beyond 150 um (worst 685 um), A_DOUT spans up to 75 um (limit 80 um)

So ``floorplan-2`` does not keep the regions through global placement, as
the plan's rule asks, while ``floorplan-2a``, which keeps them, is 3.3 ns
worse at placement and 1.7 ns worse at global route. The next step is to hold the regions through the timing-driven
rounds with their buffers placed in them: give each round's new buffers the
group of their driver, or take the regions off for the rounds only. The
rate-buffer interface flops drifting 460 to 690 um from their macros are
the first thing to watch in that run.

Not checked
-----------

The path lengths of ``floorplan-2`` were not taken. The cause given for
``GPL-0307`` (kept buffers outside every fence) was not reproduced. Clock
trees, routing, extraction and sign-off were not run, and the region table
in the specification still shows ``floorplan-570b302``'s regions.
