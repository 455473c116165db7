Unknown credit output after reset
=================================

This run record gives the reason for the first RTL change after freeze
(commit 990f8a6).

Failure
-------

The four-state check (``scripts/xcheck``) ran the synthesized netlist of
990f8a6, and the placed netlist with scan chains, in Icarus with the kit's
cell models. It held ``rst_n`` low for its 100 ns minimum with every clock
running and then sampled the control outputs every nanosecond from 1 us to
20 us:

.. code-block:: text

   XCHECK FAIL: host_credit unknown in 18900 of 18900 samples

The same check on the RTL passed, because a ``case`` on an unknown value
takes its default branch in RTL simulation.

Cause
-----

``credit_tx`` had no reset. Its flops come out of power-up unknown, and in
the netlist the unknown bit count reaches ``code_ready`` and from there the
read pointer of the code FIFO, which then never clears. In silicon the
sender falls to idle within four cycles, but the specification's reset
table already says that the serializer takes ``rst_n`` through the host
synchronizer and finishes a frame already started before it clears, which
the RTL did not do.

Fix
---

The sender now takes the synchronized host reset, delayed by four
``clk_host`` cycles on assertion and released at once, so that a frame
already started is still finished and the minimum reset length of 60 ns in
the specification still holds. The delay flops sample the held reset and
need no reset of their own. In shift the host reset is high, so shifting
never clears the sender.

After the change the chip testbench passes all 10 runs (sign-off
``design,bench``, workload 179.86 Mpixel/s), the unit benches pass, and the
RTL four-state check passes. The netlist check is repeated on the final
netlist of the run that follows.
