Routed build of the corrected flow
==================================

Run ``route-192b9ba`` took the synthesized netlist of ``full-1fe1d75`` (RTL
1fe1d75, the same synthesis) through the flow of commit 192b9ba, with the
fixes that ``full-1fe1d75`` called for: rows cut around the SRAMs, a tie
cell for each tie load, synchronizer first stages kept off the ends of
scan runs, and decap spread along each row. Each stage ran on 8 threads,
stage by stage, with the same scripts that ``make`` calls.

Results
-------

.. code-block:: text

   [INFO RSZ-0042] Inserted 3631 tie sg13g2_tiehi instances.
   Lockup latches: 24
   [INFO RSZ-0032] Inserted 905 hold buffers.
   Decap cells: 23594, 194990 um2, 8.0% of the cell area
   Total wire length = 7868135 um.
   Total number of vias = 956467.
   Antenna round 3: 0 nets over the ratio

Detailed route took 23 minutes with no violations left, and two antenna
rounds took the nets over the ratio from 9 to 1 to 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-1fe1d75``
     - ``route-192b9ba``
   * - clk_core between registers, after the tree (OpenROAD)
     - -0.94 ns
     - -0.94 ns
   * - clk_core between registers, global route (OpenROAD)
     - -1.96 ns
     - -3.55 ns
   * - clk_core between registers, final, placement parasitics
     - -1.22 ns
     - -1.70 ns
   * - Decap share, worst tile against the mean
     - 7.40%, 0.00
     - 7.39%, 0.09 (most tiles 3 to 5% of the free area)
   * - Spare distance, worst
     - 122.6 um
     - 129.9 um
   * - Signal wire
     - 7.64 m
     - 7.87 m

The placement and the tree are the same as in ``full-1fe1d75``, but global
route reads 1.6 ns worse. The cause is not yet known. The decap now sits in
every row, and 7,405 tie cells were placed beside their loads, which moved
cells in legalization. The decap spread still fails the checklist's bar,
where a few tiles are almost full of logic cells. The floorplan check on
the final database reports only the utilization, which it judges before
repair and fill.

Sign-off
--------

``signoff run --only layout`` with ``-D build=build/pass4``: placement,
antenna, grid, macros, power (265.7 mW) and IR (0.674%, 8.1 mV) pass.
Routing leaves only the top-layer item, the 76 ports on their bond pads,
which stands as a tool item. The grid check passes with the rows cut, so
both rails are still in one piece. The checklist's electromigration is
still over the limit at 1.25 times the workload (1.116 on Metal3 at a VSS
pad pin).

Not run
-------

Timing, logic, function and the decks were not run on this build, for
want of time before landing.
