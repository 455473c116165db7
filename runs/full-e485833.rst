Full build of e485833 (full-e485833)
====================================

``full-e485833`` is the first build that one ``make signoff`` made from a
clean checkout of one commit, every stage from synthesis to the sealed GDS,
sign-off and the project's own checks, with nothing taken from another
build. It builds the colour history as a synthesis unit of its own (F32),
the clock gates clocked early in placement (F33), leaf clock buffers moved
to their loads (F34), resizing on the global routes (F35), output chains
entered through a buffer (F31) and the ECO's third round (F36), which the
trials of ``history-unit.rst`` had judged at placement, the tree stage and
global route.

A fresh clone of e485833 ran ``make signoff`` on 8 threads (cores 0 to 7)
from 07:12 to 10:35, 3 hours 23 minutes: 2 hours 13 minutes to the GDS
and 70 minutes for sign-off and the project's checks. Placement and the tree
stage gave the figures of ``trial-gates`` to the last digit (+0.026 ns and
-0.220 ns), whose inputs to those stages are the same.

.. list-table:: Stages (flow's own timing, slow corner)
   :header-rows: 1

   * - Stage
     - Figure
     - Source
   * - synthesis
     - 102,453 cells with the ABC buffers, 89,228 by sign-off's count
       (119,599 and 89,758 in ``full-74014a3``)
     - ``1_2_yosys.log``, sign-off
   * - placement
     - 408 clock gates clocked 1.1 ns early; clk_core +0.026 ns, TNS -99 ns
       (placement estimate)
     - ``place.log``
   * - scan
     - heads 441 to 870 um from their ``host_data`` pads; 73 synchronizer
       pairs; chains of 2,231 and 2,230 flops; 32 lockup latches
     - ``dft.log``
   * - clock-tree stage
     - 275 nets split with 723 buffers, 24 leaf buffers moved to their
       loads; 1,378 func and 263 capture hold buffers; clk_core
       -0.220 ns, TNS -56 ns (-0.378 ns and -58 ns in ``full-74014a3``)
     - ``cts.log``
   * - route preparation
     - 0 tracks of overflow, 10,528,912 um; clk_core -0.879 ns, TNS
       -189 ns on global-route parasitics, then -0.561 ns and -54 ns after
       95 cells were resized (-1.213 ns and -136 ns in ``full-74014a3``)
     - ``route_prep.log``
   * - detailed routing
     - 33,414 violations in the first round, then 6,040, 5,383, 121, 2 and
       0; antenna rounds 215, 22 and 1 nets, 1 net left for the ECO
     - ``route.log``
   * - ECO, routed and extracted
     - clk_core -0.902 ns, TNS -55 ns (-1.138 ns in ``full-74014a3``)
     - ``eco.log``
   * - ECO, first round
     - 777 cells resized or added, 1,515 nets changed; clk_core -0.842 ns,
       TNS -54 ns on its own extraction; antenna 20 nets, then none
     - ``eco.log``
   * - ECO, second round
     - output chains on 31 ports, all but ``panel_data[19]`` (setup
       +0.213 ns against the 0.25 ns target) within both targets; 40 of
       46 drivers of slew and capacitance misses sized up; 218 cells
       resized or added, 396 nets routed again; antenna 9 nets, then none
     - ``eco.log``
   * - ECO, third round
     - 5 of 10 drivers of misses sized up (five ``sg13g2_o21ai_1`` have no
       stronger size), 21 nets routed again; antenna 1 net, then none;
       clk_core -1.070 ns, TNS -120 ns on the ECO's own extraction
     - ``eco.log``

Sign-off
--------

``make signoff`` gave::

    SIGNOFF FAIL hydrangea (not signed off): 24 passed; failed: antenna;
      open: routing, slack, clocks, electrical

The antenna check failed only on its pending row, since no net is over
the ratio now::

    FAIL  antenna      1 of 2 items passed, 183 s
            fail pending/nets: nothing fails under the pending row
            hydrangea:antenna:nets: remove the row

With that row and the ``full_flow`` row removed and the slack, clocks
and electrical rows moved to this run, ``signoff run --only
antenna,slack,clocks,electrical,routing`` on the same build (its own
``--out``) reads antenna PASS and the other four OPEN, so the layout
stands at SIGNOFF OPEN with every miss listed::

    PASS  antenna      1 of 1 items passed, 90 s
    OPEN  electrical   29 of 37 items passed, 763 s
    OPEN  slack        70 of 72 items passed, 764 s
    OPEN  routing      5 of 6 items passed, 970 s
    OPEN  clocks       28 of 32 items passed, 1095 s

.. list-table:: Worst slack, ns (slow / typical / fast)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, bist
     - -1.070 / met / met (61 endpoints, 16.93 ns)
     - +0.203 / +0.123 / +0.080
   * - shift
     - met at every corner
     - +0.203 / +0.123 / +0.081
   * - capture
     - met at every corner
     - +0.104 / +0.044 / +0.032
   * - outputs (func)
     - +0.028 (slow, ``panel_data[20]``)
     - +0.080 (fast, ``panel_data[28]``)
   * - recovery, removal
     - +1.26 (slow)
     - +0.25 (fast)

"Met" is a lockup latch's time borrowing (0 ns). Port-register skew is at
most 1.00 ns (capture, 1.2 allowed). The other checks pass: lock, design,
size (89,228 cells), bench (15 of 15), structure, equivalence, coverage
(99.2% of lines, 99.3% of branches), placement, gate-level simulation (20
of 20), power (268.3 mW at the workload), crossings (13 of 13),
parasitics, corners, grid, mutants (27 of 30 and 20 of 20), exceptions,
constrained, SDC, macros, IR, RTL, DRC (no marker) and LVS (26 of 26).

The worst setup path is no longer the colour history, which meets in
every slice. It is slice 1's pixel predictor::

    Startpoint: u_core/g_slice[1].u_slice_engine/vld_line_end$_DFFE_PN0P_
    Endpoint: u_core/g_slice[1].u_slice_engine/u_pixel_predictor.g_component[1].blend_c[1]$_DFFE_PN0P_
      2  291.3512    0.1148    0.1313    1.7741 ^ clkbuf_2_2_3_clk_core_in_regs/X (sg13g2_buf_16)
      1   48.8552    0.0505    0.3318    2.1059 ^ clkbuf_3_5_0_clk_core_in_regs/X (sg13g2_buf_16)
      ...
      3   57.5775    0.0752    0.4405    3.3988 ^ clksplit_238/X (sg13g2_buf_8)
                                          3.5371 ^ .../vld_line_end$_DFFE_PN0P_/CLK
                                         11.5787   data arrival time
                                         11.0041 ^ .../blend_c[1]$_DFFE_PN0P_/CLK
                                         -1.0696   slack (VIOLATED)

The data takes 8.04 ns, and the launch register is clocked 0.87 ns after
the capture register, because its branch of the tree runs through a long
trunk wire (``clkbuf_3_5_0``, 0.33 ns where its neighbours take 0.11 ns)
and a split buffer at the end of a long input wire (``clksplit_238``,
0.44 ns), which the capture branch does not have. On this run's tree
database 55 of the 722 split buffers stand over 500 um from their net's
driver, up to 1,338 um (F37).

Clock slew misses on 5 of 17,878 pins at the typical corner (162 ps, 150
allowed): falling-edge SRAM input registers (``spr_mem`` 1's
``din_n[50]`` and ``din_n[51]``, ``rb_mem`` 0's ``din_n[16]`` and
``din_n[18]``, ``rb_mem`` 2's ``din_n[34]``), each clocked by an
``sg13g2_inv_1`` of its own that stands 99 to 194 um away. The 12 pixel
registers of ``spr_render`` 0 that missed in ``full-74014a3`` now pass.
Slew misses on 10 pins at the slow corner and 2 at the typical corner:
five clock-gate enables and their ``sg13g2_o21ai_1`` drivers, three at
``spr_render`` 0's buffer entry gates (4.39 ns against 2.507 ns) and two
at the lane FIFOs' held gates (2.75 ns). Capacitance passes (4 pins in
``full-74014a3``).

Project checks and checklist
----------------------------

On the final netlist: SCAN PASS (53,928 bits through 8 chains), XCHECK
PASS (8 outputs known in all 18,900 samples), BIST PASS (done and pass
after 5,155 cycles, started in mid-frame, and fail on the copy with
``rb_mem`` 0's ``A_BIST_DIN[0]`` tied low). The hand-off views were
written and read back (GDS 270 MB, three SPEF of 152 MB).

.. list-table:: Checklist (``scripts/checklist/run.sh``)
   :header-rows: 1

   * - Item
     - ``full-74014a3``
     - ``full-e485833``
   * - utilization (synthesized cells, spares, SRAMs)
     - 51.89%
     - 51.78%
   * - IR at 1.25 times the workload (VDD, VSS)
     - 0.986%, 0.889%
     - 0.938%, 0.876%
   * - electromigration at 1.25 times
     - 0.777 of the limit
     - 0.813 of the limit (Metal1, VSS core grid)
   * - decap share, worst tile
     - 7.37%, 0.59 of the mean
     - 7.37%, 0.60 of the mean
   * - spare distance
     - 128.8 um, 196 of 196 groups
     - 124.8 um, 196 of 196 groups

Not run or not analysed
-----------------------

The fast-corner hold of the F37 branches was not compared with the slow
corner's skew path by path. The output setup of ``panel_data[20]`` reads
+0.028 ns at sign-off against the ECO's own +0.2 ns or more, and that gap
was not analysed. Buffering the five ``sg13g2_o21ai_1`` drivers, placing
the SRAM input registers' clock inverters beside them, and repeaters on
the split buffers' wires within a build were not tried in this run.
