First routed trial
==================

Run ``route-trial`` took the RTL of commit 990f8a6 through every stage for
the first time: spare groups and scan chains, clock trees, SRAM diodes and
decap, global and detailed route, fill cells and GDS. Its purpose was to
find what the stages after placement and sign-off's layout, timing and deck
checks make of the design, before the run that counts. Its synthesized
netlist was lost to a rebuild, so the function and logic groups were not
run on it.

What it showed
--------------

Detailed routing took 20 minutes on 8 threads and ended with no violations,
7.53 m of signal wire and 929,394 vias. Sign-off ``--only layout`` and
``--only timing`` gave these faults, each with the fix that followed:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sign-off item
     - Cause
     - Fix
   * - grid: 2,000 decap pins cut off from VDD and VSS; routing: one
       VDD-to-VSS short on Metal1 at the core corner
     - the decap cells were placed in every row with the orientation R0, so
       in flipped rows their rails lay on the wrong supply
     - orient each decap cell with its row, then place it
   * - ir: VDD and VSS not in one piece
     - the cut-off decap pins
     - as above
   * - antenna: 19 nets over the ratio (up to 465 against 200) on hold
       buffers of the host link
     - no antenna repair after detailed route
     - up to three rounds of ``repair_antennas`` and detailed route
   * - electrical: 3,119 pins over the slew limit, the worst 51.6 ns on a
       lane FIFO reset; 7 clock buffers with a fanout of 16
     - no fanout limit, so a reset net of 1,634 loads was never buffered
     - ``set_max_fanout 8`` in the constraints, the kit's limit
   * - hold in shift: 221 endpoints, the worst -2.37 ns from ``bist_start``
     - the kit's scan flop times D against the clock whatever SCE holds,
       and in shift the host and panel trees hang behind the core clock's
     - the functional D checks of scan flops are cut in shift, with the
       cell's next-state function as the reason
   * - routing top layer: 76 nets above Metal5
     - every signal port reaches TopMetal2 in its bond pad and the I/O
       cell's pad pin
     - none; listed as open
   * - setup in func: -6.17 ns at a clock-gate enable in the entropy
       decoder, 2,289 endpoints missing
     - weak cells left on nets of 180 to 200 fF after routing, and clock
       gates clocked about 1 ns before the flops that feed them (F8)
     - open

The flow's own report after routing, with placement parasitics, read
-1.07 ns between registers, so its estimate is far from sign-off's once the
clock-gate checks and the routed wires are in.

Not run
-------

Function, logic and the decks (DRC, LVS) were not judged on this trial.
