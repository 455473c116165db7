Late tree branches (trials after full-e485833)
==============================================

``full-e485833`` ended with one setup miss class (F37): slice 1's blend
registers in the pixel predictor, -1.07 ns at the slow corner, 8.04 ns of
data from the engine's ``vld_line_end`` register, which took its clock
0.87 ns after the blend registers. The same paths in slices 0 and 2 met
with +0.46 and +0.49 ns. Two causes add up in slice 1. The clock tree
spans 1.44 to 4.21 ns of latency (``cts.log``, ``report_clock_latency``),
and the launch branch runs through a long trunk wire and a split buffer's
long input wire. The launch register also stands 500 um west of two of its
four loads and drives them itself::

    4  0.212  0.564  0.774  4.311 v .../vld_line_end$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)

Every path out of slice 1's blend registers keeps +2.0 ns at sign-off
(``report_checks -from`` on the ECO database), and hold into them +0.12 ns.

The trials below ran the tree stage and route preparation of e485833 (or
of the change named) on ``full-e485833``'s scan database with 8 threads,
cores 8 to 14 or 0 to 7, unless noted. Figures are the flow's own
(``report_stage_timing``, clk_core between registers, slow corner), and the
baseline is ``full-e485833``: -0.220 ns and TNS -56.2 ns after the trees,
-0.879 ns at global route and -0.561 ns (TNS -53.9 ns) after resizing there.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Change
     - After the trees
     - Global route, resized
     - Kept
   * - ``trial-split-copy``
     - each split group takes a copy of the net's driver, fed from the
       driver's input net, instead of a buffer below it (462 copies)
     - -0.344 ns, TNS -50.6 ns
     - -1.075, then -0.569 ns, TNS -50.7 ns
     - no
   * - ``trial-balance``
     - ``clock_tree_synthesis -balance_levels``
     - identical (CTS-0132, "-balance_levels is obsolete")
     - not run
     - no
   * - ``trial-inverters``
     - the 690 clock inverter copies moved to their registers after the
       tree builder and sized to ``sg13g2_inv_4``
     - -0.222 ns, TNS -56.2 ns; worst SRAM input register clock slew
       48 ps on the placement estimate (173 ps)
     - not run
     - yes
   * - ``trial-grt-buffer``
     - rebuffering added to the resizing on the global routes (on the
       tree database of ``trial-inverters`` without the new size, whose
       timing equals the baseline's)
     - as the baseline
     - -0.879, then -0.356 ns, TNS -47.7 ns (120 buffers, 118 resized)
     - yes
   * - ``trial-cts-buffer``
     - rebuffering also in the tree stage's setup repair
     - -0.641 ns (``pkt_demux`` ``chunk_start[1]``), TNS -52.4 ns
     - -0.997, then -0.402 ns, TNS -54.6 ns
     - no
   * - ``trial-late-registers``
     - registers behind a late launch clocked later (one round), with
       the two changes kept above
     - -0.221 ns, TNS -55.7 ns (69 registers)
     - -0.964, then -0.161 ns, TNS -45.5 ns
     - yes
   * - ``trial-late-3``
     - as ``trial-late-registers`` with up to three rounds
     - -0.221 ns, TNS -55.7 ns (69, 11 and 3 registers); 1,379 func and
       264 capture hold buffers (1,378 and 263)
     - -0.954, then -0.047 ns, TNS -45.3 ns (111 buffers, 111 resized)
     - yes

Copies of the split driver
--------------------------

A split buffer adds a stage and the driver's long output wire to its
branch. ``trial-split-copy`` gave each group a copy of the driver at the
group's middle instead, so the branch keeps the builder's stage count and
the long wire moves before the copies. The worst path kept its arrival at
global route (11.14 ns in both), the tree stage lost 0.12 ns, and the
change was not kept. With ``trial-split-feed`` (``history-unit.rst``) this
is the second attempt at the split branches themselves.

Clock inverters
---------------

``repair_clock_inverters`` copies each falling-edge clock inverter once for
each of its registers at the first inverter's place, and the tree builder
places the copies itself. On ``full-e485833``'s tree database 212 of the
690 copies stood over 50 um from their registers. Moving them before the
builder changed nothing, since it places them again. Moved after it, the
legalizer still put 134 over 50 um away, because the registers stand in
rows at the SRAM pin edges, so the copies also take ``sg13g2_inv_4``
(F40).

Rebuffering on the global routes
--------------------------------

The OpenSTA assertion that kept rebuffering out of repair has not been
seen since ``repair-05c033f``. In route preparation it shortens the
``vld_line_end`` net and the paths behind it (120 buffers). In the tree
stage the same move took 241 buffers, and the capture hold buffers that
followed put ``pkt_demux``'s ``chunk_start[1]`` at -0.64 ns, so the tree
stage keeps sizing, swaps and cloning. In an ECO of e485833's script with
rebuffering added to its setup repairs, on ``full-e485833``'s routed
database (``eco-buffer``, 8 threads, 67 minutes), the first round inserted
no buffer (777 cells resized or added, as without it), so the ECO keeps
sizing and swaps.

The same ECO trial carried the buffer after each driver of a slew miss
that has no stronger size (F39). Its second round buffered the five
``sg13g2_o21ai_1`` of ``full-e485833`` and an ``sg13g2_a22oi_1`` and sized
up 40 other drivers, and its third round sized up 6. On its own final
extraction no core pin is over a slew or capacitance limit (only the
pads' board-facing pins, which sign-off leaves out), and clk_core reads
-1.034 ns (-1.070 ns in ``full-e485833``)::

    ECO: u_core/g_slice[0].u_spr_render/_5732_ (sg13g2_o21ai_1) has no stronger size, eco_slew_buffer_1 put after it
    ECO: 46 drivers of slew and capacitance misses, 46 sized up or buffered

Late clocks (F38)
-----------------

``flow/late_clock.tcl`` lists the clk_core setup misses whose launch clock
comes over 0.3 ns after the capture clock (OpenSTA's ``clk_skew`` of the
path end), keeps the capture registers whose own outputs have more than
1 ns of setup slack, and hangs them behind two ``sg13g2_buf_8`` on their
clock net, at the middle of each net's moved registers (about 0.18 ns at
the slow corner). Up to three rounds run, each on the timing after the
last. The tree stage calls it before its repairs, and the ECO's first round
on the routed parasitics, before its repairs; hold repair follows in both.
On ``full-e485833``'s routed database with its extraction, the ECO's call
moved 56, 27 and 10 registers and took clk_core from -0.902 to -0.369 ns
before any repair, with the new clock nets unrouted (``ecolate.tcl``
probe, 4 threads). The late registers keep their outputs above 1 ns by
construction, and hold into them is repaired at both corners.

``trial-late-3`` with the kept changes reads -0.047 ns at global route,
0.51 ns better than ``full-e485833``, with one more hold buffer in each
mode. Routing, the ECO and sign-off of these changes are in the next
full build.

Not run
-------

The trials stop at global route. Their netlists were not simulated, and
``trial-balance`` and ``trial-inverters`` were not taken past the trees.
The ECO trial ``eco-buffer`` differs from the committed ECO by the
rebuffering, which it showed to be without effect, and has no late clocks.
