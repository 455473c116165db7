Full build of 8742eb2 (full-8742eb2)
====================================

``full-8742eb2`` builds the fixes found in the sign-off of ``full-c47c7b5``:
the rail stacks out of the SRAM halos (F23), each synchronizer's second
stage behind its first on the scan chains (F22), a buffer tree for each
SRAM's BIST data net (F25), the test clock muxes fed from the core clock's
pad buffer with two host delay cells instead of seven (F24), the ECO's
output delay chains (F21) and its second round on its own routes (F20).
Its synthesis, floorplan and scan replacement come from ``full-e07484a``,
whose inputs to those stages are the same files at 8742eb2. The grid and
every later stage ran with the flow of 8742eb2 in a worktree, on 8 threads.
One step was not run by make: the placement database was written by the
placement script of 0fe832a without its last step, the release of the SRAM
input trees, which was then applied to that database with the same
commands (69 cells and 78 nets freed) instead of placing again.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Figure
     - Source
   * - grid
     - 6,294 supply shapes removed from the SRAM halos, both supplies
       connected
     - ``grid.log``
   * - placement
     - clk_core +0.107 ns, TNS -99 ns (flow, placement estimate), against
       -0.078 ns and -100 ns in ``full-c47c7b5``; nine BIST data trees, 69
       buffers
     - ``place.log``
   * - scan
     - 73 synchronizer pairs put together; chains of 2,231 and 2,230 flops,
       24 lockup latches; floorplan check 0 misses besides the listed ones
     - ``dft.log``, ``check_floorplan.tcl``
   * - clock-tree stage
     - clk_core -0.465 ns, TNS -62 ns (against -0.607 ns, -61 ns);
       1,428 func and 207 capture hold buffers (1,276 and 363); capture
       hold from -0.94 ns to +0.05 ns (from -3.86 to -2.32 ns); host inputs
       setup +0.07 ns, hold +0.06 ns; lane FIFO bound +9.51 ns (+6.73 ns)
     - ``cts.log``
   * - route preparation
     - 0 tracks of overflow, 10,648,944 um; clk_core -1.096 ns, TNS
       -136 ns on global-route parasitics (against -1.248 ns, -148 ns)
     - ``route_prep.log``
   * - detailed routing
     - 34,039 violations in the first round, 6,653 after the second, then
       0 (22 minutes, against about 50 in ``full-c47c7b5``); antenna rounds
       222, 11 and 2 nets, 1 net left for the ECO; no short
     - ``route.log``
   * - clock nets
     - routed 742,588 um against 613,717 um of pin half-perimeter (1.21, as
       before); spr_render 0's buffer entry clocks still about 3.5 times
       their half-perimeter
     - ``clkdetour`` on ``route.odb``
   * - ECO, on the routed database
     - clk_core -1.162 ns, TNS -115 ns (flow's extraction, slow corner),
       against -1.56 ns and -138 ns in ``full-c47c7b5``
     - ``eco.log``
   * - ECO, first round
     - 154 repair buffers, 546 func and 86 capture hold buffers, delay
       chains on 31 outputs (three or four cells on each data bit by its
       slow hold of -0.24 to -0.76 ns, one on ``host_credit``); every wire
       routed again, 0 violations, antenna rounds 23, 2 and 1 nets;
       clk_core -1.327 ns, TNS -151 ns
     - ``eco.log``
   * - ECO, second round
     - 9 buffers and 2 resized cells for 9 slew, 3 fanout and 37
       capacitance misses, no hold miss, 29 cells sized up and 133 pin
       swaps on setup; 122 nets routed again, 0 violations, antenna rounds
       3, 1 and 0 nets; clk_core -1.330 ns, TNS -141 ns
     - ``eco.log``

Sign-off
--------

``make signoff`` (8 jobs; 60 minutes from the GDS, in the worktree, where
no lock is in reach, so ``lock`` reads N/A): SIGNOFF FAIL, 24 checks
passed; failed slack; open routing (the top-layer tool row alone), clocks
and electrical. LVS, DRC, crossings and antennas pass, so F22 and F23 are
closed.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 226 s
   FAIL  slack        66 of 74 items passed, 1387 s
           fail output_setup/func/slow_1p08V_125C: -1.1674 ns (at least 0), clk_panel to panel_data[0]; 16 of 36 endpoints miss
           fail pending/hold/*: nothing fails under the pending row hydrangea:slack:hold/*: remove the row
           fail pending/output_hold/*: nothing fails under the pending row hydrangea:slack:output_hold/*: remove the row
           fail setup/func/slow_1p08V_125C: -1.3297 ns (at least 0), [...] history_pixel[25] to [...] u_color_history.g_entry[31].u_clk_gate.u_cell/GATE; 63 of 37264 endpoints miss
   OPEN  routing      5 of 6 items passed, 2121 s
   PASS  drc          3 of 3 items passed, 2366 s
   PASS  lvs          26 of 26 items passed, 3342 s
   SIGNOFF FAIL hydrangea (not signed off): 24 passed; failed: slack; open: routing, clocks, electrical

The two stale rows and the unlisted output setup were the whole of the
slack failure. The pending list was corrected after the run, and
``signoff run --only slack`` on the same build then read ``OPEN  slack  66
of 72 items passed``, every miss listed (SIGNOFF PARTIAL, as for any run
of some checks). With the other checks as in this run, the same layout
would stand at SIGNOFF OPEN.

.. list-table:: Worst slack, ns (slow / typical / fast)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, bist
     - -1.33 / +0.11 / +0.46; outputs -1.17 at slow (F26)
     - +0.15 / +0.12 / +0.09; outputs met (+0.10 fast at worst)
   * - shift
     - +0.76 / +0.11 / -0.27 (``host_data[3]`` to a chain head's scan input)
     - +0.15 / +0.12 / +0.09
   * - capture
     - +0.76 / +0.11 / -0.27 (the same path)
     - +0.15 / +0.12 / +0.05

The worst func paths run from slice 2's ``history_pixel`` register to the
clock-gate enables and valid flags of the colour history's last entries
(-1.33 ns, slice 0 -0.71 ns), then slice 1's blend registers (-0.56 ns)
and the chain heads' scan inputs from ``host_data`` (-0.43 ns), which the
clk_host to clk_core crossing bound takes in although the scan enables are
low in func. Against ``full-c47c7b5`` (-2.28 ns, 362 endpoints) the BIST
data path is gone from the list, and func hold (-0.20 ns on the host
inputs), capture hold (-0.05 ns) and output hold (-0.81 ns) are met.
Clocks: slew 246 ps at typical on 1 of 17,870 pins (rate buffer 0's
``prefetch_head``); port skew 1.47 ns (slow) and 1.25 ns (typical) in shift
and capture, the falling-edge chain heads. Electrical: 4 slew and 36
capacitance pins at the slow corner, worst ``pkt_demux``'s ``write_data``
registers at 394.5 fF. Size 89,758 logic cells; power 269.3 mW at the
workload.

The project's checks in the same run: scan shift SCAN PASS (53,928 bits out
of 8 chains), four-state XCHECK PASS, memory BIST PASS (with the stuck-bit
netlist failing as expected), the hand-off views written and read back, and
the checklist (all 5 met): utilization 51.89%, decap 7.37% with the worst
tile at 0.57 of the mean, spares within 126.7 um (196 of 196 groups), EM
0.773 of the limit, IR 0.927% (VDD) and 0.853% (VSS) at 1.25 times the
workload.

Not run: a clean-checkout ``make signoff``, and sign-off's lock comparison
(from the worktree).

Trials before the build
-----------------------

Each change was first run on the databases of ``full-c47c7b5`` (4 threads,
next to the build):

- the grid stage on its scan database: 6,294 shapes removed,
  ``check_power_grid`` connected on both supplies. The floorplan check's
  new rule ``halo_vias`` reads 5,268 vias on ``full-c47c7b5``'s scan-stage
  database (MISS) and 0 on this build's;
- the scan stage on its placement: 73 pairs, chain lengths as before. The
  floorplan check's chain rule fails ``full-c47c7b5``'s scan database
  (``u_core_reset.u_release_sync.stage1`` feeds ``core_hold``, and four
  more) and passes the new one;
- the clock-tree stage on that scan database (``cts-mux``): the tree builder moved the
  panel clock mux from beside the pad (1,551, 438 um) to (2,304, 1,607) um
  while it built the trees, so the mux is now legalized and held while
  they are built;
- the ECO's second round on its ECO database (``e2``, without the design
  repair step, which was added after): the first round's extraction in a
  session of its own read clk_core -2.276 ns, as sign-off did; after the
  second round -1.351 ns and TNS -70 ns, with 73 cells changed, 133 nets
  routed again, one routing violation left (the short of F23 in that
  database) and no antenna net.

The first clock-tree run of this build stopped in repair_design
(RSZ-3006): placement had held the BIST data register's net, whose only
load was the held root buffer of its tree. The next placement script held
that net too, which stopped the scan stage on it (ODB-0373), so the trees
are now freed at the end of placement.
