Engine line at 512 pixels
=========================

This run record measures the slice engine's line against the workload's
427-clock panel line. No RTL change came of it, for the reason given
below.

Failure
-------

A 512-pixel engine line must take at most 1,024 ``clk_core`` cycles to
keep up with a 427-clock panel line (8.54 us, 1,024.8 cycles) over a
full-height frame. The slice engine unit bench (``tests/engine/run.sh``)
measures the engine alone, with the rate buffer and the output always
ready in its stall-free runs:

.. code-block:: text

   case build/rtl/engine2/cases512/long40: 2 frames of 40 rows, 2560 words a frame, stalls 0%
   frame 0 done: 41104 cycles, 2560 words, pixels 0 to 20479, 2.004 cycles per pixel between first and last
   case build/rtl/engine2/cases384/long40: 2 frames of 40 rows, 1920 words a frame, stalls 0%
   frame 0 done: 30783 cycles, 1920 words, pixels 0 to 15359, 2.000 cycles per pixel between first and last

At 512 pixels, 20,479 pixel intervals at 2.004 cycles are 41,040 cycles
for 40 rows, 1,026 cycles a row (the rounding of 2.004 allows 1,025.7 to
1,026.3), two more than allowed. At 384 pixels the rows follow each other
with no gap (2.000 cycles a pixel).

Cause
-----

There are no turnaround cycles between rows. The engine works in windows
of six cycles, one group of three pixels a window, with no gap between
groups or rows, and its pipeline (entropy decoder, rate control,
reconstruction, line buffer and history slots) fills every phase of
every window. A 512-pixel row has 171 groups, and the last one has two
pixels, so a row takes 171 x 6 = 1,026 cycles. The last group is still
parsed as three pixels, so the missing two cycles belong to the entropy
decoder, not to the reconstruction.

Removing them needs a four-cycle window once a row. In that window the
entropy decoder would have to parse the next row's first group in four
cycles, while it now uses all six phases (mux words in phases 5, 0 and 1,
prefixes in 1 and 2, residuals in 2 to 5, each sized in the cycle after
it). Rate control would have to finish the two-pixel group in four
cycles, while its range multiply runs over phases 4, 5 and 0 and its
range is taken in phase 2, and the predictor would have to form the next
group's blends, which it does in phases 4 and 5. That is a new schedule
for three units, not a removal of idle cycles, and was not attempted
here. The two-cycle reconstruction loop is not what limits the row.

Full-height run
---------------

The full-height run at the 427-clock line (``tests/full_height/run.py``)
on the RTL with the DDR and history changes fails, as expected:

.. code-block:: text

   full height: 0 of 1 frames shown whole, 13 of 1536 lines whole and correct, 1 underflows, the first at row 13, lane 1
   full height: engine line 1026.8, 1026.8 and 1026.8 core cycles by credit spacing, panel line 1024.8
   FULL HEIGHT FAIL: 0 of 1 frames shown whole, 13 of 1536 lines whole and correct, 1 underflows, the first at row 13 (lane 1), credit spacing 1026.8 core cycles a line, panel line 1024.8, simulated in 255 s

In the chip the line is 0.8 cycles longer than the engine's own 1,026
cycles. A copy of the chip testbench, kept out of the repository, counted
each engine's cycles in a second run of the same case and RTL. Every
engine ran for 1,576,943 cycles (1,026.7 a row), and 994 of them (0.65 a
row) were stalls, which leaves 1,026.0 a row of windows:

.. list-table::
   :header-rows: 1

   * - Slice
     - Gearbox empty when a mux word is needed
     - Output queue full
   * - 0
     - 477
     - 517
   * - 1
     - 724
     - 270
   * - 2
     - 971
     - 23

The three engines stall equally in total. The renderers start a row only
when every slice has finished the row below it, so a slice that waits on
its rate buffer most likely holds the others back through their output
queues. An
engine line of 1,024 cycles would therefore still leave the chip at about
1,024.7 cycles, with almost no margin over the 1,024.8-cycle panel line,
unless the rate-buffer supply stalls go too. A 428-clock line covers the
present engine but caps the workload rate at 179.4 Mpixel/s, below the
goal of 179.8.

Not checked
-----------

Why the gearbox runs empty (rate-buffer read latency, or the words not
yet written by the demultiplexer) was not traced. The stall counts come
from one full-height noise frame only.
