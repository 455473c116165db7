Memory BIST on the final netlist
================================

The memory BIST must work on the routed netlist as it does in RTL, and it
must be able to report a failure there. ``scripts/bist_sim/bist_sim.py``
runs it on a netlist and on a copy with one SRAM data bit stuck, and this
record gives its first run, on the final netlist of run ``full-05c033f``.

Script
------

You run it with:

.. code-block:: text

   python3 scripts/bist_sim/bist_sim.py build/hydrangea/final/6_final.v --out build/bist_sim

The script writes two copies of the netlist into its build folder, without
the cells that have no function (fill, decap, antenna diodes, bond pads and
corners). In the second copy the lowest ``A_BIST_DIN`` bit of the first SRAM
by instance name is tied low. Instances are found by their macro type and
pins by name, so the script does not depend on the names of repair cells or
nets. Both copies are compiled with Icarus Verilog together with the kit's
cell, pad and SRAM models, prepared as the scan shift simulation prepares
them (specify blocks removed, 0.1 ns clock-to-output on every flop).

The bench, ``scripts/bist_sim/bist_sim_tb.sv``, drives only the pins. It
resets the chip, waits for link ready, sends configuration set 0 of the
test cases with its ``COMMIT`` and two panel restarts, and then sends the
chunks of two pictures as credits allow. In the third row shown on the
panel it stops the host at a packet boundary and raises ``bist_start`` on a
falling ``clk_core`` edge, while ``status[0]`` shows a frame in progress.
It then waits for ``status[0]`` (BIST done), which must not come before the
5,120 cycles of the March test, and reads ``status[1]``. At the end it
releases ``bist_start``, pulses ``rst_n`` and expects link ready and a
clear status. The good copy must show done and pass, and the stuck copy,
run with ``+expect_fail``, done and fail. Each run passes only with its
``RESULT`` line as expected, no error and a final ``BENCH PASS``. A missing
file, a failed compilation, a time-out or a missing line fails the script,
which then exits 1.

The chip testbench itself cannot be used here. Icarus does not compile it
(queues of structures and named structure patterns), and with Verilator
and the kit's models the netlist took about 50 minutes to build and ran at
about 0.03 us of simulated time a second, which puts its 214 us BIST test
past two hours. Sign-off's gate-level simulation already runs that test on the
final netlist with its own cell models and no delays.

Result
------

The script ran on ``final/6_final.v`` of run ``full-05c033f`` and ended
``BIST PASS`` in 513 s, both copies compiling and running at once. It left
286,350 cells without function out of the copies and tied
``A_BIST_DIN[0]`` of ``u_core/g_slice[0].u_rate_buffer/u_rb_mem.g_256x64.u_macro``
low (net ``net53551`` in this netlist).

.. code-block:: text

   good: [48113.552 ns] bist_start in mid-frame: 2 panel rows shown, 22 chunks sent, status 01
   good: RESULT done=1 fail=0 cycles=5155
   stuck: RESULT done=1 fail=1 cycles=5155
   [  512.4 s] stuck netlist: BIST done after 5155 cycles with status[1] 1 as expected
   BIST PASS

.. list-table::
   :header-rows: 1

   * - Copy
     - ``status`` before BIST
     - Cycles to done
     - ``status`` after BIST
     - After ``rst_n``
   * - good
     - 01 (frame in progress)
     - 5,155
     - 01 (done, pass)
     - link ready, 00
   * - ``A_BIST_DIN[0]`` of one rate buffer tied low
     - 01
     - 5,155
     - 11 (done, fail)
     - link ready, 00

The same bench on the RTL, in Icarus, gave the same cycle count and
result as the good copy.

The script was also seen to fail. The compiled stuck copy, run without
``+expect_fail``, gave ``ERROR: status[1] is 1 after BIST, expected 0`` and
``BENCH FAIL``, which the script's check reads as a failure. A netlist path
that does not exist gave ``missing: /nonexistent/6_final.v`` and
``BIST FAIL`` with exit 1.

Not checked
-----------

One stuck bit in one SRAM was tried, on the data input of the BIST port.
Faults in the other eight SRAMs, in address bits and in the compare logic
were not simulated. The frame decoded after the reset that follows BIST is
checked by the chip testbench in RTL and by sign-off's gate-level
simulation, not by this script, which checks only link ready and a clear
status.
