First full pass
===============

Run ``full-1fe1d75`` took the frozen RTL with the credit-sender fix (commit
1fe1d75) through every stage with the flow and sign-off configuration of
commit 1f995d5: synthesis, floorplan, scan replacement, grid, placement,
spare groups and scan chains, clock trees, SRAM diodes and decap, global
and detailed route with antenna repair, fill cells, and the GDS with seal
ring and density fill. Each stage ran on 8 threads. Sign-off then ran in
five parts side by side (``--only function``, ``logic``, ``timing``,
``layout``, ``decks``, each with its own output folder), with
``-D build=build/pass2``.

Flow
----

.. code-block:: text

   Without ABC buffers: cells by unit (all, without buffers and ties)
     total                                       89153    89114
   Core 2390 um square, die 3230 um, utilization 51.7%
   Segment falling: 690 scan flops ... panel: 474 scan flops
   Lockup latches: 24
   [INFO RSZ-0032] Inserted 904 hold buffers.
   SRAM antenna diodes: 2628
   Decap cells: 16527, 191247 um2, 8.0% of the cell area
   Total wire length = 7644785 um.
   Total number of vias = 933304.
   Antenna round 3: 0 nets over the ratio

Detailed routing took 23 minutes and ended with no violations. Two rounds
of antenna repair, each with a detailed route of about 7 minutes, brought
the nets over the ratio from 19 to 2 to 0. Global route had no overflow.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figure or first failure
   * - design, bench, coverage
     - pass
     - 10 of 10 runs, 179.86 Mpixel/s
   * - gatesim
     - pass
     - 20 of 20 items, synthesized and final netlists
   * - mutants
     - open
     - 25 of 30 over all modules, 20 of 20 in control logic
   * - size, equiv, rtl
     - pass
     - final netlist equal to the synthesized one and to the RTL
   * - structure
     - fail
     - an ``[[allow]]`` entry for spare outputs matched nothing (since
       removed)
   * - crossings
     - fail
     - the host reset synchronizer's first stage feeds a lockup latch,
       which the stitching put at the end of a scan run (fixed in the
       stitching for the next build)
   * - placement, macros, grid, antenna, power, ir
     - pass
     - 264.9 mW at the workload, static drop 0.659% (7.9 mV)
   * - routing
     - fail
     - 76 signal ports lie on TopMetal2 in their bond pads
   * - slack
     - fail
     - see below
   * - clocks
     - fail
     - port skew in shift 1.50 ns (1.2 allowed), clock slew at typical
       372 ps on a few leaf pins (150 allowed)
   * - electrical
     - fail
     - slew on shared tie nets (39.6 ns), 82 SRAM output pins over their
       64 fF, 7 clock buffers with a fanout of 16
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     -
   * - drc, lvs
     - fail, DRC partial
     - LVS: 23 of 26 items pass; the other three are the SRAM types,
       where Metal1 wires touch the macro's inner Metal1 at its edge
       (93,588, 79,719 and 149,676 places), since the standard-cell rows
       and their Metal1 rails ran on under the macros. DRC, in the decks
       that finished: 214,976 markers. Metal1 spacing and width (M1.b
       149,990, M1.e 63,251) lie inside the SRAMs, from the same rails. Metal2
       and TopMetal2 leave the bond pads' openings with less than the
       recommended 7 um exit length (Pad.fR_M2 840, Pad.fR_TM2 136), where
       the bond pads abut the I/O cells. The project's tiled fill breaks fill-to-fill
       spacing 350 times (M2Fil.b 232, M3Fil.b 59, M4Fil.b 53, M5Fil.b 6)
       and six density windows (M2Fil.h, M3Fil.h), and there is one M2.j.
       One added deck had not finished when this record was written

.. list-table:: Worst slack by mode and corner, ns
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - -5.88
     - -1.35
     - 0.00
     - -1.06
     - -0.90
     - -0.77
   * - shift
     - -12.15
     - -8.37
     - -6.37
     - -0.13
     - -0.18
     - -0.23
   * - bist
     - -5.88
     - -1.35
     - 0.00
     - -1.06
     - -0.90
     - -0.77

The slow-corner setup misses in ``func`` and ``bist`` (2,626 endpoints,
-3,882 ns in all) are the engines' decode paths and the clock-gate enables
(F8): weak cells on nets of up to 250 fF that repair never saw, since no
repair ran after the clock-tree stage. The status pins miss by 4.50 ns
against the locked budget of half a core period. The worst hold misses are
the DDR panel outputs against the forwarded ``panel_clk`` (-1.06 ns, 30 of
36 outputs) and shift paths into scan inputs (-0.13 to -0.23 ns). In shift,
the DDR outputs toggle with the clock itself and miss the half-period output
budget by up to 12.15 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final netlist
     - pass: all ones, all zeros and alternating bits, 53,904 bits through the 8 chains (latency up to 2,229 cycles of 40 ns)
   * - Four-state reset check, final netlist
     - pass: 8 outputs known in all 18,900 samples
   * - Utilization (scan-replaced netlist, before repair)
     - pass: 51.76%
   * - Decap share and spread
     - share 7.4% passes, spread fails: all of it at the west end of each
       row (fixed in the flow since)
   * - Spare distance
     - pass: worst 122.6 um, no logic cell beyond 150 um
   * - Electromigration at 1.25 times the workload
     - fail: worst 1.118 of the limit on Metal3 at a VSS pad pin, 1.090 on
       Metal1 rails, 1.049 on the TopMetal2 ring straps
   * - Static drop at 1.25 times the workload
     - pass: 0.82% on both rails against 2%

The flow scripts changed after this run, in the commits that follow it: the
scan stitching keeps synchronizer first stages off the end of every scan
run, decap is spread along each row, each tie load gets its own tie cell,
and the rows are cut around the SRAMs so that no Metal1 rail runs into
them. ``make signoff`` at a later commit therefore does not rebuild this
run's layout. A second build from this run's placement with those changes
(``pass3``) added design, setup and hold repair on the global routes: it
found 2,077 setup and 715 hold endpoints, upsized 745 cells and inserted
247 buffers, but the incremental global route that followed ran for over
30 minutes on one thread and was stopped, so that repair is not in the
committed flow.
