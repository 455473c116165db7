Second full pass
================

This pass rebuilt the frozen RTL (1fe1d75) from clean checkouts with
``make``, in three builds. Each clone had the project's sibling folder of
locked limits, as CI has, and every stage ran on 8 threads.

``full-d848d6e``
   A fresh clone ran ``make route`` at 059f66c and, after a fast-forward to
   d848d6e, ``make signoff``: synthesis, floorplan, scan replacement, grid,
   placement, spare groups and scan chains, clock trees, SRAM diodes and
   decap, routing with antenna repair, fill cells, GDS and the full
   sign-off with the own checks. The commits between change only the fill
   script, the sign-off configuration and the Makefile's sign-off recipe,
   none of which a stage up to routing reads. Its routed layout equals
   ``route-192b9ba``'s: the same figures at every stage.

``eco-dc8e8ba``
   A second clone took the first one's stage results up to routing
   (stage scripts unchanged, results touched in stage order) and ran the new
   timing ECO stage, the grid trims and the GDS at 9d9e418 and dc8e8ba.
   Its sign-off found four faults of the new steps, each fixed in the flow
   before the last build (see below). Its timing figures are the ECO's,
   which the last build repeats.

``full-05c033f``
   A third clone took the same stage results up to routing and ran
   ``make signoff SIGNOFF_JOBS=12`` from the ECO stage on, at ba0ed81 with
   fast-forwards to 074fa9a (grid trim) before the final stage and to
   05c033f (pending rows) before sign-off.

Stage times on 8 threads, with other runs sharing the machine: synthesis
4 minutes, floorplan to routed database 57 minutes (detailed route 24,
two antenna rounds 13), ECO 39 minutes, final database and GDS 12 minutes,
sign-off 75 to 80 minutes with LVS the longest check.

Flow
----

.. code-block:: text

   full-d848d6e
     Spare groups: 196 on a 14 x 14 grid, 170.7 x 170.4 um
     Lockup latches: 24
     [INFO RSZ-0032] Inserted 905 hold buffers.
     Antenna round 3: 0 nets over the ratio
     FILL_METAL2: 346 pairs under 0.42 um, 295 tiles taken out

   eco-dc8e8ba, ECO stage
     routed, extracted: clk_core -4.075 ns between registers, tns -2986.08
     [INFO RSZ-0038] Inserted 267 buffers in 239 nets.
     [INFO RSZ-0051] Resized 313 instances: 313 up, 0 up match, 0 down, 0 VT
     [INFO RSZ-0043] Swapped pins on 263 instances.
     [INFO RSZ-0032] Inserted 630 hold buffers.
     ECO: 1121 cells resized or added
     ECO: wires of 117787 nets dropped
     detailed route: 32,668 violations after the first pass, 0 after the eighth
     Antenna round 3: 0 nets over the ratio
     after ECO, extracted: clk_core -2.572 ns between registers, tns -2064.50

The ECO reads the routed wires' own extraction. Before it, the worst
slow-corner setup paths ran through weak cells on nets of 150 to 310 fF:
for example a ``nor4_1`` at (2295.8, 1837.1) um drives a cell 208 um away
across a rate buffer SRAM, and the route goes round the macro. Placement's
estimate saw the straight distance, so no repair before routing sized those
drivers. A new route of every wire follows the ECO's edits. With the
changed nets alone dropped, the router read the old wires back in a new
session, took some paths at the SRAMs' and pads' off-grid pins for
non-orthogonal wires and stopped (DRT-1010), or began with 271,541
violations.

Faults found in ``eco-dc8e8ba`` and fixed before ``full-05c033f``:

- The router writes via stacks at one point, which KLayout's DEF reader
  takes as one via. The GDS step's via check stopped with 132,063 vias
  missing; the DEF writer now splits each stack (dc8e8ba).
- The ECO stage wrote its database after its closing extraction, which
  drops the router's patches: sign-off's routing check found 28,104
  minimum-area shapes on Metal2 to Metal4 and the deck 4 Metal2 notches
  (ba0ed81).
- The grid trim removed the rail vias near an SRAM strap one by one and left
  lower vias and the generator's Metal5 fill patches as islands. Sign-off's
  grid check found 11 shapes cut off from VDD, and the IR check could not
  run (938d69e, f08ee30).
- A trimmed TopMetal2 strap kept its supply pin shape at full length, so
  TM2.bR stayed (074fa9a).

Sign-off
--------

Both full builds ran ``signoff run signoff/hydrangea.toml`` in full through
``make signoff``, the second with ``--record``. The kit's extra DRC decks
are left out, as at a release.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - ``full-d848d6e``
     - ``full-05c033f``
   * - lock, design, bench, coverage
     - pass (lines 99.24%, branches 99.28%)
     - pass
   * - mutants
     - open: 25 of 30
     - pass: 27 of 30, 20 of 20 in control logic (the bench now times each
       frame start from its ``panel_vsync``)
   * - gatesim, size, equiv, rtl, structure, crossings
     - pass
     - pass
   * - placement, macros, antenna, power, sdc, constrained, exceptions,
       corners, parasitics
     - pass (265.7 mW)
     - pass
   * - grid, ir
     - pass (0.674%)
     - pass (0.681%, 266.0 mW)
   * - routing
     - open: the top-layer tool item only
     - open: the top-layer tool item only
   * - slack
     - open: see below
     - open: see below
   * - clocks
     - open: port skew in shift 1.62 ns, clock slew 512 ps at typical
     - open: port skew in shift 1.62 ns, clock slew 517 ps on 19 leaf pins
   * - electrical
     - open: 315 slew pins, 90 capacitance pins, 7 fanouts of 16
     - open: 99 slew pins, 80 capacitance pins (SRAM data outputs up to
       244 fF), 7 fanouts of 16
   * - drc
     - open: 52 markers in 6 rules (TV1.a 22, TV1.b 23, M5.b 2, TM2.bR 2,
       M2Fil.h 2, M3Fil.h 1); 1,376 bond-pad exit markers not counted
     - pass: no marker in the main and density decks; 1,376 bond-pad exit
       markers inside the kit's pad cells are noted and not counted, and the
       extra decks were not run
   * - lvs
     - fail: 26 of 27, the LVS pending row was stale (the SRAM edge faults
       are gone with the row cut)
     - pass: 26 of 26
   * - goals
     - open: 179.86 Mpixel/s against the 4-slice goal
     - open
   * - record
     - error: no recorded figures
     - not applicable in this run, which wrote the first row of
       ``runs/signoff.csv`` (``--record``)

.. list-table:: Worst slack by mode and corner in ``full-05c033f`` (``full-d848d6e`` in brackets), ns
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - -4.62 (-5.17)
     - -1.46 (-1.45)
     - 0.00 (0.00)
     - -1.03 (-1.03)
     - -0.87 (-0.87)
     - -0.73 (-0.73)
   * - shift
     - -12.11 (-12.14)
     - -8.35 (-8.37)
     - -6.36 (-6.37)
     - met (-0.24)
     - met (-0.29)
     - met (-0.32)
   * - bist
     - as func
     - as func
     - as func
     - as func
     - as func
     - as func

The worst figures are at the pins: the status pins against the locked half
core period (-4.62 ns slow), the DDR panel outputs in shift, which the
clock itself selects (-12.11 ns), and their hold against the forwarded
``panel_clk`` in func (-1.03 ns, the pad's falling edge 0.74 ns faster than
the clock pad's rising edge). Between registers the ECO took the
slow-corner setup from -5.17 to -3.33 ns (2,957 endpoints, -3,514 ns in
all), the typical corner from -0.82 to -0.27 ns, and closed register hold
in every mode and corner (from -0.32 ns). It also moved recovery from
-0.23 to -1.40 ns (90 endpoints), into the rate buffers' address registers
from the core memory reset, whose reset buffers its repair changed. In
shift, 8 paths from ``host_data`` into scan inputs miss setup at the fast
corner by up to 0.19 ns.

Own checks
----------

The scan shift and four-state simulations ran beside sign-off, and the
checklist after it (its log ends ``Checklist: 2 of 5 miss their targets:
decap electromigration``, so ``make signoff`` exits 1).

.. list-table::
   :header-rows: 1

   * - Check
     - ``full-05c033f``
   * - Scan shift, final netlist
     - pass: all ones, all zeros and alternating bits, 53,904 bits through the
       8 chains in 999 s of simulation
   * - Four-state reset check, final netlist
     - pass: 8 outputs known in all 18,900 samples
   * - Utilization (scan-replaced netlist, before repair)
     - pass: 51.76%
   * - Decap share and spread
     - share 7.35% passes; spread fails: the worst 150 um tile holds 0.38%
       of its free area at (720, 423) um against a mean of about 4.4%
       (0.09 of the mean, 0.5 wanted), in tiles along the core's west and
       south edges
   * - Spare distance
     - pass: 196 groups, worst 129.9 um
   * - Electromigration at 1.25 times the workload
     - fail: 1.117 of the limit on Metal3 at a VSS pad pin, 1.051 on the
       TopMetal2 ring straps; Metal1 rails 0.967
   * - Static drop at 1.25 times the workload
     - pass: 0.85% (VDD) and 0.84% (VSS) against 2%

The verdict of the run is ``SIGNOFF OPEN``: 24 checks pass, and every miss
in routing, slack, clocks, electrical and goals stands in
``signoff/pending``. The layout picture ``doc/images/layout.png`` is drawn
from this run's GDS.
