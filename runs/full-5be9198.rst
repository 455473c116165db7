Full build of the put-off repair (full-5be9198)
===============================================

``full-5be9198`` is the layout of both frame start repairs: that of
7eb6dde (a set is put off only when it changes a panel timing value or is
the first after a reset, and a put-off frame keeps its place behind a
newer ``COMMIT`` when a chunk came between the two) and that of e2761e9,
in which ``frame_ctrl`` copies a newer ``COMMIT`` in the put-off state only
when no chunk followed the put-off set's ``COMMIT``. Before e2761e9 a
rate buffer could be empty at the vsync after the put-off copy although a
chunk had come between the two ``COMMIT`` packets, since the last rows of
the frame before follow the put-off set's ``COMMIT`` and are read before
its copy. The newer set was then copied over the put-off one and decoded
its frame (``bench-frame-start``, the put-off chain of ``commit``).

It was built by one ``make FLOW_THREADS=12 signoff`` from a clean checkout
of 5be9198, pinned to cores 0 to 11, from 16:43. The flow is that of
b736abe (host test line buffers, output chain boxes), the first build of
it past the tree stage. During the tree stage the checkout was moved on to
25a9daf (``git pull --ff-only``), which changes only the testbench, the
documents and the run records, and no input of a flow stage. The sign-off
step therefore ran the bench with the put-off chain. 12 threads against
the 8 of earlier builds change the results of the placer and router, so
this build repeats only at ``FLOW_THREADS=12``.

.. list-table:: Stages (flow's own timing, slow corner, clk_core)
   :header-rows: 1

   * - Stage
     - ``full-7eb6dde``
     - ``full-5be9198``
   * - placement
     - -0.403 ns, TNS -110 ns
     - -0.535 ns, TNS -163 ns
   * - clock-tree stage
     - -0.125 ns; 1,771 func and 170 capture hold buffers
     - -0.156 ns; 2,024 func and 93 capture hold buffers
   * - route preparation
     - -0.831 ns, then -0.024 ns after resizing; 0 overflow
     - -1.224 ns, then -0.065 ns after resizing; 0 overflow
   * - detailed routing
     - 0 violations
     - 0 violations; 208 nets over the antenna ratio, 1 left after three
       rounds
   * - ECO, routed and extracted
     - -0.390 ns
     - -0.336 ns
   * - ECO, first round
     - -0.613 ns; 553 func and 41 capture hold buffers
     - -0.677 ns; 659 func and 148 capture hold buffers
   * - ECO, after the third round
     - -0.293 ns
     - -0.065 ns
   * - stage time, ECO
     - 9,029 s (8 threads)
     - about 5,600 s (12 threads)

The route stage again ended its three antenna rounds with one net over
the ratio, now a delay cell's input in the host receiver's hold chain:

.. code-block:: text

   Net: u_core/u_host_rx/net49336
     Pin:   u_core/u_host_rx/hold51134/A (sg13g2_dlygate4sd3_1)
       Layer: Metal2
         Cumulative area ratio:  263.92
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net's driver (``hold49337``, at y 1,735 um) stands 144 um above its
load (y 1,591 um), and the run between them is on Metal2. The three
diodes that the rounds placed beside the load are joined above Metal2, so
they do not count for that layer. A trial on a copy of ``route.odb``
(3 threads, not part of the flow) ran the resizer's own
``repair_antennas -jumper_only -allow_congestion``. It found the
violation (``GRT-0012``) but changed nothing, and after a detailed route
(0 violations) the ratio was still 263.92. The ECO routes every net again,
and its rounds left none: 21 nets after its first detailed route, 1 after
the first round and 0 after the second, 11 and then 0 after its second
detailed route, and 0 after its third.

The ECO ended with all 31 used panel outputs and ``host_credit`` at
positive slack on its own extraction, 5 below the targets of 0.25 ns setup
and 0.10 ns hold:

.. code-block:: text

   ECO: panel_data[29]     0.201   0.183  below target
   ECO: panel_data[28]     0.646   0.045  below target
   ECO: panel_data[24]     0.604   0.094  below target
   ECO: panel_data[1]      0.175   0.282  below target
   ECO: panel_data[0]      0.013   0.321  below target
   ECO: 41 output ports timed on the final extraction, 5 below the targets of 0.25 ns setup and 0.10 ns hold, 0 with negative slack

Sign-off
--------

Sign-off ran from 19:52 in the same ``make signoff`` and ended at about
21:25 with SIGNOFF FAIL, 24 checks passed, and ``make signoff`` exited
with 1. Its timing reports (``timing/MODE/CORNER/sta.tsv``) read:

.. list-table:: Worst slack, ns (slow / typical / fast)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, bist
     - -0.065 / 0 / 0
     - +0.145 / +0.139 / +0.062
   * - shift
     - 0 / 0 / 0
     - +0.145 / +0.139 / +0.062
   * - capture
     - 0 / 0 / 0
     - +0.093 / +0.092 / +0.062
   * - outputs (func)
     - +0.013 (``panel_data[0]``) / +1.549 / +2.220
     - +0.853 / +0.318 / +0.045 (``panel_data[28]``)

A setup figure of 0 is a lockup latch's borrowing. Recovery is +1.609 ns
(slow) and removal +0.264 ns (fast). Every panel output meets in setup and
hold, against three setup misses and one hold miss in ``full-7eb6dde``.
This is the first build with the output chain boxes, and its ECO timed the
outputs again on the extraction after its last route. Where each chain
stands against its box was not read. The failed checks:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 259 s
           fail pending/nets: nothing fails under the pending row hydrangea:antenna:nets: remove the row
   FAIL  electrical   29 of 37 items passed, 1725 s
           fail slew/func/slow_1p08V_125C: 16 pins over; worst u_core/g_slice[2].u_rate_buffer/u_rb_mem.g_256x64.u_macro/A_DIN[3] 0.8946 ns (at most 0.5952), [...]/u_rb_mem.g_256x64.u_macro/A_BIST_DIN[32] 0.7488 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 1 pins over; worst [...]/u_rb_mem.g_256x64.u_macro/A_DIN[3] 0.5206 ns (at most 0.476)
           (and the same in shift, bist and capture)
   FAIL  slack        70 of 76 items passed, 1732 s
           fail pending/output_setup/func/slow_1p08V_125C: nothing fails under the pending row [...]: remove the row
           (and the same for output_setup in bist and output_hold in func and bist)
           fail setup/func/slow_1p08V_125C: -0.065324 ns (at least 0), [...]u_pixel_predictor.above[184]$_DFF_PN0_/Q to [...]u_pixel_predictor.g_component[2].blend_b[2]$_DFFE_PN0P_/D; 10 of 37547 endpoints miss, by 0.4632 ns in all
           (and the same in bist)
   OPEN  routing      5 of 6 items passed, 3573 s

Antenna failed only on the row of ``full-7eb6dde``'s last net: no net of
this layout breaks a ratio. The five rows under which nothing failed are
removed. Of the ten setup endpoints, three are in slice 1's pixel
predictor (``blend_b[2]``, ``blend_e[0]``, ``blend_b[4]``, from
``above[184]``), six are BIST data inputs of slice 0's rate buffer SRAM
(``A_BIST_DIN[32]`` to ``[37]``, -0.056 ns, from the falling-edge
``bist_data_n`` register) and one is in slice 0's rate control
(``range_min_qp[2]``, -0.017 ns). The ECO's own extraction read the same
-0.065 ns. The 16 slew pins are SRAM inputs behind wire buffers of the
ECO (see the trial below), and the ECO's last report lists them too. Both
are new in this layout. ``full-7eb6dde`` met electrical in full.

=================== ===================================================
Check               Result
=================== ===================================================
LVS                 pass, 26 of 26, 5,126 s
DRC                 pass, 3 of 3 (fill density included)
antenna             no net over a ratio; fail on the stale row only
IR                  pass, 0.790% (VDD) and 0.750% (VSS) at the workload
power               274.93 mW at the workload
cells               94,187 logic cells, 17,978 registers
bench               17 of 17, 12 runs, 179.86 Mpixel/s
coverage            lines 99.48%, branches 99.53%
mutants             26 of 30 (86.7%), control 20 of 20
gate-level bench    24 of 24
equivalence         pass, 6 of 6
crossings           14 of 14
clocks              32 of 32, port skew 0.671 ns, clock-pin slew
                    56.5 ps at most
=================== ===================================================

The mutant survivors are the four of earlier runs (``panel_config``
line 88, ``sram_sp`` line 193, ``spr_filter`` line 94, ``lane_unpack``
line 36). The lock check read N/A, since the clean checkout stood outside
the project's folder; ``signoff lock`` in the project passed.

The project's own checks beside it passed: ``SCAN PASS`` (54,336 bits
out of 8 chains, 17,977 scan flops), ``XCHECK PASS`` (8 outputs known in
all 18,900 samples), ``BIST PASS`` (done after 5,155 cycles, the stuck
copy failing as expected) and the hand-off views read back. The checklist
met all 5 of its targets:

.. code-block:: text

   PASS utilization 52.94% against 52% +-1 (spare area estimated)
   PASS decap share 7.36% against at least 6%
   PASS decap spread, worst tile 0.57 of the mean against at least 0.5
   PASS every logic cell within 150 um of a spare group, worst 132.2 um
   PASS current density at 1.25 times the workload's currents: worst 0.947 of the limit on Metal1 (VSS core grid, 456.2, 1436.4)
   PASS VDD static drop 0.987% at 1.25 times the workload's power against 2%
   PASS VSS static drop 0.938% at 1.25 times the workload's power against 2%

Utilization reads 52.94% against 53.12% in ``full-7eb6dde``, on a
synthesis of this RTL at 12 threads; the CI placement of 25a9daf, at 8
threads, reads 52.94% as well. Which cells went was not traced. The
current density check still reads rows through pin tabs as grid (its
worst row here is a Metal1 piece of the VSS core grid), and the rail trim
of ``flow/grid_trim.tcl`` matches no name, as recorded in
``full-7eb6dde``.

Not done
--------

- No ECO on the routed database was run for the four register setup
  endpoints or the slew pins, since a new final database and a second
  sign-off (about 95 minutes) did not fit the time left.
- The layout picture (``doc/images/layout.png``) was drawn by
  ``flow/picture_gds.py`` from this run's final GDS, outside ``make``,
  while sign-off ran.

Timing-only trial of the slew misses (sizing-full-5be9198)
----------------------------------------------------------

The 16 SRAM pins over their slew limit hang on five nets, each driven by a
wire buffer of the ECO's repairs: ``wire52635`` (``buf_1``, spr_mem 1
``A_BIST_DIN[8]`` and ``[9]``), ``wire52636`` to ``wire52638`` (``buf_2``,
rb_mem 0 ``A_BIST_DIN[32]`` to ``[46]``, nets of 9 pins across about
500 by 260 um) and ``u_core/wire52643`` (``buf_2``, rb_mem 2 ``A_DIN[3]``,
about 360 um below the pin). A session on a copy of ``eco.odb`` with the
ECO's extraction (3 threads, not part of the flow) read the same 16 pins
over the limit. With the five buffers changed to ``sg13g2_buf_8`` in place,
without legalization or new wires, it read none, and clk_core's misses
fell from ten endpoints to four:

.. code-block:: text

   A_BIST_DIN[32]   -0.06 ns as built,  +0.69 ns with buf_8
   A_BIST_DIN[40]   +0.13 ns as built,  +0.76 ns with buf_8
   blend_b[2]       -0.07 ns (slice 1's pixel predictor, unchanged)
   blend_e[0]       -0.04 ns
   range_min_qp[2]  -0.02 ns (slice 0's rate control)
   blend_b[4]       -0.00 ns

The wider cells still have to be legalized and their nets routed again,
and the four register paths need setup repair, so this is the start of an
ECO on the routed database and no result of one.
