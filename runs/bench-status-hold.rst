Status hold check in the testbench
==================================

In ``func`` and ``bist`` the constraints time ``status[1:0]`` as a
multicycle path of 4 ``clk_core`` cycles (setup 4, hold 3), because the
status outputs change rarely. A multicycle path inside one clock needs a
testbench assertion that holds it, and this record gives that check and
the runs that show it.

Check
-----

The chip testbench watches both status pins in every run. While
``test_mode`` is low and ``rst_n`` is high, each change of either bit must
come at a rising ``clk_core`` edge, and neither bit may change again for
at least 4 rising edges. A change that ``rst_n`` or ``test_mode`` causes is
asynchronous and not part of the multicycle path, so it starts the count
afresh. A run in which no change is checked fails, and the run summary
gives the number of changes that held.

A change must fall in the same time step as its clock edge, within 1 ps,
which is what the RTL and a netlist without delays give. The check
therefore does not suit a simulation with cell delays.

Runs
----

The testbench was built with Verilator 5.046 from the working tree and
the kit's cell, pad and SRAM models, and all 10 runs of the sign-off list
passed (``BENCH PASS``). The changes checked in each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Status changes held
   * - ``+test=workload``
     - 6
   * - ``+test=resets +seed=1`` and ``+seed=2``
     - 7 and 7
   * - ``+test=restarts +seed=1`` and ``+seed=2``
     - 11 and 12
   * - ``+test=bist``
     - 6
   * - ``+test=malformed``
     - 24
   * - ``+test=commit``
     - 18
   * - ``+test=underflow``
     - 8
   * - ``+test=skew``
     - 6

Sign-off's ``design``, ``bench`` and ``coverage`` checks then passed on the
same working tree with the final bench. The 10 runs took 25.7 s together,
they covered 99.2% of lines and 99.3% of branches, and the workload rate
was 179.86 Mpixel/s.

Failing once
------------

Two altered copies of the RTL, built outside the repository, were run
with ``+test=workload``. Both failed, and the RTL was not changed.

* ``status[1]`` also set for one cycle when a frame starts
  (``status[1] <= error_flag | link_error | (frame_active && !status[0])``
  in ``hydrangea_core``):

  .. code-block:: text

     [2951.252 ns] ERROR: status changed to 01 1 clk_core cycles after its last change, held for less than 4
     BENCH FAIL

* ``status[0]`` delayed by 2 ns between the core and its pad
  (``assign #2.0`` in ``hydrangea``):

  .. code-block:: text

     [2944.919 ns] ERROR: status changed to 01 2.000 ns after a rising clk_core edge, between edges
     BENCH FAIL

Not checked
-----------

The check sees only what the runs drive. A status change closer than 4
cycles to another one that no run provokes would pass unseen. While
``test_mode`` is high the pins are not checked, because the test modes
time them without the multicycle path.
