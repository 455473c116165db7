Global route of full-e07484a
============================

``full-e07484a`` is the first build of the RTL with the registered scan
enable (F16) and of the flow with the host clock delay (F17), the pad
buffer (F19) and the decap top-up, from a fresh synthesis on 7 threads. It
stopped in route preparation:

.. code-block:: text

   Metal2          572796        240453           41.98%             1 /  4 / 1261
   Metal3         1086156        418670           38.55%             3 /  1 / 1382
   Metal4         1411961        290435           20.57%             2 /  7 / 1380
   Metal5         1845346        238739           12.94%             3 /  1 / 170
   Total          4916259       1188297           24.17%             9 / 13 / 4193
   [INFO GRT-0018] Total wirelength: 11706840 um
   [INFO GRT-0303] Global routing runtime = 00:37:32
   Error: route_prep.tcl, 359 global route left 4193 tracks of overflow (100 allowed)

The same flow's earlier builds left 31 (``full-d546697``) and 43
(``full-7bb1df1``) tracks. 2,126 of the 3,824 overflowed cells of the
congestion report lie in the band of the spine (y 1,200 to 1,600 um) all
across the core, and the rest outside the core, where the router had
pushed nets round the spine's ends into cells without capacity. The nets
are mostly the rate buffers' SRAM data, their repair buffers, engine
logic and the reset and scan enable trees.

.. list-table:: Stages before global route
   :header-rows: 1

   * - Figure
     - full-d546697
     - full-e07484a
   * - synthesis to the scan stage
     - (placement of full-7bb1df1)
     - 9 minutes
   * - placement
     - (full-7bb1df1)
     - 17 minutes
   * - clock-tree stage, clk_core between registers (flow)
     - -0.47 ns
     - -0.180 ns
   * - hold buffers, func and capture
     - 1,684 and 1,295
     - 1,707 and 444
   * - nets with pins on both sides of the spine (clock-tree database)
     - 693
     - 632
   * - global-route overflow
     - 31 tracks
     - 4,193 tracks

The two placements put about as many cells on each side of the spine, and
fewer nets cross it in ``full-e07484a``, so the count of crossings does not
explain the overflow. Two checks narrowed it down:

- ``full-d546697``'s clock-tree database, routed again with this flow's
  route preparation (decap top-up included) on 7 threads, gave the same 31
  tracks and the same 11,401,768 um, so neither the top-up nor the thread
  count moves it.
- The spine's gap and bands carry every crossing at about a third of
  Metal2's tracks, and ``full-d546697`` used them to within 31 tracks, so a
  small change in where the crossing nets start tips the router into
  spilling along the whole spine. This is F14's lack of crossing capacity,
  not a fault of one change.

A trial (``grt-e07484a-strip``) then set ``set_global_routing_region_adjustment``
over the strip of the spine (x 420 to 2,810 um, y 1,200 to 1,682 um) to 0.2
on Metal2 and Metal3 and 0 on Metal4 and Metal5, to give the gap and the
bands more tracks. It made the route worse, and it is not kept:

.. code-block:: text

   Metal2          558201        274744           49.22%             1 /  8 / 2556
   Metal3         1054490        461455           43.76%             8 /  1 / 8483
   Metal4         1406827        328731           23.37%             1 / 31 / 2098
   Metal5         1837833        317237           17.26%             8 /  2 / 1429
   Total          4857351       1382167           28.46%            18 / 42 / 14566
   [INFO GRT-0303] Global routing runtime = 01:06:15

The total resource fell (558,201 Metal2 tracks against 572,796), so the
region value took tracks away on top of the layer values rather than
giving them back, and the router took more detours. Not run: the same
trial with the layer values themselves lowered, and any floorplan change
for more crossing capacity.

Layer values and the rate buffers' placement
--------------------------------------------

Of the 3,824 congested tiles of ``full-e07484a``'s report, 3,493 had no
capacity at all: 1,711 tracks over the SRAMs, where about 40 nets each
crossed ``rb_mem`` 0's whole height through tiles without a free Metal4
track, and 1,411 in the pad ring, where nets ran round the spine's ends.
The real shortage was in the tiles over the SRAMs. An SRAM blocks Metal2
and Metal3 and draws Metal4 straps 2.29 um wide on an 5.62 um pitch, bridged
in pairs, so Metal4 passes over it only in one 3.33 um gap every 11.24 um,
and Metal4 is the one vertical layer that crosses the spine over a macro.

Two global routes of the same placement (4 and 3 threads, 50 rounds):

.. list-table::
   :header-rows: 1

   * - Trial
     - Layer values (Metal2 / 3 / 4 / 5)
     - Database
     - Overflow
     - Wire length
     - clk_core at global route
   * - ``full-e07484a``
     - 0.65 / 0.50 / 0.15 / 0.15
     - its clock-tree database
     - 4,193 tracks
     - 11,706,840 um
     - (stopped)
   * - ``grt-e07484a-low``
     - 0.50 / 0.40 / 0.10 / 0.10
     - the same
     - 0
     - 11,354,270 um
     - -4.97 ns
   * - ``grt-e07484a-m45``
     - 0.65 / 0.50 / 0 / 0
     - the same placement, clock trees of this flow (clock-gate buffers)
     - 0
     - 11,369,584 um
     - -5.60 ns
       (-4.89 ns between registers)

Each of those routes ran in 12 minutes against 38 for the congested one.
``full-d546697`` read -11.51 ns at the same point. The flow keeps Metal2
and Metal3 as they were, since they carry the cells' pin access, and
gives Metal4 and Metal5 all their tracks (``grt-e07484a-m45``).

The crossing nets themselves came mostly from placement. The timing-driven
rounds start from the regions' placement but free every cell, and they
took 525 of rate buffer 0's 542 cells and 181 of its 216 SRAM interface
cells to the south side of ``rb_mem`` 0, whose pins face north, towards
``pkt_demux``, and 432 of rate buffer 1's cells likewise. Two placements
of the same floorplan database followed (8 threads each, then the scan,
clock-tree and route-preparation stages of this flow):

- ``place-held``: the rate buffers and the SRAM interface strips are held
  fixed where the regions put them through the timing-driven rounds. Kept
  as regions instead, the placer diverged at its first step (GPL-0304).
- ``place-voids``: as ``place-held``, and two spaces of the south-west
  quadrant that no region owns (between ``pkt_demux`` and ``lb_mem`` 2's
  strip below ``rb_mem`` 0, and below ``mbist``) are blocked while the
  rounds run, since in ``place-held`` engine 0's substream
  demultiplexer went there.

Counted on the clock-tree databases, with each cell's side of the spine:

.. list-table::
   :header-rows: 1

   * - Figure
     - full-d546697
     - full-e07484a
     - place-held
     - place-voids
   * - rate buffer 0 / 1 cells south of their SRAMs
     - 524 / 359
     - 525 / 432
     - 0 / 0
     - 0 / 0
   * - SRAM interface cells of ``rb_mem`` 0 / 1 south
     - 195 / 69
     - 181 / 88
     - 0 / 0
     - 0 / 0
   * - engine 0 / 1 cells south of the spine
     - 2,281 / 159
     - 2,398 / 448
     - 3,645 / 1,285
     - 1,544 / 1,084
   * - nets with pins on both sides that span neither the gap nor a band
     - 551
     - 584
     - 514
     - 345
   * - clk_core at the clock-tree stage (flow)
     - -0.47 ns
     - -0.18 ns
     - -0.63 ns
     - -0.61 ns
   * - global-route overflow (Metal4 and Metal5 at 0)
     - 
     - 0 (``grt-e07484a-m45``)
     - 0
     - 0
   * - wire length
     - 11,401,768 um
     - 11,369,584 um
     - 10,869,775 um
     - 10,807,315 um
   * - clk_core at global route (flow)
     - -11.51 ns
     - -5.60 ns
     - -6.82 ns
     - -1.25 ns
   * - total negative slack at global route
     - -1,580 ns
     - -1,217 ns
     - -1,008 ns
     - -148 ns

``full-d546697``'s figures are those of its own route preparation with the
old layer values (31 tracks of overflow), and ``full-e07484a``'s global-route
figures those of ``grt-e07484a-m45``. ``place-voids`` is the flow from
here on. The worst paths at its global route are engine 2's colour history
clock-gate enables (-1.25 ns); ``place-held``'s were engine 0's rate
control registers (-6.82 ns), whose logic stood on both sides of the spine.
