Full build of b54fa7d (full-b54fa7d)
====================================

``full-b54fa7d`` is one ``make signoff`` from a clean checkout of commit
b54fa7d. It is the first build of the engine's four-cycle window
(``rtl-engine-line-3``), which brings the 512-pixel engine line to 1,024
cycles, and of the SRAM interface placement of ``floorplan-rules.rst``
(input registers at their pins' columns, fixed output buffers, the backs of
lb_mem 0 and spr_mem 2 blocked). The later commits up to the landing change
documents and pending rows only.

A fresh clone ran ``make signoff`` on 8 threads pinned to cores 8 to 14
from 20:51; the sealed GDS was written at about 23:55, and sign-off ended
at 01:04.

.. list-table:: Stages (flow's own timing, slow corner, clk_core between registers)
   :header-rows: 1

   * - Stage
     - ``full-6e48aad``
     - ``full-b54fa7d``
   * - placement
     - +0.026 ns, TNS -99 ns
     - +0.256 ns, TNS -117 ns; 176 input registers moved to their pins
   * - clock-tree stage
     - -0.221 ns, TNS -56 ns; 1,379 and 264 hold buffers
     - -0.685 ns, TNS -61 ns; 49 and 14 registers clocked later; 1,961
       and 363 hold buffers
   * - route preparation
     - -0.954 ns, then -0.047 ns after resizing and rebuffering; 0
       overflow
     - -1.197 ns, then -0.794 ns (TNS -61 ns) after 45 buffers and 69
       resized cells; 0 overflow
   * - detailed routing
     - 0 violations
     - 0 violations after the fifth round
   * - ECO, routed and extracted
     - -0.293 ns
     - -0.925 ns, TNS -61 ns
   * - ECO, first round
     - -0.336 ns
     - -0.372 ns, TNS -49 ns; 61, 18 and 2 registers clocked later
   * - ECO, after the third round
     - 0.000 ns (+0.002 ns between flops)
     - -0.113 ns (``pkt_demux`` ``remaining[0]``), then -0.03 ns
       (slice 2's ``xform_offset[5]``)

From the tree stage on, the worst paths run from the host receiver's word
FIFO into the demultiplexer's packet counters, with the read pointer's
register on a late branch (3.69 ns of clock latency at the tree stage) and
its select lines through four buffers to the FIFO's read multiplexers.
These paths were not the worst in ``full-6e48aad``, and neither the RTL
change nor the SRAM placement touches them, so they most likely moved with
the placement of the south-west quadrant. That was not traced.

Sign-off
--------

::

    SIGNOFF FAIL hydrangea (not signed off): 27 passed; failed: slack; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record
    PASS  size         2 of 2 items passed (94274 cells, at most 1.35e+05; 90000 planned)
    PASS  lvs          26 of 26 items passed, 4462 s

Slack failed in three items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.11328 ns, u_core/u_host_rx/u_word_fifo.rd_bin[2]$_DFF_PN0_/Q
        to u_core/u_pkt_demux/remaining[0]$_DFFE_PN0P_/D; 6 of 37390 endpoints miss, by 0.1873 ns in all
   fail setup/bist/slow_1p08V_125C: the same path
   fail hold/capture/fast_1p32V_m40C: -0.044562 ns, u_core/u_host_rx/u_word_fifo.storage[0][6]$_DFFE_PP_/Q
        to u_core/u_pkt_demux/g_shadow[35].g_stored.value[6]$_DFF_PN0_/D; 4 of 55697 endpoints miss, by 0.106 ns in all

The setup miss equals the ECO's own figure (-0.113 ns), and the capture
hold miss is in the same FIFO's storage, into the demultiplexer's
configuration shadow. Electrical, clocks and every other timing item pass.

.. list-table:: Worst slack, ns (slow / typical / fast)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, bist
     - -0.113 / met / met
     - +0.070 / +0.070 / +0.037
   * - shift
     - met / met / met
     - +0.070 / +0.069 / +0.060
   * - capture
     - met / met / met
     - +0.070 / +0.069 / -0.045
   * - outputs (func)
     - +0.214 (slow, ``panel_data[3]``)
     - +0.097 (fast, ``panel_data[27]``)

The other 26 checks passed, among them bench (15 of 15), gate-level
simulation (20 of 20) and equivalence on the new engine, mutants with the
three survivors of earlier runs, coverage, crossings, electrical, clocks,
power (272.5 mW at the workload), IR, DRC and LVS. The record check wrote
this run's figures and did not compare them.

Project checks and checklist
----------------------------

SCAN PASS (54,096 bits out of 8 chains), XCHECK PASS (8 outputs known in
all 18,900 samples), BIST PASS. Checklist, all met: utilization 52.85%
(51.78% in ``full-600ff0d``), decap 7.36% with the worst tile 0.60 of the
mean, spare distance 125.0 um with 196 of 196 groups, electromigration
0.826 of the limit, static drop 0.934% (VDD) and 0.887% (VSS) at 1.25
times the workload. The floorplan check's utilization on the CI placement
reads 53.8%, over its band, because it counts the placed cells after
placement's sizing, while the checklist counts the synthesized ones.

The run's ``runs/signoff.csv`` was not committed, since the release
record stays that of ``full-600ff0d``.


Not run or not analysed
-----------------------

The floorplan check runs in the CI flow, and its figures for this RTL and
flow come from the CI placement of 6b70d6f (``floorplan-rules.rst``). Why
the host receiver's paths into the demultiplexer got worse was not traced.
No ECO was tried on this routed database after the run.
