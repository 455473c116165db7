Port-register skew in shift (shift-heads)
=========================================

Sign-off of ``full-7bb1df1`` (renamed copy) in ``shift``::

    port_skew/shift/slow_1p08V_125C/clk_scan | 1.5989 ns (at most 1.2),
      u_core/g_slice[0].u_rate_buffer/u_rb_mem.bist_data_n$_DFF_NN0_/CLK at 6.331, mean 4.732;
      8 of 14 port registers over

The 14 port registers of ``shift`` are the eight chain heads, the credit
flop, the three panel control flops and the two status flops. The eight
heads are falling-edge SRAM input registers, as the plan puts them first in
each chain, and they arrive 1.29 to 1.60 ns after the mean at the slow
corner. One corner at a time on sign-off's database and SPEF, OpenSTA puts
nearly all of that in the ``clk_core`` pad: with the SDC's 1.0 ns input
transition its input cell passes a falling edge in 1.606 ns and a rising one
in 0.439 ns. The per-flop clock inverter adds 0.05 to 0.08 ns, and the long
trunk net is shared by every register. The kit's Liberty gives that cell a
falling delay of about 1.05 ns even at 24 fF and a 1 ns input edge, so the
pad buffer of ``cts-host-delay`` does not close it.

.. list-table:: Port registers in shift, sign-off's arrivals
   :header-rows: 1

   * - Register
     - Slow
     - Typical
     - Reason
   * - 8 chain heads (``bist_data_n``, ``din_n``, ``addr_n``)
     - +1.29 to +1.60 ns
     - +1.16 to +1.37 ns
     - falling edge at the pad
   * - ``u_credit_tx.frame_bits[3]``
     - +0.81 ns
     - +0.54 ns
     - host test clock mux and tree
   * - panel controls, status
     - +0.06 to +0.77 ns
     - +0.09 to +0.42 ns
     - panel test clock mux, core tree

No falling-edge head can meet 1.2 ns with that pad. The proposed fix, a
patch to the scan stage (adopted below), starts each chain with the
ungated rising-edge core flop nearest its ``host_data`` pad, fourteen
delay cells on its scan input for hold, and a lockup latch ahead of the
falling-edge section, and
changes the floorplan check's chain rule to "a falling-edge flop follows a
rising-edge one only behind a lockup latch". The scan inputs' paths through
the delay cells then break the link's 8.333 ns crossing bound in ``func``
(-9.24 to -9.86 ns), so the patch also needs, after the host inputs in
``constraints/functional.sdc``, a bound of the 20 ns scan input budget on
those paths, with its reason. The same check found that the present heads'
scan inputs already miss that crossing bound in ``func`` at the slow corner
by 0.14 to 0.54 ns on 8 endpoints of ``full-7bb1df1``.

What was run, with one thread on a copy of the CI placement of main's RTL:
the dft stage with the patch (8 heads 446 to 902 um from their pads, chain
lengths 2,231 and 2,230 as before, 32 lockup latches), the scan shift
simulation on its netlist (SCAN PASS, 53,928 bits), and the floorplan check
with the proposed rule (0 misses; 1 fault and exit 1 on a copy with one
head's latch bypassed). Applied to ``full-7bb1df1``'s arrivals, the new
heads come within +0.07 to +0.19 ns of the mean at every corner and the
worst port register becomes the credit flop at +0.81 ns (0 of 14 over). Not
run: the clock tree, routing or sign-off with the patch, the head's hold
after the tree is built, and early sign-off of the SDC bound. The scan
shift simulation does not see a rising-to-falling stage without a lockup
latch, since its latency model predicts the merged stage; only the
floorplan rule catches it. The patch was not part of the flow then.

Adopted
-------

The scan stage took the change in commit 468a798, with one addition: a
synchronizer stage is never a head, since a second stage must follow its
first on the chain (F22), and a flop whose data input comes from a first
stage is a second stage. The floorplan check took the proposed chain rule.
The F27 bound of 20 ns on the scan inputs from ``host_data`` in ``func``
and ``bist`` had landed before it. What was run, with four threads on a
copy of ``full-8742eb2``'s placement: the scan stage (heads 250 to 740 um
from their pads, chain lengths 2,231 and 2,230), the floorplan check
(``scan_chains`` ok with 0 faults; on a copy with chain 0's latch bypassed
it reports "falling-edge flop ... after a rising one without a lockup" and
exits 1), and the scan shift simulation on the stage's netlist (SCAN PASS,
53,928 bits).
