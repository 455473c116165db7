Integration
===========

hydrangea is delivered as one flat chip with its own pad ring. The die is
3,230 um square in IHP SG13G2, sealed with the kit's seal ring at its edge,
and carries 100 pads, 25 on each side on a pitch of 103 um. Each I/O cell
has a 70 um bond pad on TopMetal2 outside it, with its centre 105 um from
the die edge. You bond to those pads only. Figures below name the run that
gave them. Release 1.0 is run ``full-600ff0d`` (commit 600ff0d), built by
one ``make signoff`` from a clean checkout, from synthesis to sign-off,
which repeated run ``full-6e48aad`` of the same RTL and flow to the last
digit, so the figures of either hold for the release. It is not signed off
(see `Open items`_). Every pin meets its budget in
that run, in every mode and at every corner.

Pads
----

Every pad is listed in the generated `Pinout <pinout.rst>`_ document, with
its number, side, bond pad centre, pad cell, direction, drive and load.
Pad 1 is the north end of the west side, and the numbers run
counter-clockwise, seen from above. The groups lie as follows:

======================= ======================================================== ============================================
Group                   Pins                                                     Pads
======================= ======================================================== ============================================
Host link               ``host_clk``, ``host_valid``, ``host_data[19:0]``,       west 1 to 25, then south 1 to 6 (pads 1 to
                        ``host_credit``, ``host_credit_clk``                     31), with ``host_clk`` at pad 16
Clocks, reset and test  ``clk_core``, ``clk_panel``, ``rst_n``, ``test_mode``,   middle of the south side (pads 33 to 42)
                        ``scan_en``, ``bist_start``, ``status[1:0]``
Panel bus               ``panel_clk``, ``panel_de``, ``panel_hsync``,            east end of the south side (pads 43 to 50),
                        ``panel_vsync``, ``panel_data[39:0]``                    then the east side from the south and the
                                                                                 north side (pads 51 to 100), with
                                                                                 ``panel_clk`` at pad 75 and
                                                                                 ``panel_data[0]`` at pad 100
======================= ======================================================== ============================================

Inputs use ``sg13g2_IOPadIn``, whose pad pin presents 0.221 pF at the
typical corner. The panel outputs use ``sg13g2_IOPadOut30mA``, and
``host_credit``, ``host_credit_clk`` and ``status[1:0]`` use
``sg13g2_IOPadOut16mA``. Every output is timed into a board load of 10 pF,
and every input with a 1 ns transition at the pin. Lane 3 of the panel bus
(``panel_data[39:30]``) is held at zero, because the chip has three slices.

Supplies
--------

The core runs from ``VDD`` and ``VSS``, and the I/O cells from ``IOVDD``
and ``IOVSS`` as well. Each rail has six pads, spread over all four sides.
The core ring on TopMetal1 and TopMetal2 is fed from the six pads of each
core rail and from nothing else, so you must bond and connect all six.

====== ================== ======================== ========================
Rail   Pad cell           Pads                     Voltage (slow, typ, fast)
====== ================== ======================== ========================
VDD    sg13g2_IOPadVdd    7, 23, 40, 53, 69, 86    1.08, 1.20, 1.32 V
VSS    sg13g2_IOPadVss    15, 32, 48, 61, 78, 94   ground
IOVDD  sg13g2_IOPadIOVdd  3, 19, 36, 57, 73, 90    3.0, 3.3, 3.6 V
IOVSS  sg13g2_IOPadIOVss  11, 28, 44, 65, 82, 98   ground
====== ================== ======================== ========================

The workload (a sustained full-rate noise image, with every engine and
renderer busy and the panel bus toggling) takes 271.2 mW at the typical
corner in ``full-6e48aad``. The activity comes from a simulation without
cell delays, so glitch power is left out. The parts below group sign-off's
figure of each instance, with the tree buffers, clock gates, clock muxes
and clock inverters as the clock trees.

==================== ========
Part                 Power
==================== ========
Pads                 97.1 mW
Clock trees          83.0 mW
Registers            53.6 mW
Combinational logic  19.3 mW
SRAMs                18.1 mW
Total                271.2 mW
==================== ========

Leakage is 0.05 mW of the total.

Sign-off's static drop analysis feeds each core rail from its six bond pads
alone. In ``full-6e48aad`` it gives 0.76% at the workload's power, and
the project's analysis 0.95% on ``VDD`` and 0.90% on ``VSS`` at 1.25 times
that power, against the specification's 2%. The pads' own current and the
I/O rails are not part of that analysis. Electromigration at the same
currents reaches 0.813 of the technology's DC limit.

Clocks
------

=================== ========= ========= ========= =========================================================
Pin                 Direction Frequency Tolerance Use
=================== ========= ========= ========= =========================================================
``clk_core``        input     120 MHz   100 ppm   engines, renderers, demultiplexer, BIST and SRAMs, and
                                                  the scan clock of every register in test mode (25 MHz)
``host_clk``        input     100 MHz   100 ppm   host link capture and credit return
``clk_panel``       input     50 MHz    100 ppm   panel timing and the DDR output stage
``host_credit_clk`` output    100 MHz             ``host_clk`` forwarded, the reference of ``host_credit``
``panel_clk``       output    50 MHz              ``clk_panel`` forwarded, the reference of the panel bus
=================== ========= ========= ========= =========================================================

The margins of the specification are derived at the nominal frequencies.
The engine line's 0.8 core cycles at the 427-clock line cover 780 ppm
between ``clk_core`` and ``clk_panel``. The lane FIFO level that opens a
line leaves no margin at 512 columns, so with ``clk_panel`` fast against
``clk_core`` a lane can run dry in the last clocks of a line. That line
keeps ``panel_de`` and the rest of the frame is blank (*Design review*,
F6, open).

The three input clocks are asynchronous to each other, and the chip
assumes no phase relation between them. Every crossing inside goes through
an asynchronous FIFO or a two-flop synchronizer. Each forwarded clock
leaves through its own tree and pad beside its data, so the host takes
``host_credit`` against ``host_credit_clk`` and the panel takes its data
against ``panel_clk``, never against ``host_clk`` or ``clk_panel``. Every clock must run while ``rst_n``
is low, and ``test_mode`` and ``scan_en`` must be low in functional use.

Reset
-----

``rst_n`` asserts asynchronously and is released in each clock domain
through its own synchronizer. Bring the chip up as follows:

#. Apply the supplies, with ``rst_n``, ``test_mode``, ``scan_en`` and
   ``bist_start`` low.
#. Start ``clk_core``, ``host_clk`` and ``clk_panel``.
#. Hold ``rst_n`` low for at least 100 ns with all three clocks running,
   then raise it. Each domain leaves reset two cycles of its own clock
   later.
#. Wait for link ready on ``host_credit`` (see `Link bring-up`_) before you
   send anything on the host link.

======================= ================================ =============================================
Reset                   Minimum length                   Notes
======================= ================================ =============================================
``rst_n`` low           100 ns                           clears every domain, the configuration and
                                                         every FIFO
Core restart            16 ``clk_core`` cycles (133 ns)  ``RESTART`` packet with target 1 or 3,
                                                         timed inside the chip
Panel restart           16 ``clk_core`` cycles (133 ns)  ``RESTART`` packet with target 2 or 3,
                                                         timed inside the chip
``bist_start`` high     as long as it is high            holds the functional core in reset, and
                                                         ``rst_n`` must follow
======================= ================================ =============================================

The 100 ns of ``rst_n`` span twelve ``clk_core``, ten ``host_clk`` and five
``clk_panel`` cycles, which covers a credit frame that was already started
and the clock gates that close in the next low phase of their clock.

Link bring-up
-------------

The host sends 20-bit words on ``host_data`` with ``host_valid``, launched
on the rising edge of ``host_clk``. The chip returns flow control on
``host_credit`` in 4-bit frames (a start bit of 1, then a 3-bit code, most
significant bit first) launched on the rising edge of ``host_credit_clk``.
The line idles low. Packet formats and codes are given in the *Interface*
document, section Host link.

#. After ``rst_n`` or a core restart, the host sets its credits to zero and
   sends nothing.
#. The chip sends link ready (code 7) as its core domain leaves reset.
#. The full credits of every slice follow, four a slice for slices 0 to 2,
   each as a frame with the slice's code (0 to 2).
#. The host writes the configuration with ``CONFIG`` packets and sends
   ``COMMIT``. At the next panel vsync the chip copies the committed set
   and answers with code 4. The first set after a reset carries the panel
   timing, so the first frame starts at the vsync after the copy, at which
   the panel runs that timing, or later, once a chunk is held. Send the
   first frame's chunks after the first ``COMMIT``. You can then send the
   next set and its ``COMMIT`` as soon as code 4 arrives, and the first
   frame still uses the first set, provided that at least one chunk went
   out between the two ``COMMIT`` packets. A later set that writes the panel
   timing registers with the values that they hold starts its frame at its
   copy.
#. The host sends one ``CHUNK`` packet for a slice for each credit it holds
   and gets a credit back once the slice's engine has read the chunk.

Words that arrive while the core domain is in reset are dropped and set the
error flag on ``status[1]``.

=================================== ========================== ==============================================
Pins                                Reference                  Budget at the pins
=================================== ========================== ==============================================
``host_data[19:0]``, ``host_valid`` rising ``host_clk``        valid from 6.5 ns after one edge to the next
                                                               edge (a 3.5 ns window)
``host_credit``                     rising ``host_credit_clk`` valid from 3.5 ns after the edge that
                                                               launches it until the next edge (an output
                                                               delay of 6.5 ns in the 10 ns period)
=================================== ========================== ==============================================

Panel bus
---------

``panel_data`` carries two beats in each ``panel_clk`` cycle. The even beat
is driven while ``panel_clk`` is high and is sampled by the panel at the
falling edge, and the odd beat is driven while it is low and is sampled at
the next rising edge. ``panel_de``, ``panel_hsync`` and ``panel_vsync``
change after the rising edge and are sampled at the falling edge. Pixel
packing and the timing registers are given in the *Interface* document,
section Panel bus.

At the pins every panel output must be valid from 5.5 ns after the
``panel_clk`` edge that starts its 10 ns bit time until the edge that
samples it (an output delay of 4.5 ns maximum and 0 ns minimum), into
10 pF. In ``full-6e48aad`` the panel outputs meet that window at every
corner, with at least 0.177 ns of setup (slow corner) and 0.093 ns of hold
(fast corner) to spare, so the board must add no more skew between
``panel_data`` and ``panel_clk`` than that.

Test
----

Scan
~~~~

Every flop except the spare groups' flops and the scan enable register is
a scan flop. Eight chains run from ``host_data[k]`` to ``panel_data[k]`` (k
from 0 to 7) while ``test_mode`` is high, and every register then takes its
clock from ``clk_core`` through the test clock muxes. The chip registers
``scan_en`` on the rising edge of ``clk_core``, so each change of
``scan_en`` must come one ``clk_core`` period ahead of the edges that it
governs (see the *Interface* document, section Scan).

#. Set ``test_mode`` to 1 and hold ``rst_n`` at 1 and ``bist_start`` at 0.
#. Set ``scan_en`` to 1 and give one ``clk_core`` pulse, in which the
   chip still captures. Drive the first scan bit after that pulse.
#. Shift with ``clk_core`` at up to 25 MHz (40 ns), one bit a pulse.
#. Set ``scan_en`` to 0 after the second-to-last shift pulse and back to 1
   after the last one. The pulse that follows captures, with the
   falling-edge flops capturing at its preceding falling edge, and the
   next pulses shift the result out.

The chain lengths below come from the scan shift simulation on the final
netlist of ``full-6e48aad``, which passed all ones, all zeros and
alternating bits through every chain. The latency counts the ``clk_core``
cycles from a bit on the scan input to the same bit on the scan output.
Each chain starts with one rising-edge core flop near its ``host_data``
pad, then a lockup latch and the falling-edge flops of the SRAM wrappers,
and has three more lockup latches, where it passes from one clock tree to
the next.

========= ======= ============ ======= ==============
Chains    Flops   Falling-edge Latches Latency
========= ======= ============ ======= ==============
0 and 1   2,231   87           4       2,231 cycles
2 to 4    2,231   86           4       2,231 cycles
5 to 7    2,230   86           4       2,230 cycles
========= ======= ============ ======= ==============

In ``full-6e48aad`` the scan outputs on ``panel_data`` meet the 20 ns
budget with 6.1 ns to spare at the slow corner, and they hold for at least
2.8 ns after the next rising edge at every corner.

Memory BIST
~~~~~~~~~~~

#. Bring the chip out of reset as in `Reset`_, with ``test_mode`` and
   ``scan_en`` at 0 and ``clk_core`` at 120 MHz.
#. Raise ``bist_start`` and hold it high. The functional core stays in
   reset, and a March C- test runs on all nine SRAMs in parallel.
#. Wait for ``status[0]`` to rise (done). It rises at the 5,151st rising
   edge of ``clk_core`` after ``bist_start`` rises (42.9 us), or at the
   5,152nd when the pin's synchronizer resolves late, so wait at least
   5,152 cycles. The BIST simulation of the final netlist of
   ``full-6e48aad`` agrees, since its count of 5,155 cycles includes the
   four that it waits after done.
#. Read ``status[1]``: 0 is a pass and 1 a failure in some SRAM.
#. Lower ``bist_start`` and pulse ``rst_n`` for at least 100 ns before
   functional use, because the test overwrites every SRAM.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/hydrangea/handoff`` and reads each one back with the tool that
loads it. ``make BUILD=folder handoff`` works on another build, and
``HANDOFF_FROM`` and ``HANDOFF`` name another input folder and output
folder. The corners and modes are those of the sign-off configuration.
``make pinout`` copies the hand-off's pinout into the *Pinout* document,
and ``HANDOFF_RUN`` names the run in its header.

============================== =========================================================== ===========
File                           Contents                                                    Read with
============================== =========================================================== ===========
``hydrangea.gds``              filled GDS with the seal ring                               KLayout
``hydrangea.lef``              die outline, the bond pads as pins (every supply pad as a   OpenROAD
                               shape of its rail), and an obstruction over the die on
                               every layer from Metal1 to TopMetal2
``hydrangea.v``                final netlist without fillers, decap, I/O fillers, corners  OpenSTA
                               and bond pads
``liberty/hydrangea_*.lib``    timing model of mode ``func`` for each corner               OpenSTA
``spef/*.spef``                parasitics of the routed wires for each corner              OpenROAD
``sdc/*.sdc``                  constraints of each mode on the final netlist               OpenSTA
``pinout.rst``                 the pinout table                                            
``manifest.txt``               size, time to write and SHA-256 of each file
============================== =========================================================== ===========

Note the following when you use them:

- The kit gives one extraction model, so the SPEF of every corner holds the
  same parasitics, extracted with the technology LEF's via resistances.
- Each timing model is written by OpenSTA in an OpenROAD session of its
  own, with the constraints of ``func`` and their 5% derates. The forwarded
  clocks are left out as clocks, so ``host_credit_clk``, ``panel_clk`` and
  the data beside them have arcs from ``host_clk`` and ``clk_panel``. On
  the two forwarded clocks, only the rise after a rising edge and the fall
  after a falling edge of the source clock describe the pin. The model also
  carries the opposite transitions, and their values have no meaning.
- The SDC files propagate every clock, since they belong to the routed
  trees.
- A SPEF file carries the date it was written, and the order of a model's
  timing groups can change from run to run, so their checksums identify
  the files of one run only.

Open items
----------

Each item stands in the sign-off's pending list. Those that you can see
from outside the chip are listed here. Core clock setup, clock slew and
the slew of five clock-gate enables, open in ``full-e485833``, are met in
``full-6e48aad``, at every corner.

=============================== ===================================================================
Item                            Figure and effect
=============================== ===================================================================
Full-height frame               underflows at row 13 at the 427-clock line in release 1.0, whose
                                engine line takes 1,026 cycles; met on the later RTL, whose engine
                                line takes 1,024 cycles (1,536 of 1,536 lines, ``make full-height``)
Panel output setup              the latest build, ``full-9f0a74c``, misses setup at the slow corner
                                by 0.598 ns on ``panel_data[9]`` and 0.007 ns on ``panel_data[1]``,
                                so those bits leave less of the 10 ns bit time to the board than
                                the budget gives; release 1.0 meets every panel output
Pin faults of release 1.0       the six faults of *Design review* F45 to F50 (a ``panel_de`` line cut
                                short, ``status`` changes within 4 core cycles, a new height's
                                first frame in the old timing, an empty frame after a pause, a panel
                                timing half written by a core restart, the credit FIFO reset
                                asynchronously), repaired in the later RTL and first built in
                                ``full-9f0a74c``
Decode rate                     179.86 Mpixel/s against the 240 Mpixel/s of four slices, where
                                three slices give at most 180
=============================== ===================================================================
