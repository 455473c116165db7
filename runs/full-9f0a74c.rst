Full build of the pin-fault repairs (full-9f0a74c)
==================================================

``full-9f0a74c`` is the first layout of the repairs of six faults found
at the chip's pins and in its reset structure (*Design review*, F45 to
F50): ``panel_de`` keeps its line when a lane runs dry or the lanes are
reset, ``status`` holds each value for 4 core cycles, a set that writes
the panel timing is decoded from the vsync after its copy, an idle vsync
starts a frame only with a chunk held, the core's copy of the panel
timing is written whole at the end of a copy, and a reset that reaches a
FIFO side in another domain asserts on that domain's clock. It also holds
the narrowed crossing entries and pending rows of sign-off's
configuration, and a second capture hold repair in the ECO's second round.

Two starts failed before it and decided two flow changes:

- ``full-1444977`` (one ``make signoff`` from a clean checkout of
  1444977, 8 threads on cores 0 to 7) stopped in the test stage at
  17:55: ``u_core/u_host_rx/u_link_error_sync.stage1: no scan flop takes
  its output``. The timing-driven rounds had pulled the link error
  synchronizer's second stage towards the status register, 1 mm from its
  first stage (749, 533 um against 1,411, 903 um), and buffered the net
  between them (``place30782``, ``wire36410``). Placement now holds the
  first stages' output nets through the rounds and moves each second
  stage onto its first stage before repair (commit 9f0a74c); in this build
  16 of the 74 second stages had stood over 20 um away.
- This build, one ``make signoff`` from a clean checkout of 9f0a74c from
  18:13, stopped in the ECO at 19:46, where legalisation left three of
  ``panel_fmt``'s capture hold delay cells without a site within the
  default reach (``DPL-0036`` on ``hold51847``, ``hold51915`` and
  ``hold52048``). The ECO now brings new cells that stand outside the core
  rows to its edge and repeats a legalisation that leaves cells out with a
  reach of 2,000 um across and 400 um up and down (commit 9d1b755, which
  the tool reads as 4,166 sites and 105 rows). ``make signoff`` was
  started again in the same checkout at 9d1b755 at 20:02, with cores 0 to
  14 allowed and 8 threads as before, and rebuilt from the ECO on; every
  stage before it is that of 9f0a74c. In the repeat all 987 cells of the
  first round were legalised in the second attempt, the farthest moved by
  244 um, and none of them stood outside the core rows.

.. list-table:: Stages (flow's own timing, slow corner, clk_core)
   :header-rows: 1

   * - Stage
     - ``full-3bb26c9``
     - ``full-9f0a74c``
   * - placement
     - +0.256 ns
     - -0.761 ns (slice 1's pixel predictor ``lb_addr``), TNS -223 ns
   * - clock-tree stage
     - -0.881 ns; 1,961 func and 369 capture hold buffers
     - -0.064 ns; 1,930 func and 226 capture hold buffers
   * - route preparation
     - -1.311 ns, then -0.283 ns after resizing; 0 overflow
     - -1.269 ns, then -0.424 ns after resizing (0.000 ns between
       registers); 0 overflow
   * - detailed routing
     - 0 violations
     - 0 violations
   * - ECO, routed and extracted
     - -0.507 ns
     - -0.529 ns
   * - ECO, first round
     - -0.298 ns; 140 capture hold buffers
     - -0.243 ns; 616 func and 26 capture hold buffers (all in the first
       pass)
   * - ECO, after the third round
     - -0.084 ns
     - -0.044 ns (slice 0's rate control ``xform_offset[8]``); 5 capture
       hold buffers in the second round's new pass

The output chains were chosen on the first round's extraction as before.
Both chain legalisations needed the wider reach, and ``panel_data[9]``'s
chain, whose cells stand farther from the pad, was left below its target
by the ECO's own port table (slow setup -0.347 ns, fast hold +0.246 ns,
chain 7), where every other port met 0.25 ns of setup and 0.10 ns of hold:

.. code-block:: text

   ECO: panel_data[9] chain 9 reads slow setup -0.237, fast hold 0.273 ns, chain 7 taken
   ECO: panel_data[9] cannot have both fast hold of 0.10 ns and slow setup of 0.25 ns by measurement, chain 7 balances them
   ECO: panel_data[9]     7  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd1_1   2.859  -0.800   -0.347   0.246  below target

Sign-off
--------

Sign-off ran from 22:53 in the same ``make signoff``. Its timing reports
(``timing/MODE/CORNER/sta.tsv``) read:

.. list-table:: Worst slack, ns (slow / typical / fast)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, bist
     - -0.044 / 0 / 0
     - +0.191 / +0.147 / +0.073
   * - shift
     - 0 / 0 / 0
     - +0.191 / +0.147 / +0.073
   * - capture
     - 0 / 0 / 0
     - +0.051 / +0.059 / +0.071
   * - outputs (func)
     - -0.598 (``panel_data[9]``) / +1.254 / +2.156
     - +0.964 / +0.361 / +0.086

A setup figure of 0 is a lockup latch's borrowing; the bist typical corner
is left out of the table, since its report was not read. Recovery is
+1.351 ns (slow) and removal +0.323 ns (fast). Setup misses at the slow
corner in func and bist on 5 endpoints (0.056 ns in all):

.. code-block:: text

   setup -0.044146 u_core/g_slice[0].u_slice_engine/u_rate_control.xform_offset[8]$_DFFE_PN0P_/D from u_core/g_slice[0].u_slice_engine/u_rate_control.offset_carry[0]$_DFFE_PN0P_/Q
   setup -0.007395 u_core/g_slice[1].u_slice_engine/u_pixel_predictor.g_component[0].blend_c[4]$_DFFE_PN0P_/D from u_core/g_slice[1].u_slice_engine/vld_line_end$_DFFE_PN0P_/Q
   output setup -0.598243 panel_data[9] clk_panel
   output setup -0.007363 panel_data[1] clk_panel

Sign-off's slack check failed on these misses, which its pending rows
name, and on the pending row of capture hold, under which nothing failed
any more (the row is removed since):

.. code-block:: text

   FAIL  slack        68 of 73 items passed, 2097 s
   fail pending/hold/capture/fast_1p32V_m40C: nothing fails under the pending row hydrangea:slack:hold/capture/fast_1p32V_m40C: remove the row
   fail setup/func/slow_1p08V_125C: -0.044146 ns (at least 0), [...] offset_carry[0]$_DFFE_PN0P_/Q to [...] xform_offset[8]$_DFFE_PN0P_/D; 5 of 37563 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.59824 ns (at least 0), clk_panel to panel_data[9]; 2 of 36 endpoints miss, by 0.6056 ns in all
   fail setup/bist/slow_1p08V_125C: the same path
   fail output_setup/bist/slow_1p08V_125C: the same port

Capture hold, -0.0055 ns in ``full-3bb26c9``, meets at every corner
(+0.051 ns at slow, +0.071 ns at fast) with the second round's repeat of
the capture hold repair, which added 5 delay cells. The output miss at
``panel_data[9]`` comes from its chain's placement, and ``panel_data[1]``
misses again by 7 ps through the top-level test multiplexer.

The project's own simulations beside sign-off passed on the final netlist:
SCAN PASS (54,360 bits out of 8 chains), XCHECK PASS (8 outputs known in
all 18,900 samples) and BIST PASS (done after 5,155 cycles with the four
cycles that the bench waits, and the stuck copy fails as expected); the
hand-off views were written and read back.

Sign-off's clock check failed on one item, new in this build and listed
in ``signoff/pending`` since:

.. code-block:: text

   FAIL  clocks       31 of 32 items passed, 2621 s
   fail port_skew/capture/slow_1p08V_125C/clk_scan: 1.2165 ns (at most 1.2), u_core/u_host_rx/valid_capture$_DFF_PN0_/CLK at 1.838, mean 3.055; 9 of 36 port registers over

Which port registers moved against the host receiver's capture flops was
not traced.

Sign-off's IR check passed at 0.78% (``VDD``) and 0.75% (``VSS``) at the
workload. The checklist, run by hand on the final database beside the
running sign-off (the run's own checklist step comes after sign-off),
read:

.. code-block:: text

   FAIL utilization 53.07% against 52% +-1 (spare area estimated)
   PASS decap share 7.36% against at least 6%
   FAIL decap spread, worst tile 0.49 of the mean against at least 0.5
   PASS every logic cell within 150 um of a spare group, worst 128.1 um
   PASS 196 of 196 groups complete
   FAIL current density at 1.25 times the workload's currents: worst 1.056 of the limit on Metal1 (VSS core grid, 2685.5, 1723.5)
   FAIL build/signoff/hydrangea/report.json not found

Utilization, the decap spread and electromigration are listed in
``signoff/pending`` with these figures. The run's own checklist step,
after sign-off, read the same and the restated drop as well: 0.974%
(``VDD``) and 0.937% (``VSS``) at 1.25 times the workload, met
(``Checklist: 3 of 5 miss their targets: utilization decap
electromigration``).

DRC passed (3 of 3, with the fill density), and routing stayed open on
its tool row only (76 bond-pad ports counted above Metal5, tried again
here).

LVS passed (26 of 26, 4,399 s), and sign-off ended at 00:09:

.. code-block:: text

   SIGNOFF FAIL hydrangea (not signed off): 26 passed; failed: slack, clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Sign-off counted 94,656 logic cells (124,928 synthesized cells), a placed
cell area of 2.64 mm2 and 280.0 mW at the workload (272.8 mW in
``full-3bb26c9``). ``make signoff`` exited 1. The run's
``runs/signoff.csv`` was not committed, since the release record stays
that of ``full-600ff0d``. With the capture hold row removed and the port
skew listed, the same reports would leave slack and clocks open on listed
items only, but no run has read that.
