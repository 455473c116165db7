Supply current density and decap spread
=======================================

The checklist of ``full-05c033f`` missed two targets: current density at
1.25 times the workload (worst 1.117 of the technology LEF's DC limit, on
Metal3 at a VSS pad pin, and 1.051 on TopMetal2 at the west VSS pad) and
the decap spread (the worst 150 um tile at 0.09 of the mean density). Both
were traced to the checklist script and the decap step, not to the grid.
The grid is unchanged, so the static drop of ``full-05c033f`` stands.

Current density
---------------

The worst rows of the sign-off current files are both at steps between
two shapes, where the script took the narrower end's short side as the
width:

.. code-block:: text

   TopMetal2,135.0000,1409.0000,TopMetal2,141.5000,1409.0000,4.037e-02
   Metal3,289.0000,1367.0000,Metal3,289.0000,1409.0000,3.574e-03

The first carries the whole of ``u_pad_vss_0``'s 40.4 mA from its bond pad
into the pad cell's TopMetal2 pin, a strip 3 um deep and 70 um long beside
the bond pad. The current crosses the strip's 70 um side, but the script
held it to 3 um (48 mA). The second runs along the pad ring's Metal3 rail,
18 um wide, from a 2 um I/O filler (``sg13g2_Filler400``) into the pad, and
was held to the filler's 2 um length. Neither is a grid wire. The script
now measures a step, like a wire, square to the segment: across the
narrower of the two ends for a horizontal or vertical segment, and at the
short side only for a slanted one. Bond pads (cover cells) now count with
the pad pins, where the first row had been put among the ring straps.

The same sign-off current files (``full-05c033f``, ``ir/``) were read again
with the changed script:

.. list-table:: Worst ratio to the DC limit at 1.25 times the workload, ``full-05c033f``
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Where after
   * - Metal1
     - 0.967
     - 0.967
     - VSS, core grid (2661.0, 1587.8)
   * - Metal2
     - 0.434
     - 0.072
     - VSS, rail end past the core (2826.3, 1587.6)
   * - Metal3
     - 1.117
     - 0.169
     - VDD, pad ring rail (2921.0, 2155.0), 18 um
   * - Metal4
     - 0.982
     - 0.169
     - VDD, pad ring rail, 15.8 um
   * - Metal5
     - 1.117
     - 0.169
     - VDD, pad ring rail, 18 um
   * - TopMetal1
     - 0.805
     - 0.373
     - VSS, pad ring (2804.3, 2923.9)
   * - TopMetal2
     - 1.051
     - 0.079
     - VSS, pad connection (320.0, 1415.7), 13.33 um
   * - vias (all)
     - 0.042
     - 0.042
     - TopVia2, core grid
   * - verdict
     - FAIL 1.117
     - PASS 0.967
     -

Every core-grid and via figure is the same as before. The correct figure for
the bond pad step is 40.4 mA x 1.25 over 16 mA/um x 70 um, or 0.045. The
pad-to-ring straps (13.33 um on TopMetal2) are at 0.079 and the rings
lower still, so the pad connections and the ring were not widened. A wider
ring or strap would move the TopVia1, Metal5 and TopMetal2 shapes that the
grid trims keep clean of TV1, M5.b and TM2.bR.

The worst figure left, 0.967, is a slanted row from a Metal1 rail into the
VSS pin of an ``sg13g2_inv_1`` at (2660.6, 1587.6). It carries 0.20 mA of
rail current that the solver passes through the cell's 0.26 um pin finger.
The rail rows themselves peak at 0.23 mA (0.66 of the 0.44 um rail).

The script was seen to fail on a bad input. With the bond pad row of
``VSS.current.csv`` raised from 40.4 mA to 1.21 A, it reports::

   FAIL current density at 1.25 times the workload's currents: worst 1.352 of the limit on TopMetal2 (VSS pad pins, 138.2, 1409.0)

Decap spread
------------

The decap step spreads its cells over each row at 0.044 um per um of free
row, but it owed a whole gap's share at the gap's west end. A gap of 470 um
in the south band (cells at 6% of the row) took seven cells at its west end
and nothing beyond, so the sparse tiles along the core's edges held 0.4% of
their free area. A cell now goes in only once the row passed up to its east
end owes it, and the step skips to the site where that happens. With that
alone the edges came up to the mean, and the channel tiles beside the rate
buffers came last at 1.6% (0.36 of the mean). Their rows run at 80% to 88%
use, and in the worst of them only 88 of 752 free sites lay in gaps that
hold a decap with a free site on both sides. Where more than one
``sg13g2_decap_8`` is overdue at a gap, that gap is now used up to its
edges.

A trial that instead forced the overdue decap into full rows and legalized
them moved cells up to 198 um, and global routing stopped with 62 tracks of
overflow at the east channel (GRT-0116), so it was dropped.

Each version ran the route-prep stage on a copy of ``full-05c033f``'s
``cts.odb``, with ``BUILD_DIR=build/pwr/... openroad -exit -no_init
-threads 4 flow/route_prep.tcl``, and was measured with the checklist's
``decap.py``. The stage's log gives::

   Decap cells: 19598, 195197 um2, 8.0% of the cell area, 8708 of them against a cell
   PASS decap spread, worst tile 0.75 of the mean against at least 0.5

.. list-table:: Route-prep stage on ``full-05c033f``'s clock trees
   :header-rows: 1

   * - Figure
     - ``full-05c033f``
     - East-end rule only
     - Final
   * - decap cells
     - 23,594
     - 19,106
     - 19,598
   * - decap share of cell area
     - 7.39%
     - 7.40%
     - 7.40%
   * - mean density of free area
     - 4.41%
     - 4.41%
     - 4.40%
   * - worst tile
     - 0.38% at (720, 423) um
     - 1.60% at (2520, 1473) um
     - 3.29% at (570, 2373) um
   * - worst tile over mean (0.5 wanted)
     - 0.09
     - 0.36
     - 0.75
   * - best tile
     - 10.88%
     - 8.29%
     - 5.24%
   * - global route overflow
     - 0
     - 0
     - 0
   * - antenna diodes, violations left
     - 619, 0
     - 547, 0
     - 584, 0
   * - clk_core setup after global route, registers only
     - -3.545 ns
     - -3.701 ns
     - -3.473 ns
   * - total negative slack after global route
     - -918 ns
     - -1,376 ns
     - -1,536 ns

The timing of ``full-05c033f`` was taken with the constraints of that
commit. Both new runs read the present constraints, in which the status
outputs are timed differently, so only the last two columns compare. A
third version (the crowded gaps chosen by what is owed at the gap's end)
gave -3.687 ns and -929 ns. The total slack after global routing thus moves
by several hundred nanoseconds between decap placements that differ only
in small gaps, and no trend was found. Routing and the timing ECO decide
the real figure.

Not checked
-----------

- No full build ran with these changes. Sign-off's ``ir`` output, which the
  current density check reads, comes from ``full-05c033f``. The static drop
  of that run, 0.68% (VDD) and 0.67% (VSS) at the workload against 1.6%,
  was not measured again, since the grid is the same and decap draws only
  leakage.
- Detailed routing, the ECO stage and DRC did not run on the new decap
  placement. Of the 19,598 decap cells, 8,708 now stand against a cell or
  a row end, which leaves the ECO's sizing less room beside them.
- The current files leave out the pad cells' own metal past their pins and
  the bond pads, so the pad cells are not judged.
