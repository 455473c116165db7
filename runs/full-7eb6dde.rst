Full build of the frame start repair (full-7eb6dde)
===================================================

``full-7eb6dde`` is the layout of the repaired frame start (*Design
review* F47, ``bench-frame-start``): a set is put off to a later vsync
only when it changes a panel timing value or is the first after a reset,
and a put-off frame keeps its place behind a newer ``COMMIT`` when a chunk
came between the two. The RTL changes are in ``frame_ctrl`` and
``pkt_demux`` only, and the flow is that of 9f0a74c with its two ECO
legalisation fixes. It was built by one ``make signoff`` from a clean
checkout of 7eb6dde, on 8 threads, from 03:58. Before the sign-off step the
checkout took the testbench of d5009ad (``git checkout`` of ``tb/`` and
``tests/``), which adds the frame start checks and reads no flow input.
Cores were widened from 0-7 to 0-14 during the ECO, with threads and jobs
unchanged.

An earlier start, ``full-de62c23`` (clean checkout of de62c23, from 03:15),
carried the first form of the repair. It was stopped by hand in the
clock-tree stage at 03:57, after a probe showed that form deciding a frame
with the older set (``bench-frame-start``). Its placement read clk_core
-0.504 ns.

.. list-table:: Stages (flow's own timing, slow corner, clk_core)
   :header-rows: 1

   * - Stage
     - ``full-9f0a74c``
     - ``full-7eb6dde``
   * - placement
     - -0.761 ns, TNS -223 ns
     - -0.403 ns, TNS -110 ns
   * - clock-tree stage
     - -0.064 ns; 1,930 func and 226 capture hold buffers
     - -0.125 ns; 1,771 func and 170 capture hold buffers
   * - route preparation
     - -1.269 ns, then -0.424 ns after resizing; 0 overflow
     - -0.831 ns, then -0.024 ns after resizing; 0 overflow
   * - detailed routing
     - 0 violations
     - 0 violations
   * - ECO, routed and extracted
     - -0.529 ns
     - -0.390 ns
   * - ECO, first round
     - -0.243 ns; 616 func and 26 capture hold buffers
     - -0.613 ns (slice 0's substream demultiplexer ``words_left``); 553 func
       and 41 capture hold buffers
   * - ECO, after the third round
     - -0.044 ns
     - -0.293 ns (slice 1's pixel predictor ``pixel[26]``); 2 func and 14
       capture hold buffers in the second round

The ECO's routing needed more antenna rounds than in ``full-9f0a74c``
(three after the second detailed route, with one net left, then a third
detailed route and three more rounds), so the stage took 9,029 s against
6,059 s. Its second and third rounds brought the first round's -0.613 ns
back to -0.293 ns, but not to the -0.044 ns of ``full-9f0a74c``. The
worst paths end in slice 1's pixel predictor (``pixel[26]``, ``pixel[0]``,
``lb_wdata[0]``), the two-cycle reconstruction loop.

The output chains were chosen on the first round's extraction. As in
``full-9f0a74c``, ``panel_data[9]``'s chain stands away from its pad and
is below the ECO's targets, now on fast hold instead of slow setup, and
two more ports are below the setup target:

.. code-block:: text

   ECO: panel_data[9] cannot have both fast hold of 0.10 ns and slow setup of 0.25 ns by measurement, chain 8 balances them
   ECO: panel_data[9]     8  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd2_1   3.061  -0.865    0.778  -0.038  below target
   ECO: panel_data[29]    9  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1   2.201  -0.627    0.241   0.188  below target
   ECO: panel_data[27]    9  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1   2.129  -0.625    0.198   0.190  below target

This table is timed before the second round routes the chain nets again
(``trace-full-9f0a74c``), so sign-off's figures below are the ones that
count.

Sign-off
--------

Sign-off ran from about 08:20 in the same ``make signoff``. Its timing
reports (``timing/MODE/CORNER/sta.tsv``) read:

.. list-table:: Worst slack, ns (slow / typical / fast)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, bist
     - -0.293 / 0 / 0
     - +0.202 / +0.128 / +0.061
   * - shift
     - 0 / 0 / 0
     - +0.202 / +0.148 / +0.061
   * - capture
     - 0 / 0 / 0
     - +0.026 / +0.089 / +0.052
   * - outputs (func)
     - -0.172 (``panel_data[27]``) / +1.482 / +2.197
     - +0.839 / +0.239 / -0.041 (``panel_data[9]``)

A setup figure of 0 is a lockup latch's borrowing. Recovery is +1.597 ns
(slow) and removal +0.272 ns (fast). Sign-off's slack check failed:

.. code-block:: text

   FAIL  slack        66 of 72 items passed, 1914 s
   fail output_hold/func/fast_1p32V_m40C: -0.041416 ns (at least 0), clk_panel to panel_data[9]; 1 of 36 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.29252 ns (at least 0), [...]u_substream_demux.record_level[2]$_DFFE_PN0P_/Q to [...]u_pixel_predictor.pixel[26]$_DFFE_PN0P_/D; 32 of 37541 endpoints miss, by 3.668 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.17163 ns (at least 0), clk_panel to panel_data[27]; 3 of 36 endpoints miss, by 0.2386 ns in all
   (and the same three in bist)

Of the 32 setup endpoints, 27 are in slice 1's pixel predictor and four
more in slice 1's engine, all behind the substream demultiplexer's
``record_level``, the two-cycle reconstruction loop that the ECO could not
bring back from its first round. One is new logic of this RTL: the
panel timing comparison in ``pkt_demux`` sits behind the host receiver's
word FIFO read multiplexer, and ``timing_changed`` misses by 7 ps from
``rd_bin[2]``. The output misses are ``panel_data[27]`` (-0.172 ns),
``panel_data[4]`` (-0.045 ns) and ``panel_data[28]`` (-0.022 ns) in
setup, and ``panel_data[9]`` (-0.041 ns) in fast hold, whose chain the ECO
had left below its hold target; ``panel_data[1]`` meets (+0.466 ns in the
ECO's table).

Sign-off's antenna check failed on one net that the ECO's three antenna
rounds after its last detailed route left:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 232 s
   fail nets: 1 nets break an antenna rule: net47440 on Metal2 at spare_8_12_flop0/D (ratio 439.82, at most 200.00)

It ends at a spare flop's D input, which is tied off. The route stage's
three antenna rounds already ended with one net left (``Found 1 net
violations`` after rounds 2 and 3), and the ECO's rounds ended the same
way. Which net the route stage left was not read. No scripted repair of a
single remaining net exists yet.

The whole sign-off ended with SIGNOFF FAIL, 25 checks passed, and
``make signoff`` exited with 1 at 09:47:

=================== ===================================================
Check               Result
=================== ===================================================
antenna             fail, the one net above
slack               fail, as above
clocks              fail only on the pending row of ``full-9f0a74c``'s
                    capture port skew, which now meets at 1.1729 ns
                    (0 of 36 port registers over 1.2 ns); the row is
                    removed
routing             open on its tool row (76 nets)
LVS                 pass, 26 of 26, 4,748 s
DRC                 pass, 3 of 3
IR                  pass, 0.737% at the workload
power               264.69 mW
cells               95,009
gate-level bench    24 of 24
equivalence         pass
crossings           14 of 14
mutants             pass
=================== ===================================================

The project's own checks beside it passed: ``SCAN PASS`` (54,312 bits),
``XCHECK PASS``, ``BIST PASS`` (done after 5,155 cycles) and the hand-off
views read back. The checklist missed 1 of 5 figures, utilization at
53.12%. Decap is 7.36% with its worst tile at 0.56 of the mean, the worst
spare distance 129.6 um (196 of 196 groups), electromigration 0.876 of the
limit, and IR 0.922% (VDD) and 0.897% (VSS) at 1.25 times the workload.

Electromigration
----------------

``full-9f0a74c`` read 1.056 of the limit on a 0.26 um piece of the Metal1
VSS grid. The piece is the Metal1 VSS pin tab of a ``mux2`` cell that
overlaps a decap cell's tab, and the checklist reads it as a grid row. The
current file of the IR analysis leaves out pin links, so the checklist
takes rows through such tabs as grid. ``full-7eb6dde`` reads 0.876 on the
Metal1 VDD core grid. The checklist still reads rows through pin tabs,
and the name match of the rail trim in ``flow/grid_trim.tcl``
(``trim_rail_stacks``) matches nothing, so that trim does no work. Both
are weaknesses, not misses.
