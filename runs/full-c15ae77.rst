Third full pass, stopped at global route
========================================

Run ``full-c15ae77`` started ``make signoff`` in a clean clone of commit
c15ae77 on 8 threads. It carried the RTL changes for R15 and F8, the
constraints with the ``capture`` mode and the 20 ns pin budgets, the fitted
wire model of ``flow/parasitics.tcl``, the reset and ``scan_en`` trees, the
clock split to fanout 8, the SRAM output buffers, hold repair in
``capture`` and the spread decap. It kept the floorplan of ``full-05c033f``
(the redrawn one is the trial ``floorplan-570b302``). The clone then took
``scripts/bist_sim`` and the final stage's supply connection from later
commits, which the run did not reach.

Synthesis gave 89,187 cells without buffers and ties, and the floorplan
51.7% utilization in the frozen 2,390 um core. The run stopped in the
route-prep stage:

.. code-block:: text

   Total          4919277       1191361           24.22%            33 / 20 / 9198
   [INFO GRT-0018] Total wirelength: 11752322 um
   [ERROR GRT-0116] Global routing finished with congestion.

Figures before the stop
-----------------------

Slow corner, ``clk_core`` between registers, on the flow's estimate with
the fitted wire model:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``full-05c033f``
     - ``full-c15ae77``
   * - Placement
     - -0.77 ns (TNS -110 ns)
     - -0.39 ns (TNS -102 ns)
   * - Clock trees, after repair
     - -0.94 ns
     - -0.52 ns (TNS -72 ns)
   * - Global route, overflow
     - 0 after 11 extra rounds
     - 9,198 after 50 extra rounds
   * - Global route, wire length
     - 10.58 m
     - 11.75 m

The tree stage left no clock cell over fanout 8. It inserted 1,461 hold
buffers in ``func`` and 1,612 more in ``capture``, where 318 endpoints had
missed hold by up to 2.73 ns, against 905 hold buffers in ``full-05c033f``.
The reset trees replaced 2,557 chain buffers with 2,203 tree buffers, and
the ``scan_en`` tree 3,238 with 2,610 and seven delay cells.

Where the overflow lies
-----------------------

Of the 2,993 congested tiles in the router's report, 2,993 lie between
x 1,800 and 2,700 um and y 1,400 and 1,800 um, around the horizontal
channel between the rate buffers of slices 1 and 2. The nets named there
are mostly the rate buffers' own: data in and out of ``u_rb_mem``, the new
output buffers' nets, read data, addresses and engine logic, with the
``scan_en`` and reset trees and the core clock's leaves.

Trials on the run's clock-tree database, each through the route-prep
stage on 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow
     - Wire length
   * - ``full-c15ae77``
     - none
     - 9,198
     - 11.75 m
   * - v1
     - decap step of ``full-05c033f``
     - 9,198
     - 11.75 m
   * - v2
     - the 192 rate-buffer output buffers removed
     - 2,752
     - 11.40 m
   * - v4
     - all 480 SRAM output buffers removed, decap of ``full-05c033f``
     - 2,774
     - 11.38 m

The decap step changes nothing in global route (v1 gives the same demand
to the track). The output buffers at the rate buffers' pins stand in the
80 um between the pin-edge halos, with their diodes and the engine's read
registers, and taking them out removes two thirds of the overflow; the
other SRAMs' buffers add nothing (v4). The 2,750 tracks left come from the
rest of the pass's additions in the same channel, which were not
separated: the capture hold buffers (1,612), the reset and ``scan_en``
trees and the split clock leaves. The second floorplan trial, whose rate
buffers face open logic instead of a shared channel, reached global route
with no overflow on the placement stage's own scripts. Their purpose, an SRAM output
load under 64 fF, needs another form there: the read registers themselves
at the pin edge, as the revised floorplan places them.

Not run
-------

Detailed routing, the ECO, the GDS and sign-off did not run on this pass.
No figure of this run is a sign-off figure.
