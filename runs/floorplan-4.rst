Spine position, kept strips, routing channels and fenced placement (trials floorplan-4 to floorplan-6)
======================================================================================================

Both trials start from the synthesized netlist of ``full-c15ae77`` (same
RTL and synthesis as ``full-7bb1df1``, 89,187 cells) and run the project's
stages on 8 threads. They are judged against ``full-7bb1df1`` at placement,
at a short global route of the placement, after the clock trees and at the
route-prep stage's global route.

Cause in full-7bb1df1
---------------------

A script counted, on ``full-7bb1df1``'s databases, each unit's cells north
of, beside and behind the spine's upper row (rb_mem 0, rb_mem 1 and
lb_mem 1, y 1,451 to 1,570 um), and the nets with pins on both sides of
that row:

.. code-block:: text

   full-7bb1df1, placement (cells by side)
   rate_buffer_0   N:18    SW:526
   sram_rb_0       N:21    SW:195
   rate_buffer_1   N:178   S:198   SW:164
   slice_engine_0  N:19205 M:396  SW:2278

   full-7bb1df1, clock trees: 632 nets with pins on both sides of the row
   73 SIGNAL s0.slice_engine  -> s0.slice_engine
   63 SIGNAL s0.rate_buffer   -> s0.rate_buffer
   ...
   21 CLOCK  s1.rate_buffer   -> s1.rate_buffer
   13 CLOCK  s0.rate_buffer   -> s0.rate_buffer

Two causes stand out. The rate buffers and their memories' input flops
followed the demultiplexer's write port across the spine in the
timing-driven placement, after their regions had been dropped, so their own
nets and clock nets crossed it. And engine 0 spilled 2,278 cells behind
rb_mem 0: its region was filled to 64.9%, and with a site of padding either
side of each cell (about 19% more area) it needs under about 59% to fit at
the placement's target density of 0.70. The south-west had room, so the
placer put the overflow there.

Trial floorplan-4
-----------------

Changes: the spine 275 um below the horizontal midline instead of 175 (each
north engine's region at 55.7%), the demultiplexer and BIST controller in a
strip under rb_mem 0 (engine 2 reaches further west), and the rate buffers'
and SRAM interface registers' regions kept through the timing-driven
placement, with the keep-outs lifted while it runs.

.. list-table:: floorplan-4 against full-7bb1df1, slow corner, clk_core between registers
   :header-rows: 1

   * - Measure
     - ``full-7bb1df1``
     - ``floorplan-4``
   * - Placement (flow's estimate)
     - -0.07 ns, TNS -99 ns
     - -0.81 ns, TNS -112 ns
   * - Short global route of the placement (15 rounds, no trees or chains)
     - 0 overflow, 841,143 used, 275 s, -3.80 ns, TNS -892 ns
     - 0 overflow, 813,190 used, 113 s, -4.24 ns, TNS -1,086 ns
   * - Nets across the spine's upper row at placement
     - 492
     - 473
   * - Engine 0 cells beside or behind rb_mem 0
     - 396 and 2,278
     - 163 and 223
   * - rate_buffer_0 cells north of rb_mem 0
     - 18 of 544
     - 544 of 544
   * - Clock trees (flow's estimate)
     - -0.47 ns, TNS -56 ns
     - -1.02 ns, TNS -114 ns
   * - Hold buffers (func and capture)
     - 1,684 and 1,295
     - 1,977 and 1,009
   * - Route-prep global route (50 rounds)
     - 43 tracks overflow, 1,157,423 used
     - 255 tracks overflow, 1,227,486 used; the stage stops

The strips stayed in place and engine 0's spill fell by 90%, but global
route got worse. The route-prep congestion report puts nearly all of the
255 tracks in two places:

.. code-block:: text

   floorplan-4 route_congestion.rpt, overflow by 50 um tile (x, y, direction)
   (400, 1450, V) 24   (550, 1400, H) 21   (500, 1450, V) 18
   (550, 1450, V) 17   (300, 1450, V) 15   (450, 1450, V) 15
   ...
   (2600, 1200, V) 7   (2800, 1200, V) 7   (2750, 1200, V) 6
   nets named in the report: engine 0 384, clock leaves 140,
   panel formatter 220, scan enable tree 48, core reset tree 40

The west band beside rb_mem 0's end (x 300 to 600 um, y 1,400 to 1,500 um)
and the east band beside rb_mem 2 and lb_mem 1. Engine 0's remaining spill
had slid down the west band past rb_mem 0 (242 cells at x 400 to 600 um,
y 1,300 to 1,500 um) and into the top of the demultiplexer's strip, the
host receiver's region ran along the whole west band, and lane 2's region
(y 1,165 to 1,921 um) stood in the east band beside the spine. Wires round
the spine's ends share those bands with the cells' own pins.

The worst register path at placement and after the trees is engine 0's
pixel predictor (``blend_c[1]``), a path inside one unit. At the short
global route the worst paths are nets whose pins stand on two sides of an
SRAM: a NOR4 in the demultiplexer at (1,043, 1,240) um drives
``chunk_start[0]`` at (1,020, 1,501), across rb_mem 0, through about
1,000 um of route (0.25 pF, 6.4 ns slew), where placement saw 283 um.
Placement's estimate cannot see that detour. A route-prep stage that
repaired slew, capacitance and setup again on the global routes (between
``global_route -start_incremental`` and ``-end_incremental``) was tried
on floorplan-4's clock-tree database with the overflow bound lifted: the
global route read -4.95 ns between registers (TNS -2,545 ns), and
repair_design's first iteration had not ended after 37 minutes on one
thread (124,000 nets to check), so the trial was stopped and the stage
left as it was. Repair on the global routes needs a way that does not
route each change again, such as repair on the global-route parasitics
without the incremental router, then legalization and a new global
route.

Trial floorplan-5
-----------------

Floorplan-4 with the band beside each end of the spine, 20 um beyond the
halos, kept free of cells as a routing channel: x 420 to 550 um, y 1,341
to 1,520 um on the west, and x 2,680 to 2,810 um, y 1,162 to 1,592 um on
the east. Placement fills them with fixed fill cells while it runs (the
placer counts placement blockages against every region) and leaves a
placement blockage over each. The host receiver's region ends below the
west channel, and lane 2's region starts above the east one.

The first run of floorplan-5 stopped in the timing-driven placement with
GPL-0307 (divergence: overflow from 0.30 to 0.83 at iteration 250, HPWL
+11%); the placer's message names a smaller maximum phi coefficient, and
at 1.03 it converged. The placement then read -6.29 ns (TNS -403 ns):

.. code-block:: text

   floorplan-5, placement
   u_substream_demux.prefix_bits[1]$_DFFE_PN0P_/D   7.72  14.01  -6.29 (VIOLATED)
   engine 1 cells by side of the spine: N:20865 S:620 SW:20
   engine 0 cells by side of the spine: N:21302 M:19 SW:558

Engine 1's substream demultiplexer now stood on both sides of the spine:
an inverter at (2,312, 1,145) um under rb_mem 2, a NOR3 at (1,804, 1,572),
a NAND2 at (1,725, 1,100), each driving 0.1 to 0.2 pF. With the bands
closed, the free timing-driven placement spilled engine 1 under the
spine instead of engine 0 down the west band. The stage was not taken
further.

Trial floorplan-6
-----------------

Floorplan-5 with every unit's region kept through global placement, as the
plan asks. Three ways were tried:

- timing-driven rounds from the start with their buffers undone
  (``-keep_resize_below_overflow 0``): the rounds stopped on RSZ-2008 (wire
  step options empty) at a formatter gate, while the cells still stood in
  a heap;
- placement in the regions to 20% overflow, then timing-driven rounds at
  19, 16 and 13% overflow in the regions: GPL-0307 (divergence);
- placement in the regions to 20% overflow and no timing-driven rounds:
  every unit on its own side of the spine (engine 0 N:21900, engine 1
  N:21521, the rate buffers and the demultiplexer wholly on their sides),
  but -4.67 ns at placement and TNS -6,819 ns, with chains of up to nine
  fan-out buffers on engine 1's pixel predictor paths, where the
  timing-driven rounds had weighted those nets.

Result
------

No trial is adopted; the floorplan and placement scripts stay those of
42781bd, and ``runs/floorplan-4.patch`` holds floorplan-4 and floorplan-5
(spine at 275 um, the demultiplexer strip, the kept strips, the channels
and the phi coefficient) against them. What the trials showed:

- The spine's overflow follows the cells that stand on the wrong side of
  it. Every free timing-driven placement moved some unit across a macro:
  engine 0 (full-7bb1df1, floorplan-4), engine 1 (floorplan-5), the rate
  buffers (full-7bb1df1). Routes round the spine's ends then crowd the
  bands, which also hold the host receiver and lane 2.
- Kept in their regions without timing weights, the units stay put but
  the placement loses about 4 ns. Kept regions with timing-driven rounds
  failed in the placer three ways.
- The placement estimate cannot see a detour round an SRAM. Repair on
  the global routes in the incremental router was too slow to use (see
  above).

A last trial (``floorplan-6b``) took ``full-7bb1df1``'s own placement and
moved every cell that stood more than 30 um outside its region to the
nearest point inside it, then legalized. Timing-driven placement had
spread the units well past their regions, not only across the spine:
33,100 cells moved (6,878 of engine 0, 4,961 of engine 1, 4,708 of engine
2, 1,723 of the demultiplexer), the legalizer moved cells by up to 534
um, and the placement read -17.10 ns (TNS -18,311 ns). It was not taken
further.

The next attempt should keep every unit in its region with timing weights
that the placer accepts, for instance regions sized for the timing-driven
placement's own density (0.70 with padding), so that the placement in the
regions and the timing-driven placement agree, judged at the route-prep
global route.
