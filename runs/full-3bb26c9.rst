Full build of 3bb26c9 (full-3bb26c9)
====================================

``full-3bb26c9`` is one ``make signoff`` from a clean checkout of commit
3bb26c9. It is the RTL and flow of ``full-b54fa7d`` with the capture hold
repair in two passes (``capture-hold.rst``, F44). A fresh clone ran it on
8 threads pinned to cores 0 to 7 from 02:36. The ECO ended at 06:26, the
sealed GDS was written at 06:32, and sign-off began then. For sign-off,
the run's processes were allowed onto cores 0 to 14 at 06:34, with the
thread and job counts unchanged.

.. list-table:: Stages (flow's own timing, slow corner, clk_core)
   :header-rows: 1

   * - Stage
     - ``full-b54fa7d``
     - ``full-3bb26c9``
   * - placement
     - +0.256 ns
     - +0.256 ns
   * - clock-tree stage
     - -0.685 ns; 1,961 and 363 hold buffers
     - -0.881 ns; 1,961 func and 369 capture hold buffers (all in the
       first pass); 49 and 14 registers clocked later
   * - route preparation
     - -1.197 ns, then -0.794 ns after resizing; 0 overflow
     - -1.311 ns, then -0.283 ns after 48 buffers and 69 resized cells;
       0 overflow
   * - detailed routing
     - 0 violations
     - 0 violations
   * - ECO, routed and extracted
     - -0.925 ns
     - -0.507 ns
   * - ECO, first round
     - -0.372 ns
     - -0.298 ns; 140 capture hold buffers in the first pass, none in the
       second
   * - ECO, after the third round
     - -0.113 ns (``pkt_demux`` ``remaining[0]``)
     - -0.084 ns (slice 1's pixel predictor ``blend_c[0]``)

The host receiver's paths into ``pkt_demux`` no longer lead at any stage
after the tree stage. The worst paths after the ECO are slice 1's pixel
predictor blend registers and rate control's ``scale[5]``:

.. code-block:: text

   u_core/g_slice[1].u_slice_engine/u_pixel_predictor.g_component[2].blend_c[0]$_DFFE_PN0P_/D   10.79   10.87   -0.08 (VIOLATED)
   u_core/g_slice[1].u_slice_engine/u_rate_control.scale[5]$_DFFE_PN0P_/D                     10.51   10.56   -0.06 (VIOLATED)

The ECO's own extraction read capture hold at the fast corner by a script
outside the flow (the ECO database, its scaled extraction, the capture
constraints) at -0.01 ns, into ``pkt_demux``'s configuration shadow
(``g_shadow[105]`` bit 13), against -0.04 ns on ``full-b54fa7d``'s ECO
database, where sign-off read -0.045 ns.

Sign-off
--------

Sign-off read SIGNOFF FAIL at 08:08: 27 passed, failed slack, open
routing, with frozen, rebuilt, levels, faults and record not applicable
(the record check writes this run's figures and does not compare them).
Every check but slack and routing passed: design,
size (94,274 cells), bench (15 of 15), structure, antenna, equivalence,
crossings (13 of 13), coverage, gate level (20 of 20), placement, grid,
parasitics, electrical (37 of 37), corners, power, macros, mutants (the
three survivors of earlier runs), exceptions, clocks (32 of 32),
constrained, sdc, rtl, IR, DRC, LVS (26 of 26) and goals. Power is
272.8 mW at the workload and the placed cell area 2.62 mm2. Routing stayed open on its tool row
(76 bond-pad ports counted above Metal5).

.. code-block:: text

   FAIL  slack        67 of 72 items passed, 2179 s
   fail output_setup/func/slow_1p08V_125C: -0.053907 ns (at least 0), clk_panel to panel_data[1]; 1 of 36 endpoints miss
   fail output_setup/bist/slow_1p08V_125C: -0.053907 ns (at least 0), clk_panel to panel_data[1]; 1 of 36 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.084071 ns (at least 0), u_core/g_slice[1].u_slice_engine/u_pixel_predictor.above[184]$_DFF_PN0_/Q
        to u_core/g_slice[1].u_slice_engine/u_pixel_predictor.g_component[2].blend_c[0]$_DFFE_PN0P_/D; 17 of 37390 endpoints miss, by 0.5045 ns in all
   fail setup/bist/slow_1p08V_125C: the same path
   fail hold/capture/fast_1p32V_m40C: -0.005524 ns (at least 0), u_core/u_host_rx/u_word_fifo.storage[0][13]$_DFFE_PP_/Q
        to u_core/u_pkt_demux/g_shadow[105].g_stored.value[13]$_DFF_PN0_/D; 5 of 55697 endpoints miss, by 0.01807 ns in all

The core setup and capture hold misses stood under their pending rows. The
output miss did not, and it fails the run. ``panel_data[1]``'s worst path
runs from ``clk_panel`` through the DDR select and the top-level test
multiplexer ``_6_`` (``sg13g2_mux2_2``), which drives 322 fF to the output
delay chain (240 fF and +0.287 ns in ``full-b54fa7d``). The ECO's port
table read +0.573 ns for this port at the slow corner, so the chain was
chosen from a figure that differs from sign-off's by 0.63 ns. That
difference was not traced.

.. list-table:: Worst slack, ns (slow / typical / fast), sign-off's reports
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, bist
     - -0.084 / 0 / 0
     - +0.120 / +0.124 / +0.070
   * - shift
     - 0 / 0 / 0
     - +0.158 / +0.128 / +0.070
   * - capture
     - 0 / 0 / 0
     - +0.027 / +0.068 / -0.0055
   * - outputs (func)
     - -0.054 (slow, ``panel_data[1]``)
     - met

A setup figure of 0 is a lockup latch's borrowing. The project's own
simulations beside sign-off passed on the final netlist: SCAN PASS (54,096
bits out of 8 chains), XCHECK PASS (8 outputs known in all 18,900
samples) and BIST PASS (the stuck copy fails as expected), and the
hand-off views were written and read back.

Checklist, all five met: utilization 52.85% (94,311 synthesized cells on
``scan.odb``), decap 7.36% with the worst tile at 0.60 of the mean, every
logic cell within 125.0 um of a spare group (196 of 196 groups complete),
electromigration 0.830 of the limit on the Metal1 grid, and static drop
0.936% (VDD) and 0.890% (VSS) at 1.25 times the workload. ``make signoff``
exited 1 on sign-off's verdict. The run's ``runs/signoff.csv`` was not
committed, since the release record stays that of ``full-600ff0d``.

ECO trial
---------

``eco-held-delay`` ran the ECO stage of the same flow on this build's
``route.odb`` (7 threads), with every ``sg13g2_dlygate*`` cell (3,141)
held against resizing from the first round's func setup repair to the end
of the third round, so that the func resizing cannot take a hold delay
cell out. Read by the same script on its own extraction:

.. list-table::
   :header-rows: 1

   * - ECO
     - func setup, slow
     - capture hold, fast
   * - ``full-3bb26c9``
     - -0.084 ns (slice 1's pixel predictor)
     - -0.01 ns (``pkt_demux`` ``g_shadow[105]``)
   * - ``eco-held-delay``
     - -0.117 ns (slice 0's rate buffer read data ``rdata[3]``)
     - +0.01 ns

Capture hold met with the delay cells held, and func setup lost 0.033 ns
on another path, so it was not kept. Its database was not taken through
sign-off.

Not run or not analysed
-----------------------

The floorplan check runs in the CI flow and was not run on this build's
placement; the utilization row was read on its ``dft.odb``
(``floorplan-rules.rst``). Why the ECO's first round leaves capture hold
met (0.05 ns) and the final layout misses by 0.01 ns was not traced to a
step.
