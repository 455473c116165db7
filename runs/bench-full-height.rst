Full-height frame at the workload's line
========================================

The workload run measures the pixel rate on frames of 8 rows at the
427-clock line, which the engines fill only if a 512-pixel line takes at
most 1,024 core cycles. An engine line a cycle or two longer drains a lane
FIFO by a fraction of a pixel each line, which 8 rows never show. This
record gives the full-height run that does show it, and its first results.

Run
---

``+test=full_height`` of the chip testbench decodes one frame of 1,536
rows of noise (the workload's kind of picture) with the reset filter
weights and the panel timing of the workload at full height: ``H_SYNC`` 4,
``H_BACK`` 8, ``H_ACTIVE`` 412, ``H_TOTAL`` 427, ``V_SYNC`` 2, ``V_BACK`` 3,
``V_ACTIVE`` 1536 and ``V_TOTAL`` 1540. The host sends chunks whenever it
holds a credit. Every line shown is compared with the reference model's,
and from the first row shown any underflow fails the run. The run is not
in the sign-off list, because that list must stay under 40 s in all.

You run it with ``make full-height``, which calls:

.. code-block:: text

   python3 tests/full_height/run.py --out build/full_height

The runner writes the case files with ``tests/full_height/gen_full_height.py``
into ``case/`` of its build folder (about 110 s with three jobs, about 20
MB, redone only when the generator or the model changes), builds the
testbench with Verilator, runs it and ends with a ``FULL HEIGHT PASS`` or
``FULL HEIGHT FAIL`` line. It exits 1 on a failure, a build error or a
missing figure. ``--h-total N`` runs at a line of ``N`` clocks instead.

The pins give these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Taken from
   * - first underflow
     - the first active row whose ``panel_de`` is missing or short while the
       frame is being shown
   * - lane
     - the slice whose engine read the chunk of that row last, by the credit
       frames, since a blanked line carries no lane
   * - underflows
     - underflow events; the panel blanks to the end of the frame after one
   * - credit spacing
     - the spacing of each slice's credits over the middle half of the
       frame, in core cycles, which after an underflow is the engine's own
       line

Results
-------

Both runs used the RTL of the working tree at the time, built with
Verilator 5.046, and ran on a shared machine.

.. list-table::
   :header-rows: 1

   * - ``H_TOTAL``
     - Result
     - Lines whole and correct
     - First underflow
     - Credit spacing
     - Simulation
   * - 427 (1,024.8 core cycles)
     - FAIL
     - 13 of 1,536
     - row 13, lane 1
     - 1,026.8 core cycles
     - 214 s
   * - 428 (1,027.2 core cycles)
     - PASS
     - 1,536 of 1,536
     - none
     - 1,028.0 core cycles
     - 226 s

At 427 clocks the runner printed:

.. code-block:: text

   FULL HEIGHT FAIL: 0 of 1 frames shown whole, 13 of 1536 lines whole and correct,
   1 underflows, the first at row 13 (lane 1), credit spacing 1026.8 core cycles a
   line against the panel line of 1024.8

The engines' line is about 1,026.8 core cycles, 2 cycles over the 427-clock
line, and the lane FIFOs' lead runs out at row 13, much earlier than the
few tens of lines that the specification estimates. The 428-clock line
covers the engines, and the frame is shown whole and correct, which shows
that the run can pass. The run is expected to pass at 427 clocks once the
engine line is at most 1,024 cycles.

The credit spacing is a coarse figure. A credit returns when the engine
has read the last bit of a chunk, so it follows the compressed data and
not the pixels, and the rate buffer's fullness can drift over the window.
At 428 clocks the panel paced the engines at 1,027.2 cycles a line, since
no row underflowed, but the spacing read 1,028.0.

Not checked
-----------

One frame of one picture was run. The lane named at an underflow is
inferred from the credits, not seen at the pins. The simulation takes 4 to
5 minutes, so the run is kept out of sign-off's bench.
