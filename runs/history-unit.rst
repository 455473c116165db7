Colour history and clock gates (trial-unit, trial-gates)
========================================================

Sign-off of ``full-74014a3`` missed core setup by 1.08 ns at the slow
corner, in slice 2's colour history::

    Startpoint: u_core/g_slice[2].u_slice_engine/u_pixel_predictor.history_pixel[25]$_DFFE_PN0P_
    Endpoint: u_core/g_slice[2].u_slice_engine/u_color_history.g_entry[31].u_clk_gate.u_cell
      0.4090    4.5588 ^ .../_29898_/Y (sg13g2_nand4_1)
      0.7359    6.6857 ^ .../_30197_/Y (sg13g2_nor4_2)
      0.8358    8.1662 v .../_30827_/Y (sg13g2_nand4_1)
      ...
     11.3581   data arrival time
     10.2768   data required time
     -1.0814   slack (VIOLATED)

The loop runs through about twenty gates, most of them single-drive, for
7.6 ns of the 8.333 ns period. The RTL computes the compare, a five-level
prefix OR and the gate enables, so the depth is ABC's. ORFS's speed script
ends with ``upsize`` and ``dnsize`` and no delay target, so ABC sizes each
module against that module's own slowest path, and the engine's slowest
path is not the history's. ``ABC_CLOCK_PERIOD_IN_PS`` has no effect on that
script: synthesis with 8333 and with 5500 gave byte-identical netlists.

Placement timed the loop with ideal clocks and saw +0.95 to +1.02 ns on
the gate enables. After the tree the gates are clocked well before the
registers that launch their enables: on ``full-74014a3``'s tree database
the worst path into each of the 408 clock gates was launched 0.88 to
1.32 ns after the gate's clock (10th to 90th percentile, median 1.11 ns,
OpenSTA's clock skew of each gate's worst setup path).

Trials
------

Each trial started from the RTL and scripts of 275c19a. ``trial-unit``
keeps ``color_history`` as a synthesis unit (``flow/synth_units.tcl``) and
ran to the clock tree, with 8 threads for placement and 4 for the scan and
tree stages. ``trial-hold-margin`` repeated its tree stage with hold repair
held 0.5 ns above setup. ``trial-gates`` took ``trial-unit``'s netlist and
grid database, gave every clock gate's clock pin an ideal latency of
-1.1 ns in placement, moved leaf clock buffers that stand over 100 um from
their loads (F34), and ran to global route with 4 threads (7 for global
route). The colour history figures are OpenSTA's worst slack into the 32
gate enables of each slice, on the stage's database with the flow's
placement estimate.

.. list-table:: Slow corner, clk_core between registers
   :header-rows: 1

   * - Stage
     - ``full-74014a3``
     - ``trial-unit``
     - ``trial-hold-margin``
     - ``trial-gates``
   * - instances at the floorplan, ABC buffers removed
     - 89,954
     - 89,373
     - as ``trial-unit``
     - as ``trial-unit``
   * - placement, worst slack
     - +0.107 ns
     - -0.010 ns
     - 
     - +0.026 ns
   * - placement, history gates (slices 0, 1, 2)
     - +0.95, +0.97, +1.02 ns
     - +2.57, +2.60, +2.45 ns
     - 
     - 
   * - trees, worst slack
     - -0.384 ns
     - -0.465 ns
     - -0.465 ns
     - -0.220 ns
   * - trees, total negative slack (outputs included)
     - -58.1 ns
     - -74.9 ns
     - -73.9 ns
     - -56.2 ns
   * - trees, history gates (slices 0, 1, 2)
     - -0.37, +0.54, -0.38 ns
     - +0.70, +0.98, -0.38 ns
     - +0.70, +0.98, -0.18 ns
     - +1.25, +0.91, +0.79 ns
   * - trees, hold buffers (func, capture)
     - 1,436, 197
     - 2,057, 300
     - 2,100, 300
     - 1,378, 263
   * - global route, worst slack
     - -1.213 ns
     - not run
     - not run
     - -0.879 ns
   * - global route, total negative slack
     - -135.7 ns
     - 
     - 
     - -188.5 ns
   * - global route, clk_core endpoints below 0
     - 215 (-85.0 ns)
     - 
     - 
     - 548 (-138.9 ns), 334 of them in ``panel_fmt``

In ``trial-unit`` slice 2's loop still missed after the trees, through two
delay cells of hold repair (``hold47461``, 0.91 ns, and ``hold47866``,
0.67 ns). The gates of that slice hang behind ``clksplit_54``, whose input
wire took 1.01 ns at the slow corner and 0.78 ns at the fast one, so they
were clocked 0.15 ns before their enables' launch registers at slow and
0.48 ns after them at fast, and hold repair padded the short paths from
the ``valid`` flags. Holding hold repair 0.5 ns above setup only took the
loop to -0.18 ns and left -0.093 ns of hold on ``host_rx``'s capture
flops (RSZ-0064), so it was not adopted; the long split wire stays open
as F37.

With the gates clocked early in placement, the timing-driven rounds and
setup repair worked on the gate enables, and the loop met in every slice
after the trees. The worst paths became rate control's range registers
(-0.22 ns). At global route ``trial-gates`` read -0.88 ns, with 334 lane
FIFO endpoints of ``panel_fmt`` missing::

    u_core/g_slice[1].u_spr_render/_5473_/X (sg13g2_mux4_1)   0.238 pF  1.255 ns
    u_core/u_panel_fmt/_05088_/Y (sg13g2_nand2_1)             0.190 pF  1.480 ns
    u_core/u_panel_fmt/place25514/X (sg13g2_buf_1)            0.193 pF  1.039 ns
    ... storage[15][27]$_DFFE_PP_/D                                     -0.879 slack

These are weak cells on long routes between units, which the tree stage's
placement estimate had not shown. The same sizing and pin swaps that the
ECO uses, run on the global-route parasitics of that database and
legalised with every other cell held, gave::

    == global route, resized timing, slow corner
    clk_core         worst setup slack  -0.568 ns
    tns max -53.67

from -0.879 ns and -188.53 ns, with 88 cells resized in 55 s. The route
preparation stage of e485833 does this (F35), and that stage was run once
on ``trial-gates``' tree database to the figures above.

ECO rounds (eco-rounds)
-----------------------

The ECO of e485833 (the output chains entered through a ``sg13g2_buf_4``,
F31, and a third round for electrical misses, F36) ran on
``full-74014a3``'s routed database with 8 threads (moved to 7 cores
after 54 minutes). Its second round chose a chain for every port that
meets both targets (slow setup +0.37 to +0.90 ns, fast hold +0.105 to
+0.200 ns on its own extraction). Antenna repair after the second round's
route went from 5 nets to 1 (``cfg_data[7]`` into a placement buffer) to
none, and the output chains had none. The third round found 6 drivers::

    ECO: u_core/u_panel_fmt/_08328_ (sg13g2_o21ai_1) has no stronger size and keeps its miss
    ECO: u_core/u_panel_fmt/_06548_ (sg13g2_nor2_2) has no stronger size and keeps its miss
    ECO: u_core/u_panel_fmt/_06797_ (sg13g2_nor2_2) has no stronger size and keeps its miss
    ECO: 6 drivers of slew and capacitance misses, 3 sized up

.. list-table:: ECO's own extraction at the end, slow corner
   :header-rows: 1

   * - Figure
     - ``full-74014a3``
     - ``eco-rounds``
   * - clk_core worst setup slack
     - -1.081 ns
     - -1.062 ns
   * - slew and capacitance misses on core pins
     - 12
     - 4, all at the three drivers above
   * - antenna nets
     - 1
     - 0
   * - run time
     - 77 min
     - 83 min, beside other runs

The three drivers that have no stronger size in the kit keep their misses
(10 to 50 ps of slew, 10 to 20 fF), as in ``full-8742eb2``.

Repeaters on the split buffers' wires (trial-split-feed)
-------------------------------------------------------

On ``full-e485833``'s tree database 55 of the 722 split buffers stand over
500 um from their net's driver (up to 1,338 um; 52 of 772 in
``full-74014a3``). ``trial-split-feed`` fed each split buffer through a
``sg13g2_buf_8`` every 300 um of the line from the driver (162
repeaters, 2 wires left over 500 um) and ran the tree and route
preparation stages of e485833 on ``trial-gates``' scan database with 7
threads. It read -0.236 ns after the trees (-0.220 ns in
``trial-gates``), -0.996 ns at global route and -0.638 ns after resizing
there (-0.879 and -0.568 ns), with 1,371 and 283 hold buffers (1,378 and
263), and the colour history at +1.24, +0.73 and +0.79 ns after the trees.
Setup came out slightly worse and hold no better, so the change was not
kept, and F37 stays open.

Adopted and not run
-------------------

Commit e485833 took F31 to F36 into the flow, and ``full-e485833`` built
them from a clean checkout (``full-e485833.rst``): the colour history
meets there, and the worst path moved to a late branch of the clock tree
(F37). Not run on the trials:
detailed routing, the ECO and sign-off of ``trial-gates``, and the scan,
four-state and BIST simulations of its netlist. ``trial-unit`` and
``trial-hold-margin`` were not taken past the trees. The thread counts of
the trials differ from ``make``'s 8, so their figures are not those of a
build.
