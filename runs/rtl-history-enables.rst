Colour history insert strobes
=============================

This run record gives the reason for an RTL change to the history control
of the slice engine after the second full pass (run ``full-05c033f``).

Failure
-------

Sign-off of ``full-05c033f`` at the slow corner in ``func`` found the
enables of the colour history's 32 entry clock gates among the worst core
paths. The worst, rebuilt in OpenROAD from that run's final database and
parasitics with the same constraints, is:

.. code-block:: text

   Startpoint: u_core/g_slice[1].u_slice_engine/phase[2]$_DFFE_PN0P_
   Endpoint: u_core/g_slice[1].u_slice_engine/u_color_history.g_entry[29].u_clk_gate.u_cell
      3.480 ^ .../phase[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
     10.551 ^ fanout53534/X (sg13g2_buf_2)
     12.804 v .../u_color_history.g_entry[29].u_clk_gate.u_cell/GATE (sg13g2_slgcp_1)
     10.547 ^ .../u_color_history.g_entry[29].u_clk_gate.u_cell/CLK (sg13g2_slgcp_1)
     -2.714   slack (VIOLATED)

Cause
-----

The path runs from the phase register through the engine's stall logic
(``advance``), which is complete 7.1 ns after the launching clock edge,
and then through the phase strobes, the insert strobe and the entry's
first-match enable into the gate. The gate sees the clock 1.27 ns before
the phase register does, because it sits one branch above the flops that
it feeds. The compare and first-match search alone are not the long part.

Fix
---

The insert and clear strobes of the history are now registers in
``pixel_predictor``. Each is set as its phase (4, 5 or 0) is entered and
acts in the first cycle of that phase, instead of in the cycle that leaves
it. The stall logic now ends at these two flops, which are timed like any
other register, and each entry gate's enable comes from the strobe flop
and the compare of the entries with the staged pixel. Nothing reads the
history in phases 4, 5 and 0, so an insert that lands early in a stalled
phase gives the same pixels, and the two-cycle reconstruction loop is
unchanged. The entries keep their clock gates.

Results
-------

============================================ ============== ==============
Check                                        Before         After
============================================ ============== ==============
Cells without buffers and ties (synthesis)   88,984         89,195
Slice engine cells (slices 0, 1, 2)          22,046         21,993
                                             21,495         21,619
                                             21,709         21,821
Slice engine unit bench (384 and 512         pass           pass
pixels, with and without 30% stalls)
Renderer and panel unit bench                pass           pass
Sign-off ``design``, ``bench``, ``coverage`` pass           pass (179.86
                                                            Mpixel/s)
Sign-off ``mutants`` (all, control)          27/30, 20/20   27/30, 20/20
============================================ ============== ==============

The engine bench gave the same cycle count for every frame of its 16 runs
before and after the change, with and without stalls, and every pixel
matched the model.

The syntheses ran ``make synth`` with the same flow settings and
constraints, before and after this change (the first with the DDR output
change already in). The engines changed by -53, +124 and +112 cells. Two
of these are the strobe flops, and the rest is ABC mapping the same logic
differently. The count stays below the specification's 90,000.

Two hand-made mutants of the new strobe were run on the engine bench
(``mixed8`` at 512 pixels, 30% stalls). An insert of a group's third pixel
one phase late fails at pixel 279 of row 0. Dropping the row-end condition
of the inserts in phases 4 and 5 passes, and is equivalent, since the
history is cleared at the next row start before anything reads it.

The mutant run came after both RTL changes (the bars are 26 of 30 and 14
of 20). Its three survivors lie outside the changed code: a BIST write
enable stuck at 1 in ``sram_sp`` (the renderer memory's
``bist_read_issued``), the green products register of ``spr_filter``
never reset, and the lane unpacker's reset stuck inactive in the enable of
its clock gate. They are the same three as in ``full-05c033f``. No mutant
of that run lies in the changed code.

Other clock gates also miss in ``full-05c033f`` with enables that pass
through the stall logic, not through a compare. They were left as they
are, because each needs its own change of cycle behaviour:

.. list-table::
   :header-rows: 1

   * - Gate
     - Slack (slow, ``func``)
     - Enable path
   * - ``u_substream_demux.u_low_gate``, ``u_high_gate``
     - -2.36 ns, -2.18 ns
     - ``phase`` through the stall logic into ``rb_ready`` and the
       gearbox push
   * - ``u_pixel_predictor.u_above_gate``
     - -1.12 ns
     - ``phase`` through the stall logic into the above-row read slot
   * - ``u_rate_buffer/u_rb_mem.u_clk_gate``
     - -0.74 ns
     - ``u_rb_mem.bist_men_n``
   * - ``u_spr_render/u_step_gate``
     - -0.48 ns
     - ``u_frame_ctrl.frame_start``

Not checked
-----------

Timing after placement, the clock tree and routing was not run, so the
gain on the gate enables and the slack of the two new strobe flops, whose
inputs come from the stall logic, were not measured. The stall logic itself
is still long (about 7 ns) and limits other endpoints, such as rate
control's ``first_flat_set`` at -3.12 ns in ``full-05c033f``.
