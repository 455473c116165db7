Full build of 74014a3 (full-74014a3)
====================================

``full-74014a3`` is the first build of the current flow that ``make``
made in a fresh clone of the repository, every stage from synthesis to
sign-off, with nothing taken from another build. It builds the F27 bound
on the chain heads' scan inputs, which synthesis reads, the rising-edge
chain heads (F28), the per-corner choice of the output delay chains with a
buffer at each pad (F26), the ECO's sizing of the drivers of slew and
capacitance misses (F29) and the buffer for registers on clock trunk nets
(F30).

The clone ran ``make`` in three steps as the commits landed, on 8 threads
(cores 0 to 7): synthesis to placement at b225582, the scan stage to
detailed routing at 5e73cc8, then ``make signoff`` at 74014a3, which began
with the ECO. Between b225582 and 74014a3 only the scan, clock-tree and
ECO scripts, the floorplan check, the Makefile's ECO dependencies and
documents changed, and each stage ran after the last change to its own
inputs, so every database is the one that ``make signoff`` at 74014a3
builds from a clean checkout. Synthesis to placement gave the figures of
``full-8742eb2`` to the last digit (clk_core +0.107 ns, TNS -99 ns at
placement), whose inputs to those stages are the same.

.. list-table:: Stages (flow's own timing, slow corner)
   :header-rows: 1

   * - Stage
     - Figure
     - Source
   * - placement
     - clk_core +0.107 ns, TNS -99 ns (placement estimate)
     - ``place.log``
   * - scan
     - heads 250 to 740 um from their ``host_data`` pads, 14 delay cells
       each; 73 synchronizer pairs; chains of 2,231 and 2,230 flops; 32
       lockup latches (24 before)
     - ``dft.log``
   * - clock-tree stage
     - 299 nets split with 773 buffers; 1,436 func and 197 capture hold
       buffers; capture hold from -0.95 ns to +0.05 ns; clk_core -0.378 ns,
       TNS -58 ns (-0.465 ns and -62 ns in ``full-8742eb2``)
     - ``cts.log``
   * - route preparation
     - 0 tracks of overflow, 10,665,252 um; clk_core -1.213 ns, TNS
       -136 ns on global-route parasitics
     - ``route_prep.log``
   * - detailed routing
     - 34,389 violations in the first round, then 6,531, 5,492, 113, 2
       and 0; antenna rounds 223, 12 and 1 nets, 1 net left for the ECO
     - ``route.log``
   * - ECO, on the routed database
     - clk_core -1.138 ns, TNS -112 ns (flow's extraction)
     - ``eco.log``
   * - ECO, first round
     - 149 repair buffers, 94 cells sized up, 488 func and 42 capture hold
       buffers; every wire routed again, 0 violations; antenna rounds 19,
       2 and 2 nets; clk_core -0.742 ns between registers, TNS -70 ns
     - ``eco.log``
   * - ECO, second round
     - output chains on the 31 timed outputs (two to three
       ``sg13g2_dlygate4sd3_1`` with at most one shorter cell, and a
       ``sg13g2_buf_4``), every one at least +0.10 ns fast hold and
       +0.25 ns slow setup before routing (worst +0.508 ns and +0.101 ns);
       37 of 40 drivers of slew and capacitance misses sized up, three
       without a larger size; 408 nets routed again, 0 violations; antenna
       rounds 9, 2 and 1 nets, ``panel_data_out[19]`` left; clk_core
       -1.030 ns between registers, TNS -109 ns
     - ``eco.log``

Sign-off
--------

``make signoff`` (8 jobs; about 68 minutes from the GDS, lock passed):
SIGNOFF FAIL, 23 checks passed; failed crossings, antenna and
slack; open routing (the top-layer tool row alone), clocks and electrical.
DRC, LVS (26 of 26), IR, equivalence, gate-level simulation (20 of 20),
mutants and coverage pass.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 209 s
           fail nets: 1 nets break an antenna rule: panel_data_out[19] on Metal2 at output_delay_panel_data_19_0/A (ratio 368.80, at most 200.00)
   FAIL  slack        70 of 73 items passed, 1497 s
           fail pending/output_setup/*: nothing fails under the pending row hydrangea:slack:output_setup/*: remove the row
           fail setup/func/slow_1p08V_125C: -1.0814 ns (at least 0), [...] history_pixel[25]$_DFFE_PN0P_/Q to [...] u_color_history.g_entry[31].u_clk_gate.u_cell/GATE; 54 of 37272 endpoints miss, by 15.58 ns in all
   FAIL  crossings    10 of 12 items passed, 1703 s
           fail unlisted/func: 20 crossings with no [[crossing]] entry: host_data[9] (asynchronous) to u_core.u_host_rx.data_capture[9] (clk_host)
   OPEN  clocks       28 of 32 items passed, 2073 s
   PASS  drc          3 of 3 items passed, 2904 s
   PASS  lvs          26 of 26 items passed, 3961 s
   SIGNOFF FAIL hydrangea (not signed off): 23 passed; failed: crossings, antenna, slack; open: routing, clocks, electrical

Three of the failures are in the configuration and the pending list, not
in the layout. Output setup now passes at every corner, so its pending row
was stale. The crossings failure came from F27: the maximum delay on
``host_data`` toward the chain heads makes the check take all 20 pins as
asynchronous, so their capture flops on ``clk_host`` read as unlisted
crossings. A ``[[crossing]]`` entry of scheme ``other`` for ``func`` and
``bist`` now names them with that reason, and ``signoff run --only
crossings`` on this build passes 13 of 13 with it. The antenna net is new:
the output chain of ``panel_data[19]`` stands at its pad, 640 um from the
data mux, and three rounds of diodes at the chain's input left the Metal2
run at 368.8 against 200. It stands in the pending list (F31).

With the pending list and the configuration as landed after the run,
``signoff run --only antenna,slack,clocks,electrical,crossings`` on the
same build (its own ``--out``) read::

   OPEN  antenna      0 of 1 items passed, 95 s
   PASS  crossings    13 of 13 items passed, 217 s
   OPEN  electrical   25 of 37 items passed, 705 s
   OPEN  slack        70 of 72 items passed, 707 s
   OPEN  clocks       28 of 32 items passed, 966 s

so every miss of this layout is listed, and with the other checks as in
the run it stands at SIGNOFF OPEN.

.. list-table:: Worst slack, ns (slow / typical / fast)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, bist
     - -1.08 / met / met; outputs +0.30 at slow
     - +0.15 / +0.11 / +0.045; outputs +0.085 at fast
   * - shift
     - met at every corner
     - +0.22 / +0.14 / +0.045
   * - capture
     - met at every corner
     - +0.076 / +0.044 / +0.035

"Met" stands where the worst path is a lockup latch that borrows time
(0 ns). Against ``full-8742eb2`` the output setup went from -1.17 ns on
16 outputs to +0.30 ns (F26), the fast setup of shift and capture from
-0.27 ns to met, and port-register skew from 1.47 ns to 0.95 ns (F28).
Core setup went from -1.33 ns (63 endpoints, 24.7 ns) to -1.08 ns (54
endpoints, 15.6 ns), on the same colour history path of slice 2: the
launch flop is clocked at 3.17 ns and the entry's clock gate at 2.41 ns,
and 7.6 ns of data pass through about twenty single-drive gates. The
flow read -0.74 ns there after the ECO's first round and -1.03 ns after
the second. Clocks: slew 210 ps at typical on 12 of 17,878 pins (spr_render
0's pixel registers, 246 ps on one pin in ``full-8742eb2``, fixed by F30);
port skew met. Electrical: 8 slew and 4 capacitance pins (4 and 36),
worst ``spr_mem`` 1's ``A_DIN[58]`` slew at 0.731 ns and rate buffer 2's
``place27502`` at 348.1 fF. Size 89,758 logic cells; power 269.8 mW at the
workload.

The project's checks in the same run: scan shift SCAN PASS (53,928 bits out
of 8 chains), four-state XCHECK PASS, memory BIST PASS (the stuck-bit
netlist fails as expected), the hand-off views written and read back, and
the checklist (all 5 met): utilization 51.89%, decap 7.37% with the worst
tile at 0.59 of the mean, spares within 128.8 um (196 of 196 groups), EM
0.777 of the limit, IR 0.986% (VDD) and 0.889% (VSS) at 1.25 times the
workload.

Not run: a single ``make signoff`` of one commit from a clean checkout
(see above); the kit's extra DRC decks, as in every release run.

Trials before the build
-----------------------

Each change was first run on the databases of ``full-8742eb2`` (4 threads,
next to the build):

- the scan stage on its placement with the rising-edge heads, then the
  floorplan check (``scan_chains`` ok, and on a copy with chain 0's lockup
  latch bypassed "falling-edge flop [...] after a rising one without a
  lockup", exit 1) and the scan shift simulation on its netlist (SCAN
  PASS, 53,928 bits);
- the ECO's electrical sizing on its ECO database and extraction: 37
  drivers of misses, 35 sized up, and ``report_check_types`` then read 0
  slew and 2 capacitance misses (two ``sg13g2_nor2_2``);
- the clock-tree stage's net split on its scan database: the first form,
  which took registers apart on every net with tree loads, counted the
  tree builder's dummy loads as tree buffers and split 1,559 nets with
  1,776 buffers; the rule now acts only where a net's loads form one
  group, and split 304 nets with 786 buffers (292 and 774 before);
- the output chain choice (F26) on its route database with the route
  stage's extraction, then routed and extracted again: slow setup +0.34 ns
  or better on all 31 timed outputs, fast hold +0.10 ns or better on 29
  and +0.082 and +0.086 ns on ``panel_data[16]`` and ``[22]``.
