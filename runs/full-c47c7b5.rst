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
