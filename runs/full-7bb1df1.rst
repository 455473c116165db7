Fourth full pass, on the redrawn floorplan
==========================================

Run ``full-7bb1df1`` took the redrawn three-slice floorplan (the trial
``floorplan-2``, the project's floorplan since 40d5c46) through every stage
on 8 threads, with ``make signoff`` from the route stage on. RTL and
synthesis scripts are those of ``full-c15ae77``, so the run started from
that run's synthesized netlist (89,187 cells) instead of synthesizing
again. The stages up to the clock trees ran on 40d5c46, whose scripts
7bb1df1 keeps, and the route-prep stage and everything after it on
7bb1df1. Run ``floorplan-3a`` is the same flow with the timing-driven
placement at the trial's target density of 0.82. It was stopped in global
route.

Placement density
-----------------

At 0.82 placement read +0.14 ns between registers, but the clock-tree stage
ended at -5.35 ns:

.. code-block:: text

   floorplan-3a, clock-tree stage
   == clock tree, after capture hold timing, slow corner
   clk_core         worst setup slack  -1.256 ns, registers only
   total displacement     680937.3 u
   max displacement          274.5 u
   delta HPWL                    9 %
   == clock tree timing, slow corner
   clk_core         worst setup slack  -5.352 ns, registers only

The worst path, from ``convert_co[2]`` to ``rgb_b[3]`` in engine 0, lies
below ``lb_mem`` 0's pin edge. Legalizing the 2,367 hold buffers of
``func`` and ``capture`` moved its cells by up to 287 um (``_40994_`` from
y 2,393 to 2,680 um), and its drivers then saw slews of up to 2.29 ns.
Counted in tiles of 50 um, the core had 349 tiles over 75% cell area after
the scan and tree stage and 623 after the clock-tree stage. The trees, the
hold buffers and repair add about 9,000 cells after placement, most of them
beside flops, and at 0.82 there was no room for them. Timing-driven
placement now runs at 0.70.

.. list-table:: Slow corner, ``clk_core`` between registers, flow's estimate
   :header-rows: 1

   * - Stage
     - ``full-c15ae77``
     - ``floorplan-3a`` (0.82)
     - ``full-7bb1df1`` (0.70)
   * - Placement
     - -0.39 ns (TNS -102 ns)
     - +0.14 ns (TNS -99 ns)
     - -0.07 ns (TNS -99 ns)
   * - Clock trees, before the last legalization
     - 
     - -1.26 ns
     - -0.35 ns
   * - Clock trees
     - -0.52 ns (TNS -72 ns)
     - -5.35 ns (TNS -329 ns)
     - -0.47 ns (TNS -56 ns)
   * - Largest move in the last legalization
     - 
     - 274.5 um
     - 241.4 um (average 2.6 um)
   * - Hold buffers, ``func`` and ``capture``
     - 1,461 and 1,612
     - 1,429 and 938
     - 1,684 and 1,295

Global route
------------

The route-prep stage of the first attempt stopped with GRT-0116 after its
50 rounds:

.. code-block:: text

   Metal2          572796        231585           40.43%             0 /  1 / 13
   Metal4         1411961        279693           19.81%             0 /  1 / 30
   Total          4916259       1157423           23.54%             0 /  2 / 43
   [INFO GRT-0018] Total wirelength: 11401473 um
   [ERROR GRT-0116] Global routing finished with congestion.

A diagnostic global route of the same clock-tree database, stopped after
10 rounds, left 1,333 tracks, 1,160 of them in gcells of no capacity over
and beside ``rb_mem`` 0 and the gap to ``rb_mem`` 1. The spine of
``rb_mem`` 0, ``rb_mem`` 1 and ``lb_mem`` 1 spans the core from band to
band, and the only way across it besides the bands is the 84 um between
the halos of ``rb_mem`` 0 and ``rb_mem`` 1. 624 nets cross the spine's
rows, among them 88 scan-chain links, 82 clock nets and 57 reset and
``scan_en`` tree nets, which the trial ``floorplan-2`` did not have at
global route. After 50 rounds the last 43 tracks lay at the spine's west
end and at the gap (F14 in the *Design review*).

Two changes were tried on the same database, each from the clock-tree
database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow after the last round
   * - first attempt
     - none, 50 rounds
     - 43
   * - ``c``
     - gaps at an adjustment of 0.15 on Metal2 and Metal3, 50 rounds
     - 438, partly in the pad ring
   * - ``b``
     - gaps as in ``c``, 100 rounds
     - 238

Lowering the gap's adjustment only moved the overflow, so it is not in the
flow. The route-prep stage now passes up to 100 tracks of overflow to
detailed routing and stops above. The bound was shown to fail on trial
``c``'s congestion report (``global route left 438 tracks of overflow (100
allowed)``). The run then hung in antenna repair on the global routes:
each repair round routes the changed nets again with the global router's
50 rounds against the remaining overflow, and the first round had not
ended after 30 minutes. Antennas are now repaired after detailed routing
only, and those rounds, like the ECO's incremental global route, stop the
global router after 5 rounds and accept the overflow.

Timing at global route
----------------------

On the global routes the worst register path lost 7.4 ns against the
clock-tree stage's placement estimate:

.. code-block:: text

   == global route timing, slow corner
   clk_core         worst setup slack  -7.898 ns, registers only
   tns max -1935.78
   u_core/g_slice[1].u_slice_engine/u_substream_demux.prefix_bits[0]$_DFFE_PN0P_/D  11.92  19.82  -7.90 (VIOLATED)

The same endpoint reads +0.44 ns on the placement estimate of the
clock-tree database. A global route of that database with 10 rounds shows
where the time goes on the worst path of engine 1's substream
demultiplexer (``read_slot[2]`` to ``prefix_bits[5]``, -4.30 ns there):

* the nets of the read slot's select and its first buffers carry 0.31 to
  0.35 pF each, and a ``nor2b_1`` drives 0.28 pF with 2.73 ns of delay, so
  the routes of these nets run about four times their placed length;
* the read slot's register is clocked 4.78 ns after the clock's edge and
  the prefix register 3.50 ns after it, 1.28 ns of skew against the path.

Engine 1 lies between ``spr_mem`` 1 and the spine, and its nets are routed
round the congestion that F14 describes. The trial ``floorplan-2`` read
-2.48 ns at global route without the trees, the hold buffers and the scan
chains. The path's detours and the skew at the demultiplexer's gated
registers were not traced further in this run.

Detailed routing
----------------

With the 43 tracks of overflow passed on, detailed routing went from
35,780 violations after its first pass to 27 after the fourth and ended
its 64 rounds at 8, in 41 minutes. The first antenna round then stopped
the stage:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8.
   -- detailed route done at 2459 s
   Antenna round 1: 206 nets over the ratio
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: route.tcl, 34 GRT-0232

The incremental global route of ``repair_antennas`` refuses the spine's
congestion even with congestion allowed, and the stage wrote no database,
so the 41 minutes of routing were lost. From cc69ad4 the route stage
writes the detailed routes before antenna repair and keeps them when a
repair round stops. The route stage was run again at cc69ad4 (same
scripts up to the antenna rounds) to keep a routed database.

Floorplan check
---------------

The floorplan check now reads its open items from ``signoff/pending``: a
rule listed there as ``floorplan_<rule>`` still prints MISS with the item's
name, and only misses that are not listed fail the check. On the CI
placement of 84aac2a (``make ci-flow``, placement at 0.70) it gave:

.. code-block:: text

   MISS pin_side u_core/g_slice[0].u_rate_buffer/u_rb_mem.g_256x64.u_macro slice 0: 4779 cells beyond the pin edge, 1849 beyond the opposite edge (open item floorplan_pin_side)
   MISS regions_kept                 26 regions with cells, worst rate_buffer_0 with 0.0% of its cells inside (open item floorplan_regions_kept)
   MISS registers u_core/g_slice[1].u_rate_buffer/u_rb_mem.g_256x64.u_macro 88 input flops, 58 beyond 150 um (worst 775 um), A_DOUT spans up to 112 um (limit 80 um) (open item floorplan_registers)
   Floorplan check: 0 misses, 11 more listed as open items

With ``floorplan_registers`` taken out of a copy of the list (``PENDING=``
pointing at the copy), the CI placement of ``floorplan-3a`` gave ``Floorplan check: 8
misses, 2 more listed as open items`` and exit status 1. The merge of the
trial's check into the project's had first dropped the ``tree_`` and
``sram_out`` cells from the added cells and the delay cells from the
``scan_en`` trace (``0 of 17845 scan enables reach the scan_en pad``),
which the merged script keeps.

The run again at cc69ad4 repeated the routing to the same 8 violations in
45 minutes, stopped antenna repair on the same error and kept the routes:

.. code-block:: text

   -- detailed route done at 2712 s
   Antenna round 1: 206 nets over the ratio
   Antenna repair stopped: GRT-0232

Routed timing
-------------

The ECO stage's extraction (the kit's rules, the technology LEF's cut
resistances, capacitance scaled 1.12 at the slow corner, which matched
sign-off's on ``full-05c033f``) was run on that routed database alone,
without the ECO's repairs:

.. code-block:: text

   == routed, extracted timing, slow corner
   clk_core         worst setup slack  -8.323 ns
   clk_host         worst setup slack   0.007 ns
   host_credit_clk  worst setup slack  -1.346 ns
   panel_clk        worst setup slack  -2.061 ns
   asynchronous     worst setup slack   1.375 ns
   tns max -1772.12

The worst register path ends at the same ``prefix_bits[0]`` of engine 1's
substream demultiplexer as at global route. The redrawn floorplan is
therefore 3.2 ns worse between registers than ``full-05c033f`` was before
its ECO (-5.17 ns), although it routes where the old floorplan no longer
did with the current flow.

ECO, GDS and sign-off
---------------------

The ECO, the final database, the GDS and ``make signoff`` then ran on
this routed database with the flow of d546697 (ECO on 8 threads, sign-off
with ``SIGNOFF_JOBS=8``). The ECO first stopped twice: setup repair's pin
swaps on a gate fed by a held reset tree net (ODB-0373) and hold repair
on a buffer whose loads were held tree buffers (RSZ-3009, "no loads
specified"). It now holds the trees only while repair_design runs.

.. code-block:: text

   full-7bb1df1, ECO
   repair_timing setup: WNS -4.878 -> -4.688 ns (911 resized, 269 pin swaps)
   ECO: 3881 cells resized or added, 6855 nets changed
   -- detailed route done at 3913 s      (6 violations at the end)
   Antenna round 1: 259 nets over the ratio
   Antenna repair stopped: GRT-0232
   == after ECO, extracted timing, slow corner
   clk_core         worst setup slack  -3.122 ns, registers only
   tns max -1772.12 before the ECO, -703.73 after

Sign-off ended SIGNOFF FAIL. Five checks could not read the final netlist:

.. code-block:: text

   layout/final.v:137918: ERROR: Cannot add cell `\clksplit_0' because a
   signal with the same name was already created at layout/final.v:4271

The scan stage had named each tree net after its buffer and the clock-tree
stage each split net after its buffer: 5,603 nets shared a name with an
instance (F15 in the design review). That stopped structure, crossings,
equivalence, the RTL-against-netlist check, gate simulation and power and
IR, and the scan shift, four-state and memory BIST simulations of
``make signoff``; the parasitics check also found 5,553 of those nets
without parasitics, so its timing left them unloaded. The hand-off views
did not build in this run: ``make handoff`` ran as a sub-make without the
command line's ``-o`` options and started to rebuild the placement.

A script then renamed the 5,603 nets of a copy of the final database
(``_net`` after the name, as the flow now does), wrote its netlist, and
sign-off ran on that copy for the checks that had stopped and for timing
(``--only rtl,structure,crossings,equiv,gatesim,power,ir`` and
``--only parasitics,slack,clocks,electrical``, each with its own
``--out``), with the project's simulations and checklist on it. The GDS
is the run's own. These figures are therefore of a repaired copy, not of
``make signoff``:

.. list-table:: full-7bb1df1 after the ECO, nets renamed, sign-off's figures
   :header-rows: 1

   * - Check
     - Result
   * - structure, equivalence, crossings, RTL against netlist
     - pass (7, 6, 9 and 6 items)
   * - gate simulation
     - 20 of 20 runs pass
   * - power, IR
     - 271.6 mW on ``workload``; drop 0.74% (VDD) and 0.69% (VSS)
   * - parasitics
     - pass at all three corners
   * - setup, func, slow / typical / fast
     - -3.63 / -0.45 / 0.00 ns (worst: engine 1's ``prefix_bits[1]``)
   * - hold, func, slow / typical / fast
     - -0.26 / -0.34 / -0.51 ns between registers (3 endpoints at the
       slow corner, engine 1's rate buffer and demultiplexer)
   * - output hold against ``panel_clk``
     - -0.93 / -0.80 / -0.68 ns, 30 of 36 DDR outputs
   * - recovery, slow
     - -2.97 ns, core reset release into engine 2's line-buffer write
       registers (-1.41 ns while the tree nets had no parasitics)
   * - shift
     - setup met; hold -0.03 ns at the fast corner (9 scan inputs in the
       demultiplexer)
   * - capture, slow
     - setup -6.89 ns from ``scan_en`` into the 690 falling-edge scan
       enables; hold -3.65 ns from ``host_data`` into the link capture flops
   * - output setup in shift and capture
     - met: the DDR select change of R15 holds (sign-off asks to remove
       the pending row)
   * - clocks
     - clock pin slew 1,076 ps at typical (252 of 17,869 pins over
       150 ps); port skew 1.60 ns in shift, 4.37 ns in capture
   * - electrical, slow
     - 247 slew pins over (worst 6.43 ns in rate buffer 1), 33 capacitance
       pins over (worst 880 fF)
   * - routing
     - 0 opens; 3 shorts (supply to ``spr_mem`` 0's ``addr_n[0]`` on
       Metal3, supply to a clock net on Metal5 over rb_mem 1), 76 nets
       above Metal5 (the tool row)
   * - DRC
     - Metal2 fill ratio under 25% in 5 windows of 800 um (M2Fil.h)
   * - LVS
     - one short, VDD with VSS and ``clknet_8_103_0_clk_core_in_regs``
       at a clock buffer at (2,139.6, 1,166.1) um, the clock net that the
       router's Metal5 shorts touch
   * - antennas
     - 259 nets over the ratio (repair stopped)
   * - scan shift, four-state check, memory BIST
     - pass: 53,928 bits through 8 chains; 8 outputs known in all
       samples; BIST from mid-frame done and pass, and the copy with
       ``rb_mem`` 0's ``A_BIST_DIN[0]`` tied low done with fail (5,155
       cycles)
   * - checklist
     - utilization 51.79%, decap 7.26% with worst tile 0.48 of the mean
       (0.5 wanted), spare distance 125.3 um, EM 0.861 of the limit, drop
       at 1.25 times 0.93% (VDD) and 0.87% (VSS)

The recovery miss comes from the ECO: with the trees no longer held
during its repairs, hold repair put six delay cells (``hold49716`` to
``hold49720``, 0.85 to 1.42 ns each at sign-off) into the core reset tree
for removal checks, which sign-off passes with margin. The ECO now leaves
the flops' reset pins out of hold repair. Run up to its repairs on the
same routed database, the ECO's own recovery report went from +0.62 ns
(worst, ``lb_wdata[8]`` of engine 2) to +1.37 ns, with no delay cell in a
reset tree.

Metal2 fill: the five failing windows of 800 um over the north engines
read 22.39 to 24.97% (25% wanted). With the 2 and 1 um fill tiles of
Metal2 and Metal3 at the kit's 0.42 um spacing, ``flow/fill.py`` was run
again on the run's sealed GDS and sign-off's DRC on the result (``--only
drc``, its own ``--out``): each window rose by 0.16 to 0.2 points, one
passed, and four still miss, the worst at 22.55% over x 800 to 1,600 um.
Fill alone cannot close them; the router puts little Metal2 there (its
global-route capacity on Metal2 is cut by 65%).

The own antenna repair (``flow/antenna.tcl``) was tried on the ECO's
database in a session of its own: one round put 287 diodes on 287 pins of
259 nets, routed them again in 21.5 minutes, and left 17 nets over the
ratio and one router violation.

Route stage with the own antenna repair (build full-d546697)
--------------------------------------------------------------

The stages from the scan stage on ran again at d546697 from this run's
placement (placement scripts unchanged since 40d5c46), on 8 threads, to
test the net names and the antenna repair in the route stage. The clock
trees gave the same -0.47 ns (TNS -56 ns) and the same 1,684 and 1,295 hold
buffers; global route left 31 tracks of overflow and read -11.51 ns
between registers (-7.90 ns in the first run: the spine's detours vary
between runs of the router). Detailed routing ended at 1 violation after
48 minutes, and the antenna rounds went:

.. code-block:: text

   Antenna round 1: 203 nets over the ratio
   Antenna diodes placed: 220 on 220 pins of 203 nets
   -- antenna round 1 done at 4157 s
   Antenna round 2: 14 nets over the ratio
   Antenna diodes placed: 15 on 15 pins of 14 nets
   -- antenna round 2 done at 5326 s
   Antenna round 3: 2 nets over the ratio

Each round's detailed routing took about 20 minutes. The third round's
routing, the ECO and the later stages did not run before the session's
end.

Not run
-------


The hand-off views were not built on this run. No figure of this run is of a passing sign-off. The detours and
the clock skew of engine 1's demultiplexer were not traced beyond the
worst path.
