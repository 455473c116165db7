Bench checks for the frame start rules (bench-frame-start)
==========================================================

The checks here follow the final frame start rule of ``frame_ctrl``
(7eb6dde, with the repair of e2761e9). At each idle vsync with a committed
set waiting, the core copies the set and sends code 4. The frame starts
right after the copy, unless the set changed a panel timing value (a write
to 0x68 to 0x6F whose bits 10:0 differ from the register) or is the first
set taken since reset.
The frame is then put off, and it starts at the first later idle vsync at
which a rate buffer holds a chunk. A ``COMMIT`` that arrives after the
put-off set's code 4 is copied ahead of that frame only when no chunk, of
any frame, was taken between the two ``COMMIT`` packets. Its set then
replaces the put-off one at the next idle vsync, even with chunks held.
Otherwise the put-off frame starts at the first idle vsync at which a chunk
is held, however long that takes, and the newer set waits behind it. With
no chunk and no set waiting, the frame stays put off over any number
of vsyncs.

The earlier repair (b56e178) started a put-off frame at the next vsync with
any chunk held, ahead of a waiting ``COMMIT``, and treated that vsync as a
pause without one. Its fault shows when a host commits a set of a new
panel timing with no chunk behind it, waits for code 4, and then sends a
set of other weights, its ``COMMIT`` and the next frame's chunks. The
frame is then decoded with the older set.

The RTL of 7eb6dde (also that of ea1b3cd) still copied a waiting set over
a put-off frame at any idle vsync with no chunk held, even when chunks had
come between the two ``COMMIT`` packets. Those chunks can be the last rows
of the frame before. When the put-off set goes out at the code 4 of the set
before, the rows that credits held back follow its ``COMMIT``, and that
frame reads them before the put-off set is copied. The rate buffers are
then empty at the next vsync. If the host holds the next chunks back past
that vsync, the newer set is copied there and starts a frame with no chunk,
and the put-off set's frame is decoded with the newer set. e2761e9 copies
the newer set in the put-off state only when no chunk followed the put-off
set's ``COMMIT``.

Checks
------

- ``heights`` ends with a timing chain on the two 3-row timings. First,
  a whole set of the second timing is committed with no chunk behind it,
  and at its code 4 the host sends the same set with weight set 1, its
  ``COMMIT`` and the chunks of the next frame. That frame must show with
  weight set 1. Then two sets follow, each in the host cycles after the
  code 4 of the set before, each with new weights and ``V_SYNC`` changed (1,
  then 2), and each with its frame's chunks behind its ``COMMIT``. Each of
  the three frames must show with its own set, with that set taken last
  before its first line, and each must show two panel frames after the one
  before, from a ``status[0]`` rise of its own.
- ``heights`` also counts the chunks that the host sends between
  ``COMMIT`` 0 and ``COMMIT`` 1 of its bring-up chain and fails without one.
- ``commit`` ends with a put-off chain on the 8-row timing, started from
  ``rst_n``. After the bring-up chain (sets 0 and 1, weight sets 0 and 1),
  set 2 (weight set 2, ``V_TOTAL`` 13 instead of 12) goes out at the code 4
  of set 1, ahead of the rows of frame 1 that its credits still hold back
  (4 rows, 12 chunks, at three slices). Set 2 is put off. At its code 4 the
  host sends set 3 (weight set 0, the same timing) and its ``COMMIT``, and
  then no chunk until two panel vsyncs have passed. ``status[0]`` must not
  rise in that time. Frame 2 must show with set 2 in the panel frame after
  the one in which its chunks were sent, and frame 3 with set 3 in the next
  panel frame, each with its own set taken last before its first line. The
  run counts the chunks sent between ``COMMIT`` 2 and ``COMMIT`` 3 and fails
  without one. Sets 2 and 3 are each written whole in two packets (0x00 to
  0x6E, then ``V_TOTAL``), since a value written and then written back would
  put set 3 off as well.
- The bench's description of frame starts (at the frame start timing
  check) states the rule of e2761e9. The check itself is unchanged, since
  the rise window cannot tell a put-off start from an idle one.
- ``demux_tb`` replaces its two checks of the b56e178 rule with three, each
  started from an idle core:

  a. A put-off set whose chunks come after a vsync without chunks, followed
     by the next ``COMMIT``: the put-off frame starts at the next vsync
     with no copy, and the waiting set is copied at the idle vsync after
     that frame.
  b. A put-off set with no chunk before the next ``COMMIT``, whose chunks
     follow: at the next vsync the newer set is copied in its place with
     the chunks held, and the frame starts at that copy.
  c. A put-off set with neither chunk nor ``COMMIT``: two vsyncs start
     nothing and copy nothing, and the frame starts at the first vsync
     with a chunk held. At the ports this case matches b56e178, whose pause
     shows only when a later ``COMMIT`` waits behind chunks (case a), so
     the check also reads the state of ``frame_ctrl`` after each vsync.

The bring-up chain of ``heights`` still leaves a chunk between ``COMMIT``
0 and ``COMMIT`` 1, but only one. The chunks of five frames are queued
behind set 0, but set 1 goes to the head of the host queue at code 4, so
only the chunk already on the link when code 4 arrives lies between the two
``COMMIT`` packets (``commit chain: 1 chunks sent between COMMIT 0 and
COMMIT 1`` on all three RTLs). The other chunks of frame 0 follow
``COMMIT`` 1. Set 0 keeps its frame because of that one chunk, and the new
count fails the run if a change of timing leaves none.

Results
-------

The chip testbench was built with Verilator from scratch copies of the RTL
of each commit (not kept), and ``demux_tb`` ran with ``tests/unit/run.sh``
on Icarus and Verilator.

.. list-table:: Fail lines on the earlier RTL, results on the final RTL
   :header-rows: 1

   * - Check
     - 1fa6377
     - b56e178
     - 7eb6dde
     - e2761e9
   * - ``heights``, first frame of the timing chain
     - ``timing chain: frame 0 was decoded with weight set 2 of generation
       12, with generation 12 taken last, expected generation 11 (weight
       set 1)``
     - ``the frame at position 9 is shown with weight set 0 of generation
       10, older than the COMMIT sent ahead of its chunks (generation 11 or
       later)``, and the later frames of the chain one set behind
     - pass
     - pass
   * - ``heights``, timing chain
     - ``timing chain: frame 1 was decoded with weight set 0 of generation
       13, with generation 13 taken last, expected generation 12 (weight
       set 2)`` and ``timing chain: frame 2 was shown 1 panel frames and 1
       status[0] rises after the one before, expected 2 and 1``
     - fails after the first frame, as above
     - pass, three frames with their own sets, two panel frames apart
     - pass
   * - ``demux_tb`` case a
     - not run
     - ``commit sent after the put-off frame's chunks copied over that
       frame``, ``no frame start after the copy of the waiting set``
     - pass
     - pass
   * - ``demux_tb`` case b
     - not run
     - ``put-off set with no chunk of its own started with the chunks of
       the next commit``
     - pass
     - pass
   * - ``demux_tb`` case c
     - not run
     - ``frame no longer put off after vsync 1 with no chunk and no
       commit``, the same after vsync 2
     - pass
     - pass
   * - ``commit``, put-off chain
     - not run
     - not run
     - ``put-off chain: status[0] rose 1 times between the code 4 of set 2
       and the second vsync after it, with no chunk sent, expected none``,
       ``put-off chain: frame 2 was decoded with weight set 0 of generation
       8, with generation 8 taken last, expected generation 7 (weight set
       2)`` and, at three slices only, ``put-off chain: frame 2 was shown 0
       panel frames after the one in which its chunks were sent, expected
       1``
     - pass, 12 chunks between ``COMMIT`` 2 and ``COMMIT`` 3, frames 2
       and 3 with sets 2 and 3 in consecutive panel frames

``demux_tb`` ended with ``UNIT FAIL demux_tb: 5 errors`` on b56e178 on
both simulators. On 1fa6377 the ``heights`` run also keeps its earlier
fail lines of the bring-up chain (``commit chain: frame 0 was decoded with
weight set 1 while 5 sets had been taken, expected set 0 (weight set 0)
taken last``, the same for frames 1 to 3).

On 7eb6dde, ``signoff run --only lock,design,bench,coverage,mutants``
(pinned to three cores, folder ``so-fn2``) gave these results:

=============== ==================================================
Check           Result
=============== ==================================================
lock, design    2 of 2, 14 of 14
bench           17 of 17 items, 12 runs, ``bench_pixel_rate_mps`` 179.86
coverage        lines 99.48% (1,728 of 1,737), branches 99.53%
                (852 of 856)
mutants         26 of 30, control 20 of 20
=============== ==================================================

Every line and branch arm of ``frame_ctrl`` is now reached by the chip
testbench, including the put-off state's copy of a waiting set and its
hold over a vsync. Both lines were listed as not reached in the previous
sign-off. The nine lines and four branches left are in ``mbist``,
``sram_sp`` and ``substream_demux``. The four mutant survivors are those of
earlier runs: the ``V_BACK`` load enable in ``panel_config``, a BIST write
enable in ``sram_sp``, the green products register of ``spr_filter`` and
the clock gate enable of ``lane_unpack``. One mutant was drawn in
``frame_ctrl`` (a constant of the copy sequence) and was caught, and none
in the lines that 7eb6dde added. The unit benches (``tests/unit/run.sh``)
pass on 7eb6dde.

The put-off chain ran in scratch builds of the chip testbench (not kept),
on the RTL of ea1b3cd, which is that of 7eb6dde, and on the RTL of ed7ce54,
which contains e2761e9. Sign-off builds three slices only. Four
slices were reached as ``tests/engine/run.sh`` reaches them, by setting
``SLICES`` to 4 in a copy of the design package, and also in copies of the
testbench and of the model, whose case files ``tests/gen_cases.py`` then
wrote again (5 credits a slice, 3 rows and 12 chunks of frame 1 after
``COMMIT`` 2). Every run was the whole ``commit`` run.

======== ======== ================================= =============
Slices   Seeds    7eb6dde                           e2761e9
======== ======== ================================= =============
3        1, 2, 3  ``BENCH FAIL``, 3 errors each     ``BENCH PASS``
4        1, 2     ``BENCH FAIL``, 2 errors each     ``BENCH PASS``
======== ======== ================================= =============

The errors are those of the put-off chain alone, for example at three
slices and seed 1::

    [1537306.130 ns] ERROR: put-off chain: status[0] rose 1 times between the code 4 of set 2 and the second vsync after it, with no chunk sent, expected none
    [1686926.130 ns] ERROR: put-off chain: frame 2 was decoded with weight set 0 of generation 8, with generation 8 taken last, expected generation 7 (weight set 2)
    [1686926.130 ns] ERROR: put-off chain: frame 2 was shown 0 panel frames after the one in which its chunks were sent, expected 1

Seeds 2 and 3 give the same lines, 20 ns apart at most. At four slices the
first two lines appear at 1,340,326 and 1,541,946 ns (seed 1). There the
frame that set 3 started with no chunk still shows in the panel frame after
the one in which the chunks were sent, so the third line does not appear.
On 7eb6dde the core copies set 3 at the first vsync after code 4 of set 2,
sends code 4 and starts a frame, which decodes frame 2's chunks with
weight set 0.

A scratch copy of the testbench that sends ``COMMIT`` 2 only once frame
1's chunks have all been sent fails on e2761e9 with ``put-off chain: no
chunk was sent between COMMIT 2 and COMMIT 3``. Set 3 then replaces set 2,
as the rule states for that input, so the three lines above follow too.

On ed7ce54, ``signoff run signoff/hydrangea.toml --only
lock,design,bench`` (pinned to three cores, folder ``so-bench``) and the
unit benches gave these results:

=============== ==================================================
Check           Result
=============== ==================================================
lock, design    N/A (no ``../shared/lock``), 14 of 14
bench           17 of 17 items, 12 runs, ``bench_pixel_rate_mps`` 179.86
unit benches    ``unit benches: pass`` (``demux_tb``, ``host_rx_tb`` and
                ``mbist_tb`` on Icarus and Verilator)
=============== ==================================================

Coverage and mutants were not run for this change.

Run times
---------

Only ``heights`` changes its simulated time. The other eleven runs end at
the same time as before, to the nanosecond.

========== ============ ============
Run        Simulated    Simulated
           before       after
========== ============ ============
heights    1,053 us     1,460 us
all 12     7,127 us     7,535 us
========== ============ ============

The timing chain adds 408 us (5.7%) to the twelve runs. It was cut from
three sets after the first frame to two, which saved 143 us. The added
time is dense with decoding, so it costs more than its share. Sign-off
reported 50.7 s for all runs against 47.3 s in the previous sign-off, and
the CPU time of ``heights`` rose from 5.9 s to 11.5 s. The load average
was 5 to 6 during this sign-off, so the other runs also vary by a few
seconds. The bench is over the 40 s that sign-off asks for on this
machine, before and after this change.

The put-off chain adds 699 us to ``commit``, and the other eleven runs end
at the same time as before, to the nanosecond.

========== ============ ============
Run        Simulated    Simulated
           before       after
========== ============ ============
commit     1,104 us     1,803 us
all 12     7,535 us     8,234 us
========== ============ ============

That is 9.3% more simulated time. The chain runs on the 8-row timing
(105.6 us a panel frame, 114.4 us with ``V_TOTAL`` 13), since only a
picture of more rows than credits puts rows of frame 1 behind ``COMMIT`` 2
without the host holding chunks back. It waits for the first line of
frame 3 only, and its bring-up takes about 3 us, so a run of its own would
cost about the same. The bench already holds the twelve runs that sign-off
allows, so the chain is a part of ``commit``. Back to back on one core,
while a physical-design run loaded the other cores, ``commit`` took 11.0 and
11.6 s of CPU before the change and 16.0 and 15.4 s after, about 4.4 s
more. Sign-off reported 65 s for all runs against 49 s in a run of the
same configuration without the chain just before it, with ``commit`` at
14.4 s against 6.4 s. The unchanged runs moved by -30% to +70% between
those two runs, so only the back-to-back figure measures the chain.

Not checked
-----------

- Case c of ``demux_tb`` fails on b56e178 only through the state of
  ``frame_ctrl``, which the chip testbench cannot read. At the pins, case a
  covers the difference.
- The put-off chain holds the chunks back for two panel vsyncs only, and
  its chunks between the two ``COMMIT`` packets all belong to the frame
  before. A chunk of the put-off frame itself between them stays in its
  rate buffer, so that frame starts at the next idle vsync, and no run
  drives that case with a newer set waiting.
- Without the chain's own checks the bench passes 7eb6dde on the chain's
  input. It takes any set from the one committed ahead of a frame's chunks
  onward, and frame 2's chunks follow ``COMMIT`` 3 although that frame
  belongs to set 2. The chain sets the bound of frame 2 to set 2 and checks
  the generation of each frame itself.
- Four slices run only in the scratch builds above.
- The rise check at the end of a copy compares the set mirrored by the
  bench with the last set taken, while the RTL compares each write with
  its register. A value written and then written back before the
  ``COMMIT`` puts the frame off in the RTL, which the bench does not
  expect. The check only fails on a rise at the copy, so that case passes
  unchecked.
- Pixels tell only three weight sets apart. The generation taken at the
  first line of each frame closes that gap in both chains of ``heights``
  and in the put-off chain of ``commit``.

Weakness of the rule
--------------------

The final rule says that chunks that follow a ``COMMIT`` on the link
belong to that set's frame, but the copy at an idle vsync comes first. A
probe (not part of the bench) showed the conflict on 7eb6dde. With the
core idle on the 3-row timing, the host sends the chunks of a frame and
then new weights and their ``COMMIT``, all within one panel frame. At the
next vsync the set is copied and the frame starts with it. The frame whose
chunks came before the ``COMMIT`` was shown with weight set 1 of
generation 2, not with the set of generation 1 that was in force when its
chunks were sent. The link did not stall and no frame was lost. The bench
accepts either set for such a frame, since it only bounds a frame's set
from below, so no run checks this case. Either the rule must state that a
waiting set applies to the chunks already held, or the host must commit
before it sends a frame's first chunk.
