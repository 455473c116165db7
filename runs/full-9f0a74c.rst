Full build of the pin-fault repairs (full-9f0a74c)
==================================================

``full-9f0a74c`` is the first layout of the repairs of six faults found
at the chip's pins and in its reset structure (*Design review*, F45 to
F50): ``panel_de`` keeps its line when a lane runs dry or the lanes are
reset, ``status`` holds each value for 4 core cycles, a set that writes
the panel timing is decoded from the vsync after its copy, an idle vsync
starts a frame only with a chunk held, the core's copy of the panel
timing is written whole at the end of a copy, and a reset that reaches a
FIFO side in another domain asserts on that domain's clock. It also holds
the narrowed crossing entries and pending rows of sign-off's
configuration, and a second capture hold repair in the ECO's second round.

Two starts failed before it and decided two flow changes:

- ``full-1444977`` (one ``make signoff`` from a clean checkout of
  1444977, 8 threads on cores 0 to 7) stopped in the test stage at
  17:55: ``u_core/u_host_rx/u_link_error_sync.stage1: no scan flop takes
  its output``. The timing-driven rounds had pulled the link error
  synchronizer's second stage towards the status register, 1 mm from its
  first stage (749, 533 um against 1,411, 903 um), and buffered the net
  between them (``place30782``, ``wire36410``). Placement now holds the
  first stages' output nets through the rounds and moves each second
  stage onto its first stage before repair (commit 9f0a74c); in this build
  16 of the 74 second stages had stood over 20 um away.
- This build, one ``make signoff`` from a clean checkout of 9f0a74c from
  18:13, stopped in the ECO at 19:46, where legalisation left three of
  ``panel_fmt``'s capture hold delay cells without a site within the
  default reach (``DPL-0036`` on ``hold51847``, ``hold51915`` and
  ``hold52048``). The ECO now brings new cells that stand outside the core
  rows to its edge and repeats a legalisation that leaves cells out with a
  reach of 2,000 sites and 400 rows (commit 9d1b755). ``make signoff`` was
  started again in the same checkout at 9d1b755 at 20:02, with cores 0 to
  14 allowed and 8 threads as before, and rebuilt from the ECO on; every
  stage before it is that of 9f0a74c. In the repeat all 987 cells of the
  first round were legalised in the second attempt, the farthest moved by
  244 um, and none of them stood outside the core rows.

.. list-table:: Stages (flow's own timing, slow corner, clk_core)
   :header-rows: 1

   * - Stage
     - ``full-3bb26c9``
     - ``full-9f0a74c``
   * - placement
     - +0.256 ns
     - -0.761 ns (slice 1's pixel predictor ``lb_addr``), TNS -223 ns
   * - clock-tree stage
     - -0.881 ns; 1,961 func and 369 capture hold buffers
     - -0.064 ns; 1,930 func and 226 capture hold buffers
   * - route preparation
     - -1.311 ns, then -0.283 ns after resizing; 0 overflow
     - -1.269 ns, then -0.424 ns after resizing (0.000 ns between
       registers); 0 overflow
   * - detailed routing
     - 0 violations
     - 0 violations
   * - ECO, routed and extracted
     - -0.507 ns
     - -0.529 ns
