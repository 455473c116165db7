Engine line at 512 pixels, third attempt
========================================

This run record gives the RTL change that brings the slice engine's
512-pixel row from 1,026 to 1,024 ``clk_core`` cycles, so that the engines
keep up with the workload's 427-clock panel line over a full-height frame.
Decoded pixels match the reference model, and the two-cycle reconstruction
loop is unchanged.

Cause
-----

A row of 512 pixels has 171 groups, and the engine gave every group a
six-cycle window, 1,026 cycles a row. Reconstruction needs only 170 x 6 +
4 = 1,024, because the last group has two pixels. The entropy decoder and
rate control used every phase of every window, and four register loops
took six cycles for each group: luma and chroma size prediction, the QP of
the group after the next, and fullness to range (see the second attempt,
``rtl-engine-line-2``).

Schedule
--------

The window that reconstructs a row's two-pixel group now has phases 0 to 3
only. The other schedules were set aside for these reasons. Two
five-cycle windows a row would need reconstruction to run on its own
window count, since a three-pixel group takes six cycles of reconstruction,
and the residuals and the next group's blends would then need a queue. A
queue that lets the entropy decoder and rate control run ahead gains
nothing on its own, because every group costs them the same six cycles,
whatever its data. A four-cycle window needs no queue, and the
reconstruction already has nothing to do in phases 4 and 5 of that window.

The loops were shortened as follows:

- Each substream reads its three residuals in one step from a 27-bit span
  of its funnel (luma in phase 2, chroma in phase 3) and sizes them
  together in the next cycle. Size prediction is then a loop of four
  registers (adjusted size, size, residuals, predicted size), and a group's
  parse ends in phase 3. The luma mux word of the next group moves from
  phase 5 to phase 3, and the frame's priming cycle with it.
- The group being reconstructed reads its third residuals in phase 4, after
  the next group has replaced them, from a copy taken in the phase of the
  new residual step.
- Rate control runs its offset steps (scale, throttle, transform offset)
  in phases 1 to 3 of the parse window, since they need nothing from the
  coded bits. Its fullness, target, QP and flatness steps follow the
  group's summary on four consecutive advances, which is phases 5, 0, 1
  and 2 after a six-cycle window and phases 1 to 4 after the four-cycle
  one. The QP of the group after the next is taken over at the window end.
  The QP loop then has ten registers, which fit in a four-cycle window and
  the six-cycle window next to it.
- The scale multiply forms two partial products of three bits in the QP
  step and adds them in the flatness step, and the range is taken one
  advance later, before the next group's target step.
- The predictor forms the blends of the next row's first group in phases
  2 and 3 of the short window. There the newest above-row entry is the
  new row's column 5, as in phases 4 and 5 of a six-cycle window, so the
  special blend mapping for the short group goes. The line-buffer read
  slots are unchanged, because the six-cycle window already left out the
  read of phase 5.

At 384 pixels every window keeps six cycles, and the cycle counts of the
engine bench are unchanged.

Results
-------

The engine bench (``bash tests/engine/run.sh``) passed all 16 runs and
caught both damaged streams. The 512-pixel ``long40`` case read:

.. code-block:: text

   case .../build/engine/cases512/long40: 2 frames of 40 rows, 2560 words a frame, stalls 0%
   frame 0 done: 41026 cycles, 2560 words, pixels 0 to 20479, 2.000 cycles per pixel between first and last
   frame 1 done: 40979 cycles, 2560 words, pixels 20480 to 40959, 2.000 cycles per pixel between first and last

The full-height run at the 427-clock line passed. It was started as
``python3 tests/full_height/run.py --out build/full_height --jobs 3``, which
is the command of ``make full-height`` with three build jobs instead of
four:

.. code-block:: text

   full height: 1 of 1 frames shown whole, 1536 of 1536 lines whole and correct, 0 underflows
   full height: engine line 1025.6, 1025.6 and 1025.6 core cycles by credit spacing, panel line 1024.8
   BENCH PASS
   FULL HEIGHT PASS: 1 of 1 frames shown whole, 1536 of 1536 lines whole and correct, 0 underflows,
   credit spacing 1025.6 core cycles a line, panel line 1024.8, simulated in 214 s

The credit spacing follows the compressed data, not the pixels. The
second attempt counted 49,115 words read between rows 384 and 1,152 of
the same picture against 49,152 for 768 rows, and 1,024.8 x 49,152 /
49,115 = 1,025.6. The spacing read here is therefore most likely that of
the panel's line, which paced the engines, though the word count was not
repeated in this run.

The engine's full-height frames, one of 1,536 rows each, without stalls,
also matched the model in every pixel. ``FULL=1 bash tests/engine/run.sh``
passed all its 20 runs and caught both damaged streams. At 384 pixels
``full_mixed`` and ``full_noise`` took 1,179,665 cycles each (589,824
pixels, 2.000 cycles a pixel). At 512 pixels it read the figures below,
which a separate run of the two frames with the runner's own ``iverilog``
and ``vvp`` command lines had given first:

.. code-block:: text

   frame 0 done: 1572888 cycles, 98304 words, pixels 0 to 786431, 2.000 cycles per pixel between first and last
   PASS .../build/full512/cases512/full_mixed: 786432 pixels
   frame 0 done: 1572881 cycles, 98304 words, pixels 0 to 786431, 2.000 cycles per pixel between first and last
   PASS .../build/full512/cases512/full_noise: 786432 pixels

A 512-pixel frame took 1,575,957 cycles before the change (decoder
document, Verification), 2.0 cycles a row more.

``make test-units`` passed and exited 0: the three unit benches on Icarus
and on Verilator, the renderer and panel benches with both fault-injection
runs caught, and the engine bench again with the figures above. Sign-off's bench check passed:

.. code-block:: text

   $ signoff run signoff/hydrangea.toml --only lock,design,bench --out build/so-bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 38 s
   figures: bench_pixel_rate_mps=179.86

Cost
----

``bash tests/engine/synth.sh`` (Yosys and ABC mapped for area, slow
corner, the SRAM as a black box) gave 20,521 cells and 3,656 flops on the
RTL before the change and 21,955 cells and 3,678 flops after, 1,434 cells
(7.0%) more. Synthesized one unit at a time with the same Yosys commands
and the unit as top (a command line kept out of the repository), the
entropy decoder grew from 5,466 to 6,860 cells and rate control from 3,608
to 3,973, and the predictor shrank from 6,549 to 6,180. Trial syntheses of
the decoder with parts taken out put about 420 cells in the nine residual
size encoders and about 860 in the 27-bit spans and the residual
selection. A first form of the selection, two chained shifts, cost 730
cells more and was replaced before the measurements above.

``make synth NUM_CORES=3`` (the flow's synthesis, ABC mapped for speed)
was run on this RTL and on an archive of commit 600ff0d, and sign-off's
size check counted each netlist in its own ``--out`` folder (``signoff run
signoff/hydrangea.toml --only size``, with ``-D build=...`` for the
archive's build):

.. code-block:: text

   600ff0d: 89228 cells (at most 1.35e+05), buffers and ties aside; 90000 planned
   600ff0d: figures: synth_cells=1.0245e+05
   after:   94274 cells (at most 1.35e+05), buffers and ties aside; 90000 planned
   after:   figures: synth_cells=1.1909e+05

The chip gains 5,046 logic cells (5.7%) and is now 4,274 cells over the
planned 90,000, though well under sign-off's bar. ABC also placed 16,641
more buffers, mostly in the engines (9,111 in engine 0 against 3,180), and
the flow removes them before placement. OpenSTA on the two synthesized
netlists (slow corner, functional constraints, no wires, 5% derate, no
repair) gives the engines' worst register arrivals:

.. list-table::
   :header-rows: 1

   * - Engine
     - 600ff0d
     - After
   * - 0
     - 6.02 ns, 115 endpoints after 5.0 ns
     - 6.33 ns, 171 endpoints after 5.0 ns
   * - 1
     - 5.62 ns, 107 endpoints
     - 5.85 ns, 139 endpoints
   * - 2
     - 6.05 ns, 139 endpoints
     - 6.65 ns, 289 endpoints

Before the change the worst paths of all three engines ran into the
prediction blends. After it, engine 2's worst runs from ``rc_model_size``
through the model sum into rate control's ``overflow_avoid`` in the target
step. The logic of that step did not change, so part of this growth is
the mapping's, as with the history insert in the engine trial above.

``tests/engine/synth.sh`` reports no path, so the new
``tests/engine/timing.sh`` timed both versions. It maps the engine for
speed at 8.333 ns, buffers it with OpenROAD's ``repair_design`` and reports
the worst register arrival at the slow corner without wires, with a 5%
derate. The version before the change was taken from an archive of commit
600ff0d (``RTL=... bash tests/engine/timing.sh``):

.. code-block:: text

   before: endpoints timed: 3075, arriving after 5.0 ns: 600
   before: slice_engine: 21296 cells mapped for speed, worst arrival 6.77 ns,
           u_pixel_predictor.insert_pixel[8] to u_color_history.valid[31]
   after:  endpoints timed: 3097, arriving after 5.0 ns: 187
   after:  slice_engine: 22819 cells mapped for speed, worst arrival 5.40 ns,
           phase[0] to u_pixel_predictor.g_component[1].blend_e[3]

The history insert did not change, yet it reads 6.77 ns before and 5.23
ns after, so the whole engine's mapping moves a path by up to 1.5 ns
between netlists. Each unit was therefore also mapped alone (``TOP=unit``)
and compared register by register. No path reaches the old worst. The
table gives each unit's worst, the residual registers, and every register
whose arrival grew by more than 0.3 ns:

.. list-table::
   :header-rows: 1

   * - Register (unit mapped alone)
     - Before
     - After
     - Cause
   * - entropy decoder, worst
     - 4.43 ns
     - 4.31 ns
     -
   * - ``required_max``
     - 2.80 ns
     - 4.23 ns
     - three residuals sized and compared in one cycle
   * - ``residual`` / ``residual_live``
     - 3.92 ns
     - 4.18 ns
     - 27-bit span and the selection by size
   * - ``prefix_bits``
     - 3.88 ns
     - 4.31 ns
     - the window now comes from the 27-bit span
   * - rate control, worst
     - 5.83 ns
     - 5.72 ns
     -
   * - ``partial`` / ``partial_low``, ``partial_high``
     - 5.00 ns
     - 5.33 ns
     - three scale bits a step instead of two
   * - ``rc_size_group``
     - 0.51 ns
     - 1.55 ns
     - comes from the summary register, below 2 ns
   * - predictor, worst
     - 5.00 ns
     - 4.67 ns
     -
   * - ``history_pixel_1``, ``history_pixel_2``
     - 2.26 ns
     - 2.99 ns
     - logic unchanged, mapping

The new synthesis was taken on through ``make place`` with two OpenROAD
threads (``OPENROAD="BUILD_DIR=build/hydrangea openroad -exit -no_init
-threads 2"``), with the flow scripts of 600ff0d. No placement of the old
RTL was run here, so its own report is compared with the ``clk_core
+0.026 ns, TNS -99 ns`` recorded at placement in ``full-6e48aad`` on 8
threads:

.. code-block:: text

   == placement timing, slow corner
   clk_core         worst setup slack  -0.027 ns
   clk_core         worst setup slack  -0.027 ns, registers only
   tns max -99.46

The worst clk_core endpoints are the prediction blends of slice 2
(``blend_c``), as before the change. The worst placed slack into the
registers that the change touched, read from ``place.odb`` with placement
parasitics:

.. code-block:: text

   placed   0.137 u_rate_control.product
   placed   0.405 u_substream_demux.g_funnel
   placed   0.556 u_substream_demux.size
   placed   0.570 u_rate_control.overflow_avoid
   placed   0.653 u_substream_demux.summary_activity
   placed   0.696 u_rate_control.model_sum_held

The residual, predicted-size and ``required_max`` registers have more than
1 ns of slack there.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (600ff0d)
     - After
   * - 512-pixel row
     - 171 six-cycle windows, 1,026 cycles
     - 170 six-cycle and one four-cycle window, 1,024 cycles
   * - Engine bench ``long40``, 512 pixels, frame 0
     - 41,104 cycles, 2.004 cycles a pixel
     - 41,026 cycles, 2.000 cycles a pixel
   * - Engine bench ``long40``, 384 pixels, frame 0
     - 30,783 cycles, 2.000 cycles a pixel
     - 30,783 cycles, 2.000 cycles a pixel
   * - Engine full-height frame, 512 pixels, no stalls
     - 1,575,957 cycles (decoder document)
     - 1,572,888 (mixed) and 1,572,881 (noise), every pixel matches
   * - Full height at 427 clocks
     - FAIL, 13 of 1,536 lines, underflow at row 13 (``rtl-engine-line-2``,
       not repeated here)
     - PASS, 1,536 of 1,536 lines, no underflow
   * - Engine cells, ``tests/engine/synth.sh``
     - 20,521 (3,656 flops)
     - 21,955 (3,678 flops)
   * - Worst register arrival, ``tests/engine/timing.sh``
     - 6.77 ns, history insert
     - 5.40 ns, prediction blends
   * - Chip logic cells, ``make synth`` and sign-off's size check
     - 89,228
     - 94,274 (planned 90,000)
   * - Engines' worst arrival in the flow's synthesis, no wires
     - 6.02, 5.62, 6.05 ns
     - 6.33, 5.85, 6.65 ns
   * - clk_core at placement, flow's estimate
     - +0.026 ns, TNS -99 ns (``full-6e48aad``)
     - -0.027 ns, TNS -99.46 ns

Not checked
-----------

The change has not been through the clock tree, routing, the ECO or
sign-off's timing, so the layout's timing with it is not known beyond the
placement estimate above. Of sign-off's logic checks only lock, design,
bench, size and coverage were run (coverage 99.47% of lines and 99.40% of
branches with ``--only coverage -j 2``, against 99.2% and 99.3% in
``full-6e48aad``). Mutants, gate-level simulation, equivalence and the
four-state check were not run. The 384-pixel build was simulated but not
synthesized. The chip-level full-height run decoded one noise frame only.

These weaknesses remain:

- The chip is 4,274 logic cells over the planned 90,000 after the flow's
  synthesis, almost all of it in the three engines.
- ABC's speed mapping in the flow placed 16,641 more buffers than before.
  The flow removes them, but the engines' unbuffered arrivals grew by 0.2
  to 0.6 ns, and placement reads clk_core 0.05 ns worse than the figure
  recorded in ``full-6e48aad``.
- The whole-engine trial timing moves unchanged paths by up to 1.5 ns
  between netlists, so the path comparison rests on the units mapped alone.
- In the cycle after a residual step a funnel's pointer can reach 74, and
  the span then runs past the word pair. Simulation shows unknown bits
  there. Nothing reads the span in that cycle, which the bench and the
  chip testbench only show indirectly, by matching pixels.
