Bench checks for the frame start rules (bench-frame-start)
==========================================================

Two faults in the frame start were seen at the chip pins on the RTL of
1fa6377, both on inputs that are legal by the *Interface* and
*Integration* documents. The repair (b56e178) changes ``frame_ctrl`` and
``pkt_demux`` only. A frame is now put off to the next vsync only when its
set changes a panel timing value (bits 10:0 of 0x68 to 0x6F) or is the
first taken since reset, and that vsync starts the put-off frame ahead of
a ``COMMIT`` that came in meanwhile, provided a rate buffer holds a chunk.
The chip testbench and ``demux_tb`` gained checks for both faults, and
each was run on the old RTL and on the repaired one.

Cause at the pins
-----------------

A set that is written whole also writes 0x68 to 0x6F, and the old RTL put
off the frame of every such set, even with unchanged values. When the next
``COMMIT`` was already waiting at the vsync of the put-off frame, that set
was copied over the last one and again no frame started. A host that
commits in the host cycles after each code 4 therefore got no frame until
it stopped committing, and the waiting frames were then decoded with the
last set. A host that rewrites its whole set once per frame lost every
second panel frame.

New checks
----------

- ``heights``: the bring-up is now a chain of five whole sets on the
  3-row timing that differ only in their filter weights (weight sets 0, 1,
  2, 0, 1). The chunks of five frames follow set 0, and the next set with
  its ``COMMIT`` goes out in the host cycles after each code 4, the first
  one ahead of the second panel restart, so that a ``COMMIT`` waits at
  every vsync. Frame k must show with the weights of set k while exactly
  k + 1 sets have been taken (counted from code 4), and each frame must
  show in the panel frame after the one before, from its own rise of
  ``status[0]``. The rest of the run is unchanged.
- ``workload``: the host rewrites its whole set, 0x00 to 0x6F, for each of
  three frames, each once the frame of the last set has started
  (``status[0]`` high). The pixel rate of the throughput window must equal
  the rate of a frame in every panel frame (179.86 Mpixel/s at ``H_TOTAL``
  427), and the three frames must show in consecutive panel frames.
- Every run: ``status[0]`` may not rise at the end of a copy (117 to 118
  core cycles after ``panel_vsync``) when the set being copied changes the
  panel timing against the last set taken, or is the first since reset.
- ``demux_tb``: a rewrite of the same ``H_TOTAL`` starts its frame at the
  copy, a put-off frame starts at the next vsync with chunks held and a
  ``COMMIT`` waiting (no copy there), and a put-off vsync without chunks
  copies the waiting set.

Results
-------

.. list-table:: Checks on the RTL before and after the repair
   :header-rows: 1

   * - Run
     - Old RTL (1fa6377)
     - Repaired RTL (b56e178)
   * - ``heights``
     - ``commit chain: frame 0 was decoded with weight set 1 while 5 sets
       had been taken, expected set 0 (weight set 0) taken last``, the
       same for frames 1 to 3
     - pass, frames 0 to 4 with sets 0 to 4 in consecutive panel frames
   * - ``workload``
     - ``pixel rate 89.93 Mpixel/s with the whole set rewritten for every
       frame, below the 179.86 of a frame in every panel frame``, and
       ``the frame at position 1 was shown 2 panel frames and 1 status[0]
       rises after the one before, expected 1 and 1`` (also position 2)
     - pass, ``FIGURE pixel_rate_mps 179.86``
   * - ``demux_tb``
     - ``frame put off by a panel timing write that changes no value``,
       then six more errors of the new steps (``UNIT FAIL demux_tb: 7
       errors`` on Icarus and Verilator)
     - pass on Icarus and Verilator

On the old RTL the chain showed no frame for four panel frames after the
first copy, and the first frame then carried set 4, as reported. With set
1 sent after the second panel restart instead, the old RTL still showed
frame 0 with set 0, because that vsync comes about 0.3 us after the
restart and the set was not yet waiting, and frames 1 to 3 failed in the
same way. The run keeps the order that leaves a ``COMMIT`` waiting.

The rise check at the end of a copy passes on both RTLs, since the old one
put off more frames than the rules ask for. It was seen to fail on a
scratch copy of the repaired RTL whose copy never puts a frame off
(``heights``, ``commit`` and ``copy``: ``status[0] rose 117.82 core clocks
after panel_vsync, at the end of the copy of a set that changes the panel
timing or is the first since reset``). That copy was not kept.

On the repaired RTL, ``signoff run --only lock,design,bench,coverage,mutants``
(pinned to four cores) passed every check it ran:

=============== ==================================================
Check           Result
=============== ==================================================
lock, design    2 of 2, 14 of 14
bench           17 of 17 items, 12 runs, ``bench_pixel_rate_mps`` 179.86
coverage        lines 99.13% (1,715 of 1,730), branches 99.30%
                (847 of 853)
mutants         26 of 30, control 20 of 20
=============== ==================================================

The four survivors are those of earlier runs: the ``V_BACK`` load enable
in ``panel_config``, a BIST write enable in ``sram_sp``, the green products
register of ``spr_filter`` and the clock gate enable of ``lane_unpack``. No
mutant was drawn in the changed lines of ``frame_ctrl`` or ``pkt_demux``.
The unit benches (``tests/unit/run.sh``) pass on the repaired RTL.

Run times
---------

The new checks add 183 us (2.6%) to the simulated time of the twelve
runs, which the inputs fix. The other ten runs simulate exactly as long
as before.

========== ============ ============ ============ ============
Run        Simulated    Simulated    Wall time    Wall time
           before       after        before       after
========== ============ ============ ============ ============
workload   304 us       244 us       3.0 s        2.0 s
heights    810 us       1,053 us     6.2 s        11.1 s
all 12     6,944 us     7,127 us     59.4 s       66.1 s
========== ============ ============ ============ ============

The wall times are for the old and the new bench on the repaired RTL, each
run in turn on one core, with the two benches on separate cores at the same
time. They varied with the load from other work on this machine (load
average 2 to 6), so the other ten runs, which simulate exactly as before,
differ by up to 1.6 s between the two benches. Sign-off reported 57.3 s
for all runs of the old bench on the old RTL at the start of this work and
47.3 s for the new bench on the repaired RTL. The bench is over the 40 s
that sign-off asks for on this machine, before and after this change.
Scaled from the 37.5 s recorded in *Bench checks for six pin faults*, the
added simulated time gives about 38.5 s, a figure that was not measured.
Nothing else was shortened.

Not checked
-----------

- The chip testbench does not reach the two pause arms of the put-off
  state (a vsync without chunks, with or without a waiting set). Coverage
  lists both lines of ``frame_ctrl``, and only ``demux_tb`` checks them.
- The new rise check in every run compares the set mirrored by the bench
  with the last set taken. The RTL compares each write with its shadow
  register, so a value written and then written back before the
  ``COMMIT`` puts the frame off in the RTL while the bench expects no
  delay. The check only fails on a rise at the copy, so this case passes
  unchecked.
- Pixels tell only three weight sets apart. The count of code 4 at the
  first line of each frame closes that gap in ``heights``, but not in
  other runs.

Weakness of the rules
---------------------

The put-off frame starts on any chunk held at the next vsync, including
chunks that the host sent behind a later ``COMMIT``. A probe (not part of
the bench) showed it on the repaired RTL. After one frame on the 3-row
timing, the host commits a whole set of the second 3-row timing with no
chunk behind it and waits for code 4. It then sends a whole set of that
timing with weight set 1, its ``COMMIT`` and the chunks of the next frame.
The repaired RTL decodes that frame with the earlier set, and the bench's
own check reports ``the frame at position 1 is shown with weight set 0 of
generation 2, older than the COMMIT sent ahead of its chunks (generation 3
or later)``. The old RTL showed the same frame with weight set 1, one
panel frame later. The input is legal as far as the *Interface* document,
section Frames, states the rules, so either the rules must forbid it or the core
must tell a waiting ``COMMIT`` from the chunks behind it.
