Full build with the ECO's sizing to the electrical limits (full-2103f4c)
=======================================================================

``full-2103f4c`` is the layout of the RTL of ``full-5be9198`` with the
ECO's electrical sizing mended (9785dae, 2103f4c). In ``full-5be9198`` the
ECO's last electrical repair gave each driver over a limit the next drive
strength once, and nothing acted on the slew report that the stage printed
at its end: 16 SRAM input pins stayed over their slew limit behind five
wire buffers (``buf_1``, ``buf_2``) of the second round's repairs. Now
``size_up_electrical`` repeats its pass on the present parasitics until no
driver over a limit, or within 10% of it outside the clock networks, is
left or none can be changed, and the third round became up to four sizing
rounds, each on a fresh extraction, until one reads no pin over a limit or
within the margin.

It was built by ``make FLOW_THREADS=12 route`` from a clean checkout of
90922ba, pinned to cores 0 to 11, from 09:09, then ``make
FLOW_THREADS=12 signoff`` in the same checkout. During synthesis the
checkout was moved on to 2103f4c (``git pull --ff-only``); the commits
between change only ``flow/eco.tcl``, the README and ``signoff/pending``,
and no input of a stage before the ECO. Placement and the tree stage gave
the figures of ``full-5be9198`` (2,024 func and 93 capture hold buffers
in the tree stage), as a repeat at 12 threads should.

ECO (``build/hydrangea/eco.log``)
---------------------------------

.. code-block:: text

   == routed, extracted timing, slow corner
   clk_core         worst setup slack  -0.336 ns
   == after the first ECO round, extracted timing, slow corner
   clk_core         worst setup slack  -0.677 ns
   ECO: 55 drivers of slew and capacitance misses, 55 sized up or buffered
   ECO: 0 drivers of slew and capacitance misses, 0 sized up or buffered
   ECO: 55 cells sized up or buffered in 2 passes, 0 pins over a slew or capacitance limit or within 10% of it left on these parasitics
   ECO: 24 pins over a slew or capacitance limit or within 10% of it on the extraction eco_second
   ECO: 8 drivers of slew and capacitance misses, 8 sized up or buffered
   ECO: 3 drivers of slew and capacitance misses, 3 sized up or buffered
   ECO: 1 drivers of slew and capacitance misses, 1 sized up or buffered
   ECO: 12 cells sized up or buffered in 4 passes, 0 pins over a slew or capacitance limit or within 10% of it left on these parasitics
   -- third detailed route done at 6200 s
   ECO: 0 pins over a slew or capacitance limit or within 10% of it on the extraction eco_third
   == after ECO, extracted timing, slow corner
   clk_core         worst setup slack  -0.072 ns

The second round's sizing found 55 drivers (6 of them with no stronger
size, each given one ``buf_4``). The second round's routes left 24 pins
over a limit or within the margin on their extraction; the third round
sized 8 drivers in four passes (12 size steps) and its extraction read
none, so the fourth round did not run. Which of the 24 pins were over a
limit and which only within the margin was not printed. The ECO stage took
about 6,700 s at 12 threads, about 2,100 s of it in the third round's
detailed route. The ECO's port table again read every output at positive
slack, ``panel_data[0]`` +0.013 ns setup and ``panel_data[28]`` +0.060 ns
hold.

Sign-off
--------

Sign-off ran in the same ``make signoff`` after the final GDS (12:22) and ended with
SIGNOFF FAIL, 25 checks passed; ``make signoff`` exited with 1.

.. code-block:: text

   FAIL  electrical   37 of 45 items passed, 1776 s
           fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row hydrangea:electrical:slew/func/slow_1p08V_125C: remove the row
           (and the same for the other seven slew rows)
   OPEN  slack        70 of 72 items passed, 1781 s
           fail setup/func/slow_1p08V_125C: -0.072473 ns (at least 0), u_core/g_slice[1].u_slice_engine/u_pixel_predictor.above[184]$_DFF_PN0_/Q to u_core/g_slice[1].u_slice_engine/u_pixel_predictor.g_component[2].blend_b[2]$_DFFE_PN0P_/D; 4 of 37547 endpoints miss, by 0.1456 ns in all
           (and the same in bist)
   OPEN  routing      5 of 6 items passed, 2659 s
   SIGNOFF FAIL hydrangea (not signed off): 25 passed; failed: electrical; open: routing, slack

Every slew, capacitance and fanout item of the electrical check passed in
every mode and corner; the check failed only on the eight pending slew
rows of ``full-5be9198``, under which nothing fails any more, and they are
removed. With them gone, ``signoff run --only electrical,slack`` on the
same build at 7554d2b (its own ``--out``) read ``PASS electrical 37 of 37
items passed`` and ``OPEN slack 70 of 72`` on the two setup rows; the full
sign-off was not run again. The
SRAM BIST data inputs that missed setup behind the slew pins in
``full-5be9198`` now meet; the four setup endpoints left are register
paths, worst slice 1's pixel predictor at -0.072 ns (-0.065 ns in
``full-5be9198``).

=================== ===================================================
Check               Result
=================== ===================================================
setup (slow)        -0.072 ns, 4 of 37,547 endpoints (func and bist)
hold                +0.062 ns worst (fast, every mode)
outputs             setup +0.013 ns ``panel_data[0]`` (slow), hold
                    +0.060 ns ``panel_data[28]`` (fast)
recovery, removal   +1.607 ns (slow), +0.264 ns (fast)
electrical          every slew, capacitance and fanout item met
LVS                 pass, 26 of 26
DRC                 pass, 3 of 3 (fill density included)
antenna             pass, no net over a ratio
IR                  pass, 0.790% (VDD) and 0.750% (VSS) at the workload
power               274.93 mW at the workload
cells               94,187 logic cells
bench               17 of 17, 179.86 Mpixel/s
coverage            lines 99.48%, branches 99.53%
mutants             26 of 30, control 20 of 20, the four survivors
                    of earlier runs
gate-level bench    24 of 24
equivalence         pass, 6 of 6; crossings 14 of 14
clocks              32 of 32, port skew 0.671 ns, clock-pin slew
                    57.0 ps at most
=================== ===================================================

The lock check read N/A, since the clean checkout stood outside the
project's folder. The project's own checks beside it passed: ``SCAN PASS``
(54,336 bits out of 8 chains), ``XCHECK PASS`` (8 outputs known in all
18,900 samples), ``BIST PASS`` and the hand-off views. The checklist met
all its targets: utilization 52.94%, decap 7.36% (worst tile 0.57 of the
mean), every logic cell within 132.2 um of a spare group (196 of 196
complete), current density 0.947 of the limit at 1.25 times (Metal1, VSS
core grid), static drop 0.987% (VDD) and 0.938% (VSS) at 1.25 times.

Not done
--------

- The full sign-off was not run again after the eight stale slew rows were
  removed; electrical and slack alone were.
- The four register setup endpoints had no repair beyond the ECO's rounds.
- The layout picture (``doc/images/layout.png``) was drawn by
  ``flow/picture_gds.py`` from this run's final GDS, outside ``make``.
