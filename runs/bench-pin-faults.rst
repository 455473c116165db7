Bench checks for six pin faults (bench-pin-faults)
==================================================

Six faults were found at the chip's pins and in its reset structure
(*Design review*, F45 to F50). The chip testbench gained checks for the
first five, written from the *Interface* and *Specification* documents,
and each was run on the RTL before its repair (commit 44db4a4, with the
new checks) and after it (the RTL of 9f0a74c). The sixth, a reset that
cleared a FIFO side asynchronously to its reader's clock, cannot show in a
zero-delay simulation; sign-off's crossings check stands for its test.

New and changed checks:

- Every run: once ``panel_de`` rises on an active line it stays high for
  ``H_ACTIVE`` clocks from ``H_BACK`` (only ``rst_n``, a panel restart or
  ``bist_start`` may end a line); a panel frame may not end partway
  through a frame, an active line may not be blank after every row of a
  frame was shown, and a frame sent behind a ``COMMIT`` must use that set.
- ``bist``: ``bist_start`` falls 1 ns after the edge that raises done.
- ``heights`` (new): 3 rows to 8 and 8 to 3, each ``COMMIT`` sent with its
  chunks behind a running frame; after a pause of 20,000 core cycles, new
  filter weights with the chunks right behind the ``COMMIT``, and a
  ``COMMIT`` with no chunks, whose code 4 must come within two panel
  frames.
- ``copy`` (new): a ``RESTART`` 1 and a link error aimed 2 cycles after
  ``status[0]`` rises at the end of a copy, and a ``RESTART`` 1 aimed into
  the copy's writes of 0x68 to 0x6F, after which the timing at the pins
  must be one whole set (A: 6, 430, 1, 7 or B: 10, 446, 2, 8 for
  ``H_SYNC``, ``H_TOTAL``, ``V_SYNC``, ``V_TOTAL``).

The case files gained two 3-row pictures and two 3-row configuration sets
(``tests/gen_cases.py``), and the bench has 12 runs, the most that
sign-off allows.

.. list-table:: Runs, before and after the repairs
   :header-rows: 1

   * - Fault
     - Run
     - Before (44db4a4 with the checks)
     - After
   * - F45, dry lane
     - ``underflow``
     - ``panel_de high for 120 clocks from clock 16 in one run on active
       line 0, expected 412 from clock 16``
     - pass
   * - F45, core restart
     - ``restarts`` seeds 1 and 2
     - ``panel_de high for 34 clocks ... line 3`` (seed 1), ``52 clocks
       ... line 4`` (seed 2)
     - pass
   * - F46, BIST
     - ``bist``
     - ``status changed to 00 3 clk_core cycles after its last change,
       held for less than 4``
     - pass
   * - F46, restart and link error after a copy
     - ``copy``
     - ``status changed to 00 2 clk_core cycles after its last change``,
       ``status changed to 11 2 clk_core cycles ...``
     - pass
   * - F49, restart during the copy
     - ``copy``
     - ``the panel runs H_SYNC 10 H_TOTAL 430 V_SYNC 1 V_TOTAL 7, neither
       timing A (6 430 1 7) nor B (10 446 2 8)``, at both aim points
     - pass
   * - F47, new height
     - ``heights``
     - ``the panel frame ended after 3 of the 8 rows of the frame at
       position 1``, then ``active line 3 blank after all 3 rows of the
       frame at position 2 were shown``
     - pass
   * - F48, pause with chunks behind the ``COMMIT``
     - ``heights``
     - ``the frame sent right behind the COMMIT of weight set 1 was
       rendered with weight set 0``
     - pass
   * - F48, pause with no chunks
     - ``heights``
     - ``no code 4 within two panel frames (120.4 us) of a COMMIT with no
       chunk behind it``
     - pass
   * - F50
     - sign-off ``crossings``
     - fail on the old RTL once the core reset is no longer waived:
       ``unlisted/func`` and ``unlisted/bist``, 2 crossings each, from
       ``u_core_reset``'s synchronizer into ``u_link_reset``'s first stage
       (on a database of the synthesized netlist, without layout)
     - pass, 13 of 13 (same kind of database)

After the repairs, ``signoff run --only lock,design,bench,coverage,mutants``
passed on the RTL of 9f0a74c, both by hand and in a CI rehearsal of that
commit: bench 17 of 17 items, 12 runs, 37.5 s of simulation (28.6 s with
the ten runs before), lines 99.48% and branches 99.53%, mutants 26 of 30
and 20 of 20 (control). The unit benches were extended as well:
``host_rx_tb`` checks that each reset changes only at its own clock's
edges, that a write side enters reset after its read side and that no
code is taken from a read side in reset (79 faults on the old RTL, none
after), ``panel_fmt_tb`` holds ``panel_de`` for ``H_ACTIVE`` clocks through
a dry lane and a lane reset, and ``demux_tb`` checks the frame start
rules. ``make full-height`` still passes on the repaired RTL: 1,536 of
1,536 lines whole and correct, no underflow.

One mutant survives in the new code. Survivor 9 inverts the load enable
of the core's copy of ``V_BACK`` in ``panel_config``, so that the register
follows its holding register in every cycle instead of at the copy's last
write. The two differ only after a copy that a core restart cuts between
the writes of 0x6D and 0x6F, and no frame is shown from then until the
next ``COMMIT`` copies a whole set, so ``V_BACK`` of that mix never reaches
an active line at the pins. The other three survivors are those of
earlier runs (a BIST write enable in ``sram_sp``, the green products
register of ``spr_filter`` and the lane unpacker's clock gate enable). The
mutant bar of 26 of 30 is met with no margin.
