Full build of c47c7b5 (full-c47c7b5)
====================================

``full-c47c7b5`` is the first build of the registered scan enable (F16),
the host clock delay (F17), the clock-gate and pad buffers (F19), the decap
top-up and the spine fixes of 1704d51 (F14) to pass global route and reach
sign-off. Its synthesis, floorplan, scan replacement and grid come from
``full-e07484a``, whose inputs to those stages are the same files at
c47c7b5. Placement, the scan and clock-tree stages and route preparation ran
with the flow of 1704d51 (``place-voids`` in ``grt-e07484a.rst``), detailed
routing, the ECO and the final stage with the same files, and the GDS and
``make signoff`` in a worktree at c47c7b5, whose only change to the flow is
``flow/fill.py`` (``fill-pieces.rst``). Every stage ran on 8 threads. The
ECO is the one of c47c7b5, in which the output delay chains of F18 did not
go in (F21, fixed in 9a736bb).

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Figure
     - Source
   * - placement
     - clk_core -0.08 ns, TNS -100 ns (flow, placement estimate); 3,274
       cells held
     - ``place.log``
   * - clock-tree stage
     - clk_core -0.53 ns between registers, TNS -61 ns; 1,276 func and 363
       capture hold buffers; no clock gate over 150 um to buffer
     - ``cts.log``
   * - route preparation
     - 0 tracks of overflow (1 min 44 s of global route), 10,807,315 um;
       clk_core -1.25 ns, TNS -148 ns on global-route parasitics
     - ``route_prep.log``
   * - detailed routing
     - 34,710 violations in the first round, then 1 after 64 rounds;
       antenna rounds 192, 14, 2 nets, then 1 net; 4 short pairs between
       VDD and spr_mem 0's address and write-enable nets at its pins
     - ``route.log``, ``route_drc_3.rpt``
   * - clock nets
     - routed 737,495 um against 611,012 um of pin half-perimeter (1.21),
       against 890,105 and 673,667 um (1.32) in ``full-d546697``; the worst
       detour is 1,130 um, against 2,969 um on engine 1's demultiplexer
       clock before
     - ``clkdetour`` on ``route.odb``
   * - ECO, on the routed database
     - clk_core -1.56 ns, TNS -138 ns on the flow's own extraction at the
       slow corner (``full-d546697``: -8.85 ns, -2,026 ns)
     - ``eco.log``
   * - ECO, after its full re-route
     - clk_core -2.28 ns, TNS -264 ns; 154 repair buffers, 660 func and 118
       capture hold buffers, no output delay chain (F21); detailed routing
       ended with 3 violations, antennas 29, 3, then 0 nets
     - ``eco.log``, ``eco_drc_2.rpt``

Sign-off
--------

``make signoff`` (8 jobs; about 85 minutes from the GDS): SIGNOFF FAIL, 21
checks passed; failed crossings, routing, antenna (a stale pending row
only: no antenna violation), LVS and slack; open clocks and electrical.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2802 s
   FAIL  lvs          25 of 26 items passed, 4302 s
           fail shorts: 1 shorts: VDD [...] with u_core/g_slice[0].u_spr_render/u_spr_mem.addr_n[0]
   FAIL  routing      3 of 6 items passed, 2608 s
   FAIL  crossings    10 of 11 items passed, 265 s
   PASS  gatesim      20 of 20 items passed, 1011 s
   SIGNOFF FAIL hydrangea (not signed off): 21 passed; failed: crossings, routing, antenna, lvs, slack; open: clocks, electrical

.. list-table:: Worst slack, ns (slow / typical / fast)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func, bist
     - -2.28 / -0.16 / met
     - -0.17 / -0.19 / -0.20 (host inputs); outputs -0.81 / -0.72 / -0.63
   * - shift
     - met / met / -0.30 (``host_data[2]`` to a scan input)
     - +0.22 / +0.15 / +0.09
   * - capture
     - met / met / -0.30 (the same path)
     - +0.11 / +0.06 / -0.05

Recovery +1.59 / +2.82 / +3.42 ns and removal +0.83 / +0.47 / +0.26 ns
(func). Clocks: slew 202 ps at typical on 12 of 17,870 pins, at spr_render
0's buffer entry clocks; port skew 1.33 ns in shift and capture. Electrical:
29 slew and 32 capacitance pins at the slow corner. Size 89,758 logic
cells; power 268.9 mW at the workload.

The project's checks in the same run: scan shift SCAN PASS (53,928 bits out
of 8 chains), four-state XCHECK PASS, memory BIST PASS, the hand-off views
written and read back, and the checklist (all 5 met): utilization 51.89%,
decap 7.36% with the worst tile at 0.57 of the mean, spares within
132.2 um (196 of 196 groups), EM 0.747 of the limit, IR 0.893% (VDD) and
0.859% (VSS) at 1.25 times the workload.

A second ECO round (trial ``eco-second-round``)
-----------------------------------------------

A copy of the ECO (4 threads, at low priority) on the same routed database
added, after its own routes and extraction, one more hold and setup repair
on those parasitics, legalized the 84 changed cells, routed the 165
changed nets again from the incremental global route in the same session,
and extracted again:

.. list-table::
   :header-rows: 1

   * - Point (flow's extraction, slow corner)
     - clk_core
     - TNS
     - clk_host
   * - routed database, before the ECO
     - -1.56 ns
     - -138 ns
     - +1.54 ns
   * - after the ECO
     - -2.28 ns
     - -264 ns
     - -0.25 ns
   * - after the second round
     - -1.33 ns
     - -77 ns
     - +0.06 ns

The second round's detailed routing ended with 4 violations and its
antenna check with 2 nets, which a flow adopting it must repair. The
round is not in the flow yet (F20). Not run on it: sign-off.
