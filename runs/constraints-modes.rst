Constraints for the revised pin budgets and the capture mode
===========================================================

The specification now gives the reset, test and status pins 20 ns (half the
40 ns shift period) in every mode, adds the mode ``capture`` on ``clk_scan``,
and asks that the DDR select and the forwarded clocks be handled by case
analysis in the test modes (design review R15) and that ``scan_en`` be timed
in one test mode (R17). The constraints were changed as follows.

- ``functional.sdc``: the four test inputs get a 20 ns input budget and the
  status outputs a 20 ns output budget against ``clk_core``. The status
  outputs are timed as a multicycle path of 4 ``clk_core`` cycles (setup 4,
  hold 3), which the testbench's status hold assertion covers. ``rst_n``
  ends only at reset synchronizer flops in ``func`` and ``bist``, so its
  bound now covers all three clocks and is the pin budget plus one core
  period (28.333 ns) without clock latency, with removal cut.
- ``test.sdc`` (new) holds what ``shift`` and ``capture`` share: ``clk_scan``
  on ``clk_core``, ``host_credit_clk`` and ``panel_clk`` as generated clocks
  of ``clk_scan`` on their ports with no output delay, 20 ns on every other
  input and output, loads, fanout and derates.
- ``shift.sdc`` keeps the false path on the functional ``D`` pins of the scan
  flops and the 40 ns bound on ``bist_start``, with their reasons.
- ``capture.sdc`` (new) holds ``test_mode`` 1, ``rst_n`` 1 and ``bist_start``
  0, and leaves ``scan_en`` free, since its fall after the last shift edge
  must settle before the capture edge. It has no asynchronous exception,
  because every crossing is a path of ``clk_scan`` there.
- ``signoff/hydrangea.toml`` gains the ``[[mode]]`` entry ``capture``.

With the DDR stage of the current RTL, ``test_mode`` reaches the select of
every data mux through an OR gate, so the case analysis on ``test_mode``
alone leaves only the rising-edge flop's path to the panel data pins. The
netlist of full-05c033f predates that change, so this run could not show it.

Proof of the shift false path
-----------------------------

In ``shift`` every scan flop whose ``D`` pin is cut must have its ``SCE``
held at 1 by the case analysis. An OpenSTA session on the final database of
full-05c033f read ``shift.sdc`` and counted the logic value of every
``SCE`` pin:

.. code-block:: text

   shift proof: 17836 scan flops with SCE held at 1, 0 not held

The same count with ``scan_en`` set to 0 in a copy of ``shift.sdc`` gave
``0 scan flops with SCE held at 1, 17836 not held``, so the count fails on a
bad input. The status multicycle path rests on the testbench assertion, and
it was not run here.

Results
-------

``signoff run --only sdc,constrained,exceptions,timing -j 2`` on the final
database of full-05c033f gave SIGNOFF FAIL. The checks ``sdc`` (40 of 40),
``constrained`` (33 of 33) and ``exceptions`` (3 of 3, 27 exceptions) pass,
and ``slack`` fails only on hold in ``capture``, which has no pending row
yet.

.. code-block:: text

   fail hold/capture/slow_1p08V_125C: -1.7104 ns (at least 0), host_data[13] to
        u_core/u_host_rx/data_capture[13]$_DFF_P_/D; 529 of 55487 endpoints miss
   fail setup/capture/slow_1p08V_125C: -8.3779 ns (at least 0), scan_en to
        u_core/g_slice[1].u_rate_buffer/u_rb_mem.addr_n[7]$_DFF_NN0_/SCE; 690 of 55487 endpoints miss
   note: timed by set_max_delay alone, with no port budget: bist_start, rst_n

Worst slack in ns of each mode and corner (``bist`` equals ``func``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output setup
     - Output hold
     - Recovery
   * - func
     - slow
     - -3.327
     - +0.224
     - +1.281
     - -1.035
     - -1.403
   * - func
     - typical
     - -0.274
     - +0.117
     - +1.999
     - -0.867
     - +1.078
   * - func
     - fast
     - 0.000
     - +0.022
     - +2.378
     - -0.734
     - +2.478
   * - shift
     - slow
     - 0.000
     - +0.227
     - -12.111
     - +7.244
     -
   * - shift
     - typical
     - 0.000
     - +0.130
     - -8.350
     - +4.303
     -
   * - shift
     - fast
     - -0.195
     - +0.047
     - -6.358
     - +2.872
     -
   * - capture
     - slow
     - -8.378
     - -1.710
     - -12.111
     - +7.244
     -
   * - capture
     - typical
     - -4.625
     - -1.212
     - -8.350
     - +4.303
     -
   * - capture
     - fast
     - -2.929
     - -0.985
     - -6.358
     - +2.872
     -

The setup slack of 0.000 is a lockup latch that borrows time. The output
setup misses of ``shift`` and ``capture`` are the DDR pins of the old
netlist, whose select is still the clock.

The pins themselves, at the slow corner, from an OpenSTA session on the
same database with sign-off's slow parasitics and propagated clocks (it gave
sign-off's -8.378 and -1.710 exactly):

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Before
     - After
   * - ``status[*]`` output setup
     - func, bist
     - -4.618
     - +4.548 (4 cycles)
   * - ``status[*]`` output setup
     - shift, capture
     - not timed
     - +10.266
   * - ``rst_n`` bound
     - func, bist
     - not reported
     - +3.747
   * - ``bist_start`` bound
     - shift
     - +18.0
     - +18.006
   * - ``scan_en`` to rising-edge ``SCE``, setup and hold
     - capture
     - not timed
     - +10.017, -1.655
   * - ``scan_en`` to clock-gate ``SCE``, setup and hold
     - capture
     - not timed
     - +9.813, +1.034
   * - ``scan_en`` to falling-edge ``SCE``, setup
     - capture
     - not timed
     - -8.378

``test_mode`` has no timed path in any mode, since every mode holds it.

What capture shows
------------------

- Hold across the trees. In test mode the host and panel trees hang behind
  the ``clk_core`` pad and the test clock muxes, so their registers are
  clocked up to 2 ns after the core tree's. Gray pointers into their
  synchronizers (-1.38 ns) and ``scan_en`` into the host tree's scan enables
  (-1.66 ns) miss hold. Delay on the ``scan_en`` tree costs nothing
  functionally, since its setup to rising-edge flops has 10 ns to spare.
- Host pins. ``host_data`` into ``data_capture`` misses hold by 1.71 ns for
  the same reason, and delay on those inputs would come out of the host
  link's functional window. The host tree's latency in test mode must come
  down instead.
- Falling-edge flops. Measured from the rising edge, the 20 ns budget of
  ``scan_en`` ends at the falling edge at which the 690 SRAM input
  registers sample, so no buffering can meet it. The same limit gives the
  pending -0.19 ns from ``host_data`` into their scan inputs in ``shift``.
  This needs a test-protocol rule (for example, ``scan_en`` changes with
  the scan clock stopped) before any exception can be written.
- Scan data. Leaving ``scan_en`` free times the chains' scan inputs in
  ``capture`` as well. They give the same figures as in ``shift`` (setup
  +0.926 ns from ``host_data``, hold +0.227 ns), so nothing else was cut.
- Port skew in ``capture`` is 1.96 ns at slow (1.2 allowed), for the same
  reason as in ``shift``.

Early sign-off
--------------

``make ci-flow``'s placement and scan stages (the flow of commit 570b302,
the synthesized netlist of full-05c033f, 2 threads) then
``signoff run signoff/hydrangea.toml --early build/hydrangea/dft_ci.odb``
gave SIGNOFF PARTIAL with ``lock``, ``exceptions``, ``constrained`` and
``sdc`` passing in all four modes.

Crossings and gaps
------------------

``signoff run --only crossings`` on the same database passed in ``func``,
``bist`` and ``capture`` (no unlisted crossing, no unclocked register).
The DDR case analysis waits for a netlist with the new DDR stage. The
status assertion and the typical and fast figures of the single pins were
not run here.
