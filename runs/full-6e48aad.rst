Full build of 6e48aad (full-6e48aad)
====================================

``full-6e48aad`` is one ``make signoff`` from a clean checkout of commit
6e48aad, every stage from synthesis to the sealed GDS, sign-off and the
project's own checks. It builds the changes that ``tree-skew.rst`` judged
at global route: later clocks for registers behind a late branch of the
tree, in the tree stage and in the ECO's first round (F38), rebuffering
on the global routes, the clock inverter copies at their registers with
four times the drive (F40), and a buffer after each ECO driver of a slew
miss that has no stronger size (F39). The RTL is that of ``full-e485833``.

A fresh clone of 6e48aad ran ``make signoff`` on 8 threads (cores 0 to 7)
from 13:29, and the sealed GDS was written at 15:57, after 2 hours 27
minutes. Placement, the tree stage and route preparation gave the figures
of ``trial-late-3`` to the last digit.

.. list-table:: Stages (flow's own timing, slow corner)
   :header-rows: 1

   * - Stage
     - Figure
     - Source
   * - placement
     - clk_core +0.026 ns, TNS -99 ns (placement estimate), as in
       ``full-e485833``
     - ``place.log``
   * - scan
     - chains of 2,231 flops, 690 falling-edge flops at their heads
     - ``dft.log``
   * - clock-tree stage
     - 690 clock inverter copies moved and sized up; 275 nets split with
       723 buffers; 69, 11 and 3 registers clocked later in three rounds;
       1,379 func and 264 capture hold buffers; clk_core -0.221 ns, TNS
       -56 ns
     - ``cts.log``
   * - route preparation
     - 0 tracks of overflow, 10,535,428 um; clk_core -0.954 ns, TNS
       -189 ns on global-route parasitics, then -0.047 ns and -45 ns after
       111 buffers and 111 resized cells (-0.561 ns in ``full-e485833``)
     - ``route_prep.log``
   * - detailed routing
     - 33,681 violations in the first round, then 5,990, 5,356, 130 and
       0; antenna rounds 202, 16 and 2 nets, 2 diodes in the last
     - ``route.log``
   * - ECO, routed and extracted
     - clk_core -0.293 ns, TNS -46 ns (-0.902 ns in ``full-e485833``)
     - ``eco.log``
   * - ECO, first round
     - 32 and 7 registers clocked later; 852 cells resized or added,
       1,605 nets changed; antenna 14 nets, then none; clk_core -0.336 ns,
       TNS -42 ns on its own extraction
     - ``eco.log``
   * - ECO, second round
     - output chains on 31 ports, each within both targets; 38 drivers of
       slew and capacitance misses sized up or buffered (seven buffered:
       five ``sg13g2_o21ai_1``, an ``sg13g2_nand4_1`` and an
       ``sg13g2_mux4_1``); 234 cells resized or added, 380 nets changed;
       antenna 9 and 1 nets, then none
     - ``eco.log``
   * - ECO, third round
     - 4 drivers sized up or buffered (one ``sg13g2_nand3_1`` buffered);
       no antenna net; clk_core 0.000 ns (a lockup latch's borrowing) and
       +0.002 ns between flops, on the ECO's own extraction
     - ``eco.log``, ``regs.tcl`` probe on ``eco.odb``

The ECO's second round, which lost 0.19 to 0.23 ns in ``full-e485833``
and ``eco-buffer``, gained 0.34 ns here. Its repairs ran on the first
round's extraction, whose worst paths were slice 2's colour history,
``pkt_demux`` and ``spr_mem`` 0's input registers (-0.34 to -0.24 ns), and
why the round gained here was not traced path by path. In ``eco-buffer``
about 0.06 ns of that round's loss came from the new netlist on the old
routes and 0.13 ns from the routes of the changed nets, among them clock
nets of moved registers (``r2.tcl`` probe: final netlist with the first
round's parasitics).

Sign-off
--------

``make signoff`` ended at 17:02, 65 minutes after the GDS, and gave::

    SIGNOFF FAIL hydrangea (not signed off): 25 passed; failed: slack, clocks, electrical;
      open: routing; not applicable: frozen, rebuilt, levels, faults, record

Routing is open only on its tool row (``top_layer``, "76 nets above
Metal5", the bond-pad ports). The 25 checks that pass include lock,
design, size (89,228 cells), bench (15 of 15), structure, equivalence,
coverage (99.2% of lines, 99.3% of branches), placement, antenna,
gate-level simulation (20 of 20), parasitics, corners, crossings (13 of
13), grid, power (271.2 mW at the workload), exceptions, constrained,
SDC, mutants (27 of 30 and 20 of 20), IR, macros, RTL, DRC (no marker),
LVS (26 of 26) and goals.

Slack, clocks and electrical failed only on their pending rows, since
nothing fails under them now::

    FAIL  slack        72 of 73 items passed, 1118 s
            fail pending/setup/*: nothing fails under the pending row hydrangea:slack:setup/*: remove the row

With those three rows removed, ``signoff run --only
slack,clocks,electrical`` on the same build (its own ``--out``, 7 jobs on
cores 8 to 14) read::

    PASS  electrical   37 of 37 items passed, 651 s
    PASS  slack        72 of 72 items passed, 652 s
    PASS  clocks       32 of 32 items passed, 898 s

A full ``signoff run`` of the same build from a checkout with those rows
removed (its own ``--out``, 7 jobs, 16:45 to 17:52) gave::

    SIGNOFF FAIL hydrangea (not signed off): 28 passed; failed: record; open: routing;
      not applicable: frozen, rebuilt, levels, faults
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0, recorded as -1.0696 (within 0.167)

That checkout still held ``full-e485833``'s ``runs/signoff.csv``. The
record that ``make signoff`` wrote for this run (``--record``) replaces it.
The record check reads the figures of the other checks, so alone it cannot
run ("the checks that ran gave no figure"). From a checkout of the landing
commit 16d4e71, ``signoff run --only
bench,size,placement,routing,power,slack,sdc,record`` on the same build
(its own ``--out``, 7 jobs) read::

    PASS  record       11 of 11 items passed, 0 s
    SIGNOFF PARTIAL hydrangea (not signed off): 7 passed; open: routing; ...

So the layout stands at SIGNOFF OPEN on routing's tool row, with every
other sign-off check passing in one of these runs, but no single run has
printed that verdict.

.. list-table:: Worst slack, ns (slow / typical / fast)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, bist
     - met / met / met
     - +0.225 / +0.148 / +0.091
   * - shift
     - met / met / met
     - +0.225 / +0.148 / +0.091
   * - capture
     - met / met / met
     - +0.079 / +0.080 / +0.063
   * - outputs (func)
     - +0.177 (slow, ``panel_data[9]``)
     - +0.093 (fast, ``panel_data[12]``)
   * - recovery, removal
     - +1.30 (slow)
     - +0.25 (fast)

"Met" is 0 ns at a lockup latch, whose time borrowing sign-off reports as
the worst setup slack of clk_core. Between flops the ECO's own extraction
reads +0.002 ns at the slow corner (slice 2's ``blend_b[0]``), and the
``pkt_demux`` bound of the host word FIFO +0.316 ns. Clock pin slew is at
most 54.8 ps at the typical corner (150 allowed), and no pin is over a
slew, capacitance or fanout limit in any mode. Port-register skew is at
most 1.02 ns (capture, 1.2 allowed).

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
     - ``full-e485833``
     - ``full-6e48aad``
   * - utilization (synthesized cells, spares, SRAMs)
     - 51.78%
     - 51.78%
   * - IR at 1.25 times the workload (VDD, VSS)
     - 0.938%, 0.876%
     - 0.949%, 0.904%
   * - electromigration at 1.25 times
     - 0.813 of the limit
     - 0.813 of the limit (Metal1, VSS core grid)
   * - decap share, worst tile
     - 7.37%, 0.60 of the mean
     - 7.36%, 0.59 of the mean
   * - spare distance
     - 124.8 um, 196 of 196 groups
     - 124.8 um, 196 of 196 groups

Not run or not analysed
-----------------------

The margin between flops is 2 ps at the slow corner on the ECO's own
extraction, so a small change in the routes can reopen it. The late clocks
were chosen on setup at the slow corner, and hold was repaired at the slow
and fast corners. Sign-off's typical corner meets hold (+0.148 ns), but it
was not compared path by path. The second ECO round's gain was not traced.
