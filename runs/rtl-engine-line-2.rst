Engine line at 512 pixels, second attempt
=========================================

This run record follows ``rtl-engine-line.rst``. It looks for a schedule
that brings the slice engine's 512-pixel line from 1,026 to at most 1,024
``clk_core`` cycles without lengthening the two-cycle reconstruction loop,
and it traces the engine stalls in the chip. No RTL change came of it. The
line is set by register loops of the entropy decoder and rate control,
not by idle phases, and the stalls occur only while a frame starts.

Cause
-----

A row of 171 groups can take 1,024 cycles only if one window a row takes
four cycles. The only window with four cycles of reconstruction work is
the one that reconstructs the two-pixel group, and in it the entropy
decoder parses the next row's first group while rate control handles the
two-pixel group. Every register loop through that window must then close
in four cycles. Four of them take six today:

.. list-table::
   :header-rows: 1

   * - Loop
     - Registers in the six-cycle window
     - Cycles over in a four-cycle window
   * - Luma size prediction
     - sized last residual (phase 5), adjusted size and prefix bits (0),
       prefix (1), residuals 0 to 2 (2, 3, 4)
     - 2
   * - Co and Cg size prediction
     - sized last residual (0), adjusted size (1), prefix (2), residuals
       (3, 4, 5)
     - 2
   * - QP of the group after the next
     - the group's bits (0) and size (1), targets (3), QP (4), flatness
       adjustment (5)
     - 2
   * - Fullness to range
     - fullness (1), model level (3), three partial products (4, 5, 0),
       sum (1), range (2)
     - 2

The first two loops are recurrences of the standard. A group's prefix
needs the sizes of all three residuals of the group before in the same
substream, and the three residuals are read one after another from one
funnel. The last group of a row carries three residuals like any other,
since its third pixel is a copy of the second. The QP loop must give the
QP of the next row's second group in the cycle after the short window,
and the range loop the range with which rate control handles the next
row's first group. Several of these registers split paths that were too
long (the prefix bits held a phase ahead, each residual sized in the cycle
after it, the multiply spread over three phases). A four-cycle window
therefore needs a second residual extractor per substream and the size
prediction in one cycle, the whole scale multiply in one or two cycles,
and targets, QP and flatness adjustment in one cycle. The funnels would
also have to take a mux word in the cycle that reads a residual, because
each substream's refill must follow its last residual in the order Y, Co,
Cg. That is a new entropy decoder and rate control, with paths like those
that were split when the engine's worst arrival came down from 8.72 to
6.83 ns, and more cells, with 813 left under the specification's 90,000
after the synthesis of run ``full-c15ae77`` (89,187). It was not
attempted.

A schedule in which the next row's first group starts in the two-pixel
group's unused phases does not help, because those phases belong to
reconstruction, and the entropy decoder uses all six phases of every
window.

Stalls in the chip
------------------

A copy of the chip testbench, kept out of the repository, counted each
engine's stalls by cause and by row in the full-height run at 427 clocks,
and timed every row by the engine's own row counter:

.. list-table::
   :header-rows: 1

   * - Slice
     - Rate buffer empty, rows 0 and 1
     - Other gearbox waits
     - Output queue full, row 2
     - Stalls in rows 3 to 1,534
   * - 0
     - 433
     - 17
     - 517
     - 0
   * - 1
     - 433
     - 16
     - 270
     - 0
   * - 2
     - 433
     - 16
     - 23
     - 0

Every row from 3 to 1,534 took exactly 1,026 cycles in all three engines.
The gearbox runs empty while the first chunks of the frame are still
arriving over the host link, and the rate buffer's read latency (a read in
flight, or a word stored but not yet read) adds 16 or 17 cycles then. The
output queue fills while the lanes are full and wait for the panel. The
panel first raised ``panel_de`` 29.03 us into the run, and the last stall
of every engine came 0.04 us later, in its row 2. The stalls therefore
cost the lanes no lead, and the two-word prefetch needs no change. The
first attempt's gearbox counts (477, 724 and 971) also held each engine's
priming, in which it waited 27, 275 and 522 cycles here for its first
word, and which this count leaves out.

The credit spacing of 1,026.8 cycles comes from the rate model's drift,
not from stalls. Between rows 384 and 1,152 the engines read 49,115 words
instead of 768 x 64 = 49,152, which stretches the spacing by the ratio of
the two, to 1,026.8. The first attempt spread the frame's stall cycles
over its rows as 0.65 a row, but they all fall in its first three rows.

To see whether a 1,024-cycle line would be enough, the same testbench
binary ran with a core period of 8.3171 ns and ``H_TOTAL`` 427. The panel
line is then 1,026.8 core cycles, 0.8 more than the engine's 1,026, which
is the margin that a 1,024-cycle line would have at 8.333 ns. The host and
panel clocks were unchanged, so the host link was 0.2% slower against the
core than in the chip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Engine line
     - Full height
   * - Engine bench, ``long40`` at 512 pixels, no stalls (both attempts)
     - 41,104 cycles for frame 0 of 40 rows, 2.004 cycles a pixel
     - not applicable
   * - ``H_TOTAL`` 427, 8.333 ns (first attempt)
     - 1,026 cycles, credit spacing 1,026.8
     - FAIL, 13 lines, first underflow row 13, lane 1
   * - ``H_TOTAL`` 427, 8.333 ns (this attempt, same RTL)
     - 1,026.000 cycles a row, rows 3 to 1,534
     - FAIL, 13 lines, first underflow row 13, lane 1, 244 s
   * - ``H_TOTAL`` 428, 8.333 ns (panel line 1,027.2)
     - 1,027.24 cycles a row, paced by the panel
     - pass, 1,536 lines whole and correct
   * - ``H_TOTAL`` 427, 8.3171 ns (panel line 1,026.8)
     - 1,026.80 cycles a row, paced by the panel
     - pass, 1,536 lines whole and correct

The runner's verdict at 427 clocks was:

.. code-block:: text

   FULL HEIGHT FAIL: 0 of 1 frames shown whole, 13 of 1536 lines whole and correct,
   1 underflows, the first at row 13 (lane 1), credit spacing 1026.8 core cycles a
   line, panel line 1024.8, simulated in 244 s

The engine bench (``tests/engine/run.sh``) passed all 16 runs on the
unchanged RTL and caught both damaged streams. The two runs at 428 clocks
and at 8.3171 ns used the testbench copy, which judges the frame as the
chip testbench does and adds only the counters, and both ended with
``BENCH PASS``. The second suggests that a 1,024-cycle engine line would
keep this frame whole at 427 clocks.

Not checked
-----------

The four-cycle window was analysed from the RTL and not built, so its
cost in cells and path length was not measured. Since the RTL did not change, the
unit and renderer benches, sign-off and synthesis were not run again. The
stall counts and the margin come from one full-height noise frame, and
the counters are not in the repository. That the stalls cost no lead is
inferred from their timing, not measured at the lanes. The run at 8.3171
ns stands in for a faster engine and does not exercise one.
