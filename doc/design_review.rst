Design review
=============

Each row below is a fault in hydrangea, shown by a concrete case. R1 to R12
were found in the plan as first written and S1 to S5 in its frame, reset
and configuration rules, all before design work. F1 to F5 were found later,
in the RTL, the testbench runs and the first synthesis, F6 in the
three-slice lane budget, F7 in the four-state netlist check and F8 after
the clock tree. R13 to R17 were found in the revised plan after the
second full pass, F9 to F12 in the first drawing of the redrawn floorplan
(trial ``floorplan-570b302``), and F13 and F14 in the first full pass on
its second drawing, which ``make`` builds since commit 40d5c46. Each fix
is part of the *Specification* and, where it shows at the pins, of the
*Interface* document. The last column names the testbench run, unit bench,
flow run or sign-off check that covers the case. The chip testbench runs
are ``workload``, ``resets``, ``restarts``, ``bist``, ``malformed``,
``commit``, ``underflow``, ``skew``, ``heights`` and ``copy``. F6, F11 and F12 are open. R13
is fixed in the RTL by a third attempt, first built in ``full-b54fa7d``. F14 is fixed at global route, and F15 to F17 and F19's clock-gate
buffers were built in ``full-c47c7b5``, whose sign-off no longer shows
their misses. F20 to F23 were found in ``full-d546697`` and
``full-c47c7b5``, and F24 and F25 in the sign-off of ``full-c47c7b5``. The
fixes of F18 and F20 to F25 were first built in ``full-8742eb2``, whose
sign-off found F26 to F30; F31 was found in ``full-74014a3``, and F32 to
F37 in it and in the trials that followed (``history-unit.rst``). F31 to
F36 were built in ``full-e485833``, and F38 to F40 were found in its
sign-off (``tree-skew.rst``). F38 to F40 were built in ``full-6e48aad``,
whose sign-off meets setup, hold, clock slew and every electrical limit,
so F37's miss is gone while its split buffers stay. F41 to F43 come from
the floorplan check's open rules on ``full-6e48aad`` (``floorplan-rules.rst``),
and F44 from the sign-off of ``full-b54fa7d``. F45 to F50 were found at
the chip's pins and in its reset structure, and their fixes were first
built in ``full-9f0a74c``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Slice 1's output at column 384 of row 100 needs slice 0's last
       column of row 101, which slice 0 reconstructs about 766 cycles into
       that row after slice 1 has overwritten row 99, so the slices stall
       in a chain (3,072 cycles a line against 835) or deadlock on the
       shared ``panel_de``.
     - serious
     - The renderer produces output row y while input row y + 2 arrives.
       ``spr_mem`` holds red and blue of three rows and green of two, edge
       columns sit in registers, and a row starts only after the
       neighbouring slices have finished the row before it.
     - ``workload`` over several lines with three slices shows no lane
       underrun and no stall between slices, and ``skew`` holds one slice
       back.
   * - R2
     - With four chunks in slice 0's rate buffer, one credit in flight and
       the host at zero credits, a core restart clears the buffer and drops
       the credit, so the host waits for a credit and the engine for data.
     - serious
     - Credit frames carry a code. Link ready (code 7) voids every credit
       the host holds and is followed by the full credits of every slice.
       The host zeroes its credits after ``rst_n`` or a core restart, and
       words that arrive during reset are dropped and flagged.
     - Testbench run with a core restart with credits in flight and in
       mid-packet, followed by a correctly decoded frame.
   * - R3
     - A rising ``bist_start`` during traffic changes ``A_BIST_EN`` while
       the engines still access ``lb_mem``, which the datasheet forbids,
       and the March test then overwrites live data.
     - serious
     - ``bist_start`` holds the functional core in reset. The SRAM wrapper
       holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle on either side
       of an ``A_BIST_EN`` change, and ``rst_n`` is required after BIST.
     - BIST run started in mid-traffic on RTL and on the final netlist,
       with an assertion on the ``A_BIST_EN`` rule, and a frame decoded
       after the following ``rst_n``.
   * - R4
     - A 1 shifted through the restart flop, or a 0 through the last stage
       of a reset synchronizer, resets the core domain during shift and
       clears every chain.
     - serious
     - In test mode each domain's reset comes from ``rst_n`` through a mux
       after its synchronizer, restarts are gated off, and ``shift`` holds
       ``rst_n`` at 1.
     - Scan shift simulation on the final netlist with all ones, all zeros
       and alternating bits through every chain.
   * - R5
     - A panel-only restart at line 800 starts the panel at line 0 while
       the core goes on at line 801, so the picture rolls and the lanes
       shift against each other, and a panel timing change can load a mix
       of old and new values.
     - serious
     - Panel vsync starts each core frame. Lane words carry start-of-line
       and start-of-frame flags, and the panel stays blank until they line
       up. The panel timing has a working copy in the panel domain that is
       loaded whole by a request and acknowledge.
     - Testbench runs with a panel restart and with a core restart in
       mid-frame, and with a panel timing change in mid-frame, each
       followed by a correct frame.
   * - R6
     - Fanning about 650 bits of tables, parameters and weights out of
       ``pkt_demux`` needs about 730 nets through an 80 um channel of
       about 316 tracks on Metal3 and Metal5.
     - serious
     - Shadow registers in ``pkt_demux`` are copied at frame start over a
       16-bit configuration bus into a working copy in each slice and in
       the panel formatter.
     - Global route of the trial three-slice placement, with no overflow
       in either channel.
   * - R7
     - The SRAMs' input hold at the slow corner is 0.85 ns on the address
       and up to 1.05 ns on the data, against 0.4 ns of clock-to-output, so
       about 960 macro pins would each need one or two delay cells.
     - serious
     - Registers that drive SRAM inputs are clocked on the falling edge of
       ``clk_core`` and have no logic between them and the pins.
     - Hold at both corners in every mode at sign-off, with the count of
       hold buffers. Not run yet.
   * - R8
     - The unit estimates summed to 34,700 cells against the 32,000
       planned and left out spare, hold and configuration cells, so the
       rule that sets ``SLICES`` could flip on a small error.
     - serious
     - The estimates are corrected (about 38,700 cells at four slices and
       30,700 at three), spare and hold cells are counted after synthesis,
       and utilization is defined. ``SLICES`` is still set from the first
       synthesis.
     - First synthesis at four slices (139,995 cells without buffers and
       ties) and at three (114,589). The estimate was far short (F5).
   * - R9
     - At 512-pixel slices five chunks of 4,096 bits need 20,480 bits of a
       16,384-bit rate buffer, and 40 pins do not split into three 10-bit
       lanes.
     - serious
     - ``CREDITS`` = floor(16,384 / ``CHUNK_BITS``). At three slices lanes
       0 to 2 carry 512 columns each and lane 3's pins are driven low.
     - Every chip testbench run, at ``SLICES`` = 3, with 4 credits a slice
       and 205-word chunks.
   * - R10
     - A lane drains 62.5 Mpixel/s while ``panel_de`` is high and its
       renderer supplies 60, so the lane falls behind within a line, and a
       384-pixel line is 614.4 beats (819.2 at 512 pixels).
     - minor
     - Lane lines are padded to whole groups (824 beats at 512 pixels)
       with the packing restarted at each line, and ``panel_de`` rises only
       when every lane FIFO holds the level that the specification
       derives (24 pixels).
     - The lane underrun counter of ``workload`` stays at zero.
   * - R11
     - With the stock 40 um halo a 784 um macro needs 864 um, more than
       the 850 um quadrant of the reviewed floorplan.
     - minor
     - Halos are set by edge (30 um on pin edges, 10 um elsewhere). The
       trial three-slice core is 2,380 um with the macros against the
       outer bands.
     - Floorplan check in CI (keep-outs, macro orientation, pin sides).
   * - R12
     - In capture (``test_mode`` 1, ``scan_en`` 0) the clock crossings
       become paths on one clock between different trees, and no mode
       times them.
     - minor
     - Fixed after the second full pass. The mode ``capture`` times every
       functional path on ``clk_scan``, with no asynchronous exception,
       and the flow repairs hold between registers in that mode.
     - Sign-off in ``capture`` at every corner.
   * - S1
     - After a restart of the panel domain alone the host would wait for a
       link ready that only a core reset sends, and the link would stop for
       good.
     - serious
     - Zeroed credits apply only after ``rst_n`` and restarts that include
       the core. After a panel-only restart the host keeps its credits and
       goes on sending.
     - Testbench run with a panel-only restart in mid-traffic in which the
       host keeps its credits, followed by a correct frame.
   * - S2
     - A panel vsync that comes while the core frame is unfinished (after a
       host pause, a panel underflow or a panel restart in mid-frame) would
       misalign the stream or hang it.
     - serious
     - A vsync is ignored until the core has finished its frame. The panel
       side discards lane words until a start-of-frame word is at the
       head.
     - Testbench runs with a host pause long enough to underflow the panel
       and with a panel restart in mid-frame, each followed by a whole,
       aligned frame, with an assertion that no core frame starts while
       one is decoding.
   * - S3
     - Edge-pixel exchange had no interlock between slices and was one row
       short, since a neighbour's first pixel of row y + 2 displaces the
       row y - 1 that the other side still needs at its last column.
     - serious
     - Four edge rows, and a renderer starts a row only when both
       neighbours have delivered the edge pixels it needs and have finished
       with the row it will overwrite.
     - ``workload`` with the pixels at the slice seams checked against the
       reference model, and a testbench run that delays one slice's chunks
       so that the interlock holds its neighbours, with an assertion that
       no edge row is overwritten while a neighbour needs it.
   * - S4
     - Configuration copied at a vsync that the host cannot see could take
       effect half-written, after a core restart or in a normal update.
     - serious
     - A ``COMMIT`` packet freezes the shadow set until it is copied at a
       frame start and acknowledged by credit code 4. No frame starts after
       a core reset before the first commit, and the panel timing is loaded
       whole by a handshake.
     - Testbench runs with a ``COMMIT`` in mid-frame, a ``CONFIG`` while a
       commit is pending, a core restart before the first ``COMMIT`` and a
       panel timing change, each checked for one whole set per frame and
       for code 4.
   * - S5
     - Scan capture across the three clock trees is not timed in any mode.
     - minor
     - Fixed with R12.
     - Sign-off in ``capture`` at every corner.
   * - F1
     - After a panel timing change that brings ``H_SYNC`` from 8 to 4, the
       panel-domain copy was loaded about five clocks into line 0 of the
       frame that requested it, so that line carried a mix of the old and
       new timing (5 clocks of hsync).
     - serious
     - The new panel timing applies from the first clock of a frame. Being
       fixed.
     - ``workload``, which fails on it, and the panel timing check of
       every chip testbench run.
   * - F2
     - A vsync that comes after the engines have finished but while the
       renderers still flush their last two output rows starts a new frame
       and cuts those two rows, because frame control looked only at the
       engines.
     - serious
     - A renderer's idle joins the frame-start condition, so the core is
       idle only when every engine and renderer has finished.
     - A chip testbench run with a vsync inside the renderers' flush. No
       run places one there on purpose yet.
   * - F3
     - The SRAM wrapper's BIST address check compared against 9'(512),
       which is 0, so every BIST access to the 512-word macros
       (``lb_mem``, ``spr_mem``) was blocked and a clean BIST passed
       without testing them.
     - serious
     - The check compares at ten bits. Fixed.
     - The BIST unit bench, with broken words in 512-word macros that
       must fail, and ``bist``.
   * - F4
     - In a simulation that starts with reset already low, registers
       behind a closed clock gate saw neither a reset edge nor a clock
       edge and kept their start value, so zero-start runs did not match
       the reset values.
     - minor
     - Each clock gate in front of registers with an asynchronous reset is
       held open while that reset is asserted.
     - Every chip testbench run, from zeros and from a random start.
   * - F5
     - The plan's unit estimates (R8) put four slices at about 38,700
       cells. The first synthesis gave 139,995 without buffers and ties,
       about four times that, with the engine at about 27,850 cells
       against 6,500.
     - serious
     - ``SLICES`` moved to 3 by the specification's rule. The trial
       three-slice netlist (114,589 cells) lies above the specification's
       size limit of 90,000 cells and within the 135,000 that sign-off
       allows.
     - Synthesis at three slices, with cells counted by unit.
   * - F6
     - At 512 columns a lane line is 412 clocks, and with the packer
       running a pair ahead the shortfall against the renderer reaches
       23.2 pixels at clock 404, plus one pixel in the pair register. The
       24-pixel level that opens a line is just enough for a steady
       renderer and leaves nothing for a pause within the line.
     - minor, not fixed
     - Open. An underflow blanks the rest of the frame and shows no wrong
       pixel, and the line in which it happens keeps ``panel_de`` (F45). A level of 28 pixels (14 pairs) would leave 4 clocks, and
       the FIFOs normally fill to 32 pixels between lines.
     - ``underflow``, for the blanking. No run yet holds a lane at the
       level.
   * - F7
     - The credit sender had no reset. In four-state simulation of the
       netlist its unknown bit count reached the code FIFO's read pointer
       after reset, and ``host_credit`` stayed unknown. The specification
       already said the sender takes ``rst_n`` through the host
       synchronizer.
     - serious
     - Fixed after RTL freeze. The sender is cleared by the host reset four
       ``clk_host`` cycles after it asserts, so a started frame is still
       finished, and released at once.
     - The four-state check on the RTL and on the final netlist, and the
       ``resets`` run.
   * - F8
     - Clock gates sit one branch above the flops they feed, so their
       enables see the clock about 1 ns earlier than the flops that launch
       them. After the clock tree the enables of the colour history's entry
       gates, which come from the history compare, are the worst core paths
       (-2.6 ns before routing).
     - serious
     - Fixed after the second full pass. The history's insert and clear
       strobes are registers set as their phase is entered, so the entry
       gates' enables carry only the compare and first-match search, and
       no longer the engine's stall logic.
     - Sign-off setup in ``func`` at the slow corner, and the engine bench
       with unchanged cycle counts.
   * - R13
     - A 512-pixel engine line of 1,026 cycles is 8,549.7 ns against the
       427-clock panel line of 8,540 ns, so a lane falls 0.58 pixels behind
       each line, about 890 pixels over 1,536 lines, while its lead is
       about 18 pixels. The 12-line ``workload`` run still reads 179.86
       Mpixel/s, because the figure is the programmed panel line until a
       lane underflows.
     - serious
     - Fixed in the RTL at the third attempt, first built in ``full-b54fa7d``.
       The window that reconstructs a row's two-pixel group has four
       cycles, so a 512-pixel row takes 1,024 cycles. Each substream reads
       its three residuals in one step, which makes size prediction a loop
       of four registers, and rate control's fullness, target, QP and
       flatness steps follow each group's parse on consecutive cycles
       instead of fixed phases (run record ``rtl-engine-line-3``). The
       engine grows by about 7% in its own synthesis.
     - The full-height run at the 427-clock line (``make full-height``),
       which fails on lane underflow while the engine line is too long,
       and the engine bench's 512-pixel ``long40`` case at 2.000 cycles a
       pixel.
   * - R14
     - At freeze a cell takes about 22.5 um2 of the 2.0 mm2 left beside the
       SRAMs at 52%, so a size ceiling of twice 90,000 cells with sign-off's
       factor of 1.5 allows 270,000 cells, 123% of the frozen core.
     - serious
     - The size limit is the corrected planned size of 90,000 cells, and
       sign-off's factor of 1.5 (135,000, about 70% of the core) covers
       synthesis settings.
     - Sign-off's size check.
   * - R15
     - In test mode the panel tree carries the 40 ns ``clk_scan``, one flop
       of each DDR bit launches at its falling edge at 20 ns, and the 20 ns
       output budget less 1.2 ns of uncertainty leaves -1.2 ns before the
       flop, mux and 30 mA pad (-12.11 ns measured in ``shift``).
     - serious
     - While ``test_mode`` is high the DDR select holds the rising-edge
       flop, so case analysis removes the falling-edge path. The forwarded
       clocks stay generated clocks in the test modes with no output delay.
     - Sign-off's output budgets in ``shift`` and ``capture``.
   * - R16
     - SRAM pins lie on the bottom edge in R0 and on the top edge in MX. A
       quarter turn would lay the macros' vertical Metal4 supply pins along
       the Metal5 stripes that must cross them, so ``spr_mem`` 2 in the
       south-east cannot face lane 2 on the east edge.
     - minor
     - No macro is rotated, pin edges face north or south, the
       *Specification* gives every SRAM's position and orientation, and
       lane 2's wires run along ``spr_mem`` 2's pin edge to the east band.
     - The floorplan check (orientation and pin sides).
   * - R17
     - ``scan_en`` is a case value in every mode, so no mode times its paths
       from the pad into every scan enable and clock-gate test enable. At a
       change from shift to capture it has 40 - 20 - 1.2 = 18.8 ns, less
       setup, to reach every sink across a 2,390 um core.
     - minor
     - ``scan_en`` is left free in ``capture``, so that its paths are timed
       against ``clk_scan`` with the 20 ns budget, and its net is built as
       a buffered tree.
     - Sign-off in ``capture``.
   * - F9
     - In the redrawn floorplan the east region of the panel formatter holds
       655 cells at 63.4 um2 each, the size of a scan flop, so it holds lane
       2's 544 FIFO storage flops and almost none of their read logic, whose
       synthesized names do not carry the lane. At least 544 nets then cross
       from the east band into the north band through the 140 um corner,
       about 580 tracks on Metal2 and Metal4, with lane 1's pad wiring.
     - serious
     - Cells join a lane's region by connectivity, so each lane's read
       side and output stage stand beside its pads (second drawing).
     - Global route of the redrawn floorplan without overflow in the
       north-east corner.
   * - F10
     - Engines 0 and 1 are fenced at 68.6% (432,134 um2 in 630,010), and
       the placer's padding of two sites a cell makes that 81% against a
       target density of 0.82, while 1.06 mm2 of the core lies in no region.
       Placement of the trial read -4.14 ns between registers against -0.77
       ns on the earlier floorplan.
     - serious
     - The spine moves to 175 um below the midline, which brings engines 0
       and 1 to 64.6% (second drawing).
     - Placement of the redrawn floorplan, worst slack through each engine.
   * - F11
     - The host receiver's region ends at x 490, but five host pads stand
       on the south side, so the credit flop lies at least 361 um from its
       pad and the clock forward 464 um from its own.
     - minor
     - Open. The host tail needs a region of its own in the south band.
     - Port budgets of ``host_data``, ``host_credit`` and
       ``host_credit_clk``.
   * - F12
     - Halos and register strips are drawn from the requested macro
       positions, but placement moves macros by up to 3.36 um, so one pin
       halo is 26.64 um instead of 30.
     - minor
     - Open. The halos must be drawn from each macro's placed box.
     - The floorplan check's keep-out measure.
   * - F13
     - Timing-driven placement at a target density of 0.82 left 349 tiles
       of 50 um over 75% cell area, and the scan, tree and hold stages add
       about 9,000 cells beside the flops. Legalizing 2,367 hold buffers
       then moved engine 0's logic by up to 287 um, and the worst register
       path went from -1.26 to -5.35 ns at the clock-tree stage.
     - serious
     - Timing-driven placement runs at 0.70, which ended the clock-tree
       stage at -0.47 ns with moves of 2.6 um on average.
     - The clock-tree stage of ``full-7bb1df1`` against ``floorplan-3a``.
   * - F14
     - The spine of macros (``rb_mem`` 0, ``rb_mem`` 1 and ``lb_mem`` 1)
       spans the core from the west band to the east band with one gap of
       84 um between halos, and nets from the south-west quadrant reach
       ``rb_mem`` 0 and 1 only through it or round the ends. With the
       scan chains, trees and hold buffers, global route left 43 tracks of
       overflow after 50 rounds there, and 438 with the gap's adjustment
       lowered.
     - serious
     - Fixed at global route by three changes. Counted by unit, the
       crossing nets were mostly those of units that the free
       timing-driven placement moved across the spine: 2,278 cells of
       engine 0 and 526 of rate buffer 0's 544 behind rb_mem 0. Trials
       floorplan-4 to floorplan-6 lowered the spine, kept the rate
       buffers' strips, cleared the bands beside the spine's ends and kept
       every region; each moved the overflow or the loss elsewhere, and
       none is adopted. In ``full-e07484a`` the overflow reached 4,193
       tracks. Now the rate buffers and the SRAM interface strips are held
       where their regions put them through the timing-driven rounds, two
       unowned spaces of the south-west quadrant are blocked while the
       rounds run, and global route gives Metal4 (the one layer that
       crosses an SRAM, between its straps) and Metal5 all their tracks.
       On ``full-e07484a``'s floorplan the nets crossing away from the gap
       and bands went from 584 to 345, the overflow to none and clk_core
       at global route to -1.25 ns (-5.60 ns with the layer values alone).
     - Global route and detailed routing of ``full-7bb1df1``; trials
       ``floorplan-4`` to ``floorplan-6``; record ``grt-e07484a``.
   * - F15
     - The scan stage named each reset and scan enable tree net after its
       buffer, and the clock-tree stage each split net after its buffer.
       A net and an instance of one name stop sign-off's netlist reader
       ("Cannot add cell ... a signal with the same name"), so the
       structure, crossings, equivalence, gate simulation and power
       checks of ``full-7bb1df1`` could not run: 5,603 such names in its
       final netlist.
     - serious
     - Tree and split nets carry ``_net`` after their buffer's name.
     - Sign-off of ``full-7bb1df1``, and of a copy of its final database
       with the 5,603 nets renamed.
   * - F16
     - R17's budget of 40 - 20 - 1.2 = 18.8 ns holds for rising-edge sinks
       only. The 690 falling-edge SRAM input registers sample ``scan_en``
       at 20 ns, where its pin budget ends, so the pad, the seven delay
       cells and the tree had 20 - 20 - 1.2 ns plus the clock's insertion
       delay of about 6 ns: setup -6.89 ns at the slow corner in
       ``full-7bb1df1``. The rising-edge sinks needed the same tree longer
       than that insertion delay for hold, and every scan flop was a port
       register of ``scan_en``, with clock arrivals spread 4.37 ns around
       their mean (1.2 ns allowed).
     - serious
     - ``clk_rst`` registers ``scan_en`` on the rising core clock and
       gates it with ``test_mode``, and every scan enable and clock-gate
       test enable hangs on that register's tree. Falling-edge sinks get
       20 ns less the tree and rising-edge sinks 40 ns, and hold rests on
       the register's clock-to-output. Only the pin's path into the
       register keeps the pin budget, behind fourteen delay cells for hold
       at the fast corner. ``scan_en`` now leads the edge that it governs
       by one ``clk_scan`` period.
     - Sign-off in ``capture`` (setup, hold, port-register skew); the
       floorplan check (``scan_share``, ``scan_enable``); the scan shift
       simulation, which fails with the register's period left out; the
       ``host_rx`` unit bench.
   * - F17
     - In ``capture`` the link's capture flops take ``clk_scan`` from a
       core tree leaf, 5.83 ns after the ``clk_core`` pin at the slow
       corner in ``full-7bb1df1``, while ``host_clk`` reached them 1.6 ns
       after its own pin in ``func``. The host inputs may change at the
       clock edge in both modes, so their path had to outlast 5.83 ns for
       capture hold (-3.65 ns at sign-off) and stay under the func latency
       plus 3.2 ns for func setup (0.93 ns to spare). No path fits both.
     - serious
     - Seven delay cells on the functional input of the host clock mux
       (about 4.2 ns slow, 2 ns fast) move the func window over the capture
       need, and capture hold is repaired from the input pins. The credit
       clock and data leave from the same tree and keep their relation.
       On the clock-tree stage of ``full-d546697`` (trial ``cts-host-delay``)
       capture hold on the host inputs went from -0.51 to +2.66 ns (slow)
       and -0.32 to +1.06 ns (fast), one corner at a time on placement
       estimates. In ``full-c47c7b5`` capture hold on the host inputs is
       met at every corner, while func hold on 6 to 10 host capture flops
       misses by 0.17 to 0.20 ns. F24 then moved the test clock's source
       to the pad buffer and cut the line to two cells.
     - Sign-off in ``capture`` and ``func`` at every corner.
   * - F18
     - Each DDR data bit changes with the edge that ``panel_clk`` leaves
       on, and the data pad's falling edge into 10 pF is about 0.7 ns
       faster than the clock pad's rising edge. ``full-7bb1df1`` missed
       output hold on all 30 data bits by 0.33 to 0.93 ns (slow) and 0.43
       to 0.68 ns (fast), with 1.85 to 2.66 ns of setup left, and
       ``host_credit`` by 0.18 ns (fast). The flow's repairs read these
       outputs 3 to 5 ns wrong, since with both corners loaded a forwarded
       clock takes one corner's latency at the other.
     - serious
     - The ECO puts two to four delay cells between each data mux and its
       pad, chosen by the slow corner's hold, which the flow reads as
       sign-off does, and one on ``host_credit``. On ``full-7bb1df1``'s
       final database, one corner at a time, the chains predict fast hold
       of +0.11 ns or more and slow setup of +0.24 ns or more (trial
       ``eco-output-delay``). The ECO of ``full-c47c7b5`` put in no chain
       (F21). In ``full-8742eb2`` the chains went in on 31 outputs and
       output hold is met at every corner, but 16 outputs miss setup at
       the slow corner (F26).
     - Sign-off's output budgets in ``func`` at every corner.
   * - F19
     - Clock nets that cross the spine are routed round it like the data
       nets of F14. In ``full-7bb1df1`` the core tree's trunk nets and the
       gated clocks of engine 1's demultiplexer and rate buffer 1 were
       routed 3 to 6 times their pins' half-perimeter (2,812 um for 516 um
       on ``clknet_1_0_0_clk_core_in_regs``). A prefetch clock gate drove
       335 fF at a slew of 2.1 ns, and the flops behind it were clocked
       2 ns after those that feed them, which is the func hold miss of
       -0.26 ns and the clock slew of 1,076 ps at the typical corner. The
       pad's input cell itself drove 700 fF of wire to the tree's roots,
       1.36 to 1.5 ns of delay.
     - serious
     - A large buffer at the core edge beside the ``clk_core`` pad now
       drives the wire to the roots, and one beside each clock gate whose
       output spans over 150 um drives its tree (8 of 408 gates). In
       ``full-d546697`` such a gate drove 543 fF with 3.06 ns of delay, and
       removal into the flops behind it missed by 3.17 ns. The crossings
       themselves follow F14 and stay open with it.
     - Sign-off's clock checks; the routed clock-net lengths of
       ``full-7bb1df1`` (record ``ports-decap``).
   * - F20
     - The ECO repairs slew, capacitance, setup and hold on the extracted
       routes of the route stage, then drops every signal wire and routes
       the design again, since a partial reroute had stopped on the SRAMs'
       and pads' off-grid pins. The new routes take other detours round the
       spine. In ``full-d546697`` the ECO's own report after the new routes
       read func hold -0.30 ns where it had repaired hold, sign-off read
       -0.74 ns (slow), and an SRAM input register's net that the ECO had
       seen within its limit came out at 860 fF (600 allowed), the worst
       setup path at -4.73 ns.
     - serious
     - In ``full-c47c7b5`` the ECO took clk_core from -1.56 ns on the
       routed database to -2.28 ns after its routes. The ECO now runs a
       second round on its own routes: a session of its own extracts them
       (extraction in the ECO's session drops the router's patches), and
       slew, capacitance, hold and setup sizing are repaired again, with
       only the changed nets routed again and antenna rounds after. On
       ``full-c47c7b5``'s ECO database the first round read -2.276 ns, as
       sign-off did, and the second -1.351 ns, TNS -70 ns against -264 ns,
       with 133 nets routed again and no antenna net (record
       ``full-8742eb2``). In ``full-8742eb2`` itself the full re-route cost
       0.17 ns (-1.162 to -1.327 ns), and the second round fixed 49 slew,
       fanout and capacitance misses but no setup (-1.330 ns), since its
       worst paths need more than sizing.
     - The ECO's report after each round against sign-off of
       ``full-d546697``, ``full-c47c7b5`` and ``full-8742eb2``.
   * - F21
     - The ECO's output delay chains (F18) read each output's hold at the
       slow corner, but the repairs before them leave the outputs out of
       hold with a false path, so no output had a hold path and no chain
       went in: the ECO of ``full-c47c7b5`` printed an empty list, and
       skipped each port without a word. On the same routed database the
       30 data bits of the three lanes read -0.27 to -0.80 ns and
       ``host_credit`` -0.59 ns at the slow corner once the false path is
       lifted.
     - serious
     - The ECO lifts the false path before the choice, and stops on an
       output without a hold path unless its data mux has both inputs tied
       off (the ten bits of the lane that three slices leave unused). Shown
       on ``full-c47c7b5``'s routed database: 31 ports read, and with the
       tie test made to fail, the stage stops at ``panel_data[39]``.
       Built in ``full-8742eb2``: 31 chains.
     - Sign-off's output hold in ``func``; the ECO's list of chains.
   * - F22
     - The scan stage orders each chain's run by place and only keeps a
       synchronizer's first stage off a run's end, so a chain can pass
       from a first stage to any flop. In shift, the one mode that leaves
       ``bist_start`` free, the BIST request synchronizer's first stage
       then drives the scan input of an engine 2 register besides its
       second stage, and sign-off's crossing check fails (in
       ``full-c47c7b5`` first as an unlisted crossing, then, with the
       synchronizer entry in ``signoff/hydrangea.toml``, as a first stage
       with a second load).
     - minor
     - The scan stage puts each second stage right behind its first stage.
       Where the second stage stood in another strip, that strip takes the
       first stage's strip's free flop nearest to the place it left, so
       chain lengths stay 2,231 and 2,230 (73 pairs). The floorplan check
       fails a chain on which a first stage feeds any other flop, shown on
       ``full-c47c7b5``'s database.
     - Sign-off's crossing check in ``shift``; the floorplan check
       (``scan_chains``).
   * - F23
     - The core grid joins every Metal1 rail to each TopMetal1 strap with a
       via stack through Metal2 to Metal5, also on the rails of the rows in
       an SRAM's 30 um pin halo, where no cell stands. In ``full-c47c7b5``
       a strap at x 1,382.5 to 1,387.5 um crosses the rail 1.1 um below
       ``spr_mem`` 0's pin edge, under its ``addr_n[0]``, ``addr_n[1]`` and
       ``wen_n`` pins, and the router left VDD shorted to ``addr_n[0]`` on
       Metal3 there (four short markers after the route stage, three after
       the ECO, one at sign-off).
     - serious
     - The grid stage removes every supply via, and the Metal2 to Metal5
       shapes of the stacks, whose centre lies in an SRAM's halo beside the
       macro (6,294 shapes). The rails there keep their stacks outside the
       halo, and both supplies stay connected. The floorplan check fails a
       supply via in a halo, shown on ``full-c47c7b5``'s database (5,268).
     - Sign-off's routing and LVS checks; the floorplan check
       (``halo_vias``).
   * - F24
     - In ``capture`` and ``shift`` the host and panel trees took
       ``clk_scan`` from a core tree leaf through their test clock muxes,
       so their flops were clocked a whole core tree later than the core
       flops. In ``full-c47c7b5`` the panel flops were 1.2 ns late at the
       fast corner, and capture hold repair put up to 4.4 ns (slow) of
       delay cells into the core-to-panel crossings, which then broke the
       lane FIFO's 8.333 ns bound in ``func`` by 1.59 ns at sign-off. The
       host side needed seven delay cells on its functional clock (F17),
       and the long clock and data paths of the host inputs lost about
       0.6 ns to the 5% derates: setup -0.25 ns (slow) and hold -0.20 ns
       (fast) at sign-off.
     - serious
     - Both muxes take the test clock from the core clock's pad buffer,
       where the core tree starts: the panel mux stands beside it, held
       while the trees are built, since the tree builder moved it 1,800 um
       to the middle of its sinks, and the host mux gets a line of its own
       with a buffer every 300 um. The host functional delay line drops
       to two cells. At the clock-tree stage of ``full-8742eb2`` the
       capture hold repair started from -0.94 ns instead of -3.86 ns and
       ended met, the lane FIFO's bound read +9.51 ns, and the host inputs
       +0.07 ns setup and +0.06 ns hold.
     - Sign-off in ``capture`` and ``func`` (hold, the crossing bounds, the
       host inputs); port-register skew in ``shift`` and ``capture``.
   * - F25
     - Each SRAM's BIST data register drives all 32 or 64 ``A_BIST_DIN``
       pins along its 784 um pin edge. The timing-driven rounds and design
       repair made that net a chain of eight buffers, 4.4 ns from the
       falling-edge register to ``spr_mem`` 1's far pins, the worst setup
       path of ``full-c47c7b5`` at sign-off (-2.28 ns slow, half a cycle).
     - serious
     - Placement gives each such net a tree before the timing-driven
       rounds: a buffer at the middle of each group of at most eight pins
       within 150 um, and one large buffer at the middle of the groups,
       held through placement's rounds and repairs. They are freed after
       it, since the scan stage connects chains to the registers' nets and
       a held root made repair_design stop (RSZ-3006). clk_core at
       placement read +0.107 ns against -0.078 ns on the same floorplan.
     - Sign-off's setup in ``bist`` and ``func``.
   * - F26
     - The ECO's output delay chains end in a small delay cell, which
       drives the 30 mA pad's input (255 fF) with a slew of 1.6 ns and
       adds about 1.6 ns to the pad at the slow corner. The chain's length
       is chosen by slow hold alone, where the window of the beats launched
       on ``clk_panel``'s falling edge is narrow: that edge leaves the
       input pad 1.2 ns later than the rising one at the slow corner. In
       ``full-8742eb2`` output hold is met at every corner (fast +0.10 ns
       at worst), but 16 of 36 outputs miss setup at the slow corner, by
       up to 1.17 ns (``panel_data[0]``, whose slow hold reads +1.79 ns).
       Its clock paths are those of ``full-c47c7b5`` to within 0.02 ns,
       where it had +1.86 ns of setup and -0.24 ns of slow hold: the three
       cells that the rule gives for that miss add 2.55 ns, and the pad
       0.84 ns more.
     - serious
     - The ECO's second round chooses the chains on the first round's own
       extraction, from each output's slow setup and fast hold read in a
       process of its own for each corner, where the forwarded clocks take
       that corner's latency. It measures the ports without chains, after
       a first choice from the Liberty's delays and after one correction,
       and every chain ends in a ``sg13g2_buf_4`` at its pad. In a trial on
       ``full-8742eb2``'s route database, routed and extracted again, slow
       setup read +0.34 ns or better on all 31 timed outputs, and fast hold
       +0.10 ns or better on 29 and +0.082 and +0.086 ns on
       ``panel_data[16]`` and ``[22]``.
     - Sign-off's output budgets in ``func`` at every corner.
   * - F27
     - ``host_data[7:0]`` drive the chains' first scan inputs, at
       falling-edge SRAM input registers up to 2,000 um from their pads.
       In ``func`` the clk_host to clk_core crossing bound of 8.333 ns,
       which counts the pins' 6.5 ns input delay, took those paths in, and
       sign-off of ``full-8742eb2`` read them at -0.43 ns (``full-c47c7b5``
       -0.48 ns), although ``test_mode`` holds every scan enable low in
       ``func`` and ``bist``.
     - minor
     - In ``func`` and ``bist`` the paths from ``host_data`` to the scan
       inputs take the 20 ns bound of a scan input in ``shift``, with its
       reason in the constraints. A false path was tried first, and early
       sign-off's ``constrained`` check failed it in CI, since a crossing
       needs a bound. On the clock-tree database of ``full-8742eb2`` the
       eight paths read +11 ns against the new bound. ``full-74014a3``
       built it, and its crossing check then took all 20 ``host_data``
       pins as asynchronous, since a maximum delay names them, and failed
       their capture flops on ``clk_host`` as unlisted crossings. They are
       now listed for ``func`` and ``bist`` with scheme ``other`` and that
       reason, and the check passes 13 of 13 on that build.
     - Sign-off's setup in ``func`` and ``bist``; early sign-off's
       exception checks in CI.
   * - F28
     - The falling-edge SRAM input registers at the chains' heads see
       ``clk_core``'s falling edge, which leaves the pad's input cell about
       1.1 ns after the rising one at the slow corner. In ``shift`` and
       ``capture`` of ``full-8742eb2`` they stood 1.47 ns from the mean
       of the port registers at the slow corner (1.2 ns allowed), and a
       head took ``host_data[3]`` half a scan period after it left the
       pin, -0.27 ns of setup at the fast corner.
     - serious
     - Each chain starts at the ungated rising-edge core flop nearest its
       ``host_data`` pad, with fourteen delay cells on its scan input for
       hold (the same line as the ``scan_en`` register's) and a lockup
       latch ahead of the falling-edge flops. Synchronizer stages are
       never taken as heads, so that each second stage still follows its
       first (F22). In ``func`` and ``bist`` the heads' scan inputs stay
       under F27's 20 ns bound. The floorplan check's chain rule is now
       that a falling-edge flop follows a rising-edge one only behind a
       lockup latch, and it fails on a copy with chain 0's latch
       bypassed. The scan shift simulation passes on the stage's netlist
       of ``full-8742eb2``'s placement (53,928 bits).
     - Port-register skew and setup in ``shift`` and ``capture`` at
       sign-off; the floorplan check in CI; the scan shift simulation on
       the final netlist.
   * - F29
     - Both rounds of the ECO's design repair left 36 capacitance and 4
       slew misses in ``full-8742eb2``. ``pkt_demux``'s write data
       registers (``sg13g2_sdfrbpq_1``, 300 fF allowed) drove up to
       394.5 fF across the spine to the rate buffers, and the buffer at
       the far end of one such net took a 2.5 ns slew.
     - minor
     - The ECO's second round sizes up the driver of every slew or
       capacitance miss that is left on its own extraction to the next
       drive strength of the same cell. On ``full-8742eb2``'s ECO database
       35 of the 37 drivers had one, and two ``sg13g2_nor2_2`` gates of
       the panel formatter, the largest of their kind, kept misses of 10
       and 40 fF.
     - Sign-off's electrical checks.
   * - F30
     - Rate buffer 0's ``prefetch_head`` register hung on a level-8 trunk
       net of the core tree beside five leaf buffers, 490 um from the
       net's driver, and took a clock slew of 246 ps at the typical corner
       in ``full-8742eb2`` (150 ps allowed). The clock net split of the
       clock-tree stage had left that net alone, since its loads formed
       one group within 150 um.
     - minor
     - Where a net's loads form one group and include both tree buffers
       and registers, the registers take a buffer of their own and the
       tree buffers stay on the net (12 nets on ``full-8742eb2``'s scan
       database).
     - Sign-off's clock slew check.
   * - F31
     - The output chains of F26 stand at their pads, and a data mux that
       placement left far from its pad drives the whole route to the
       chain's first delay cell. In ``full-74014a3`` ``panel_data[19]``'s
       mux stood about 640 um from its pad, and that net ended at 368.8
       against 200 on Metal2 at the delay cell's input after three rounds
       of diodes beside it, the one antenna net of the run.
     - minor
     - Every chain now starts with a ``sg13g2_buf_4``, whose input has
       0.315 um2 of gate area in the LEF against the delay cell's 0.109,
       which takes that route to about 128. The diodes could not help,
       since the router joined them to the route on Metal3 only. On
       ``full-74014a3``'s routed database (trial ``eco-rounds``) the ECO
       then chose chains that meet both targets on all 31 ports, and
       ``full-e485833`` has no antenna net.
     - Sign-off's antenna check, ``full-e485833``.
   * - F32
     - The colour history's loop missed setup in ``full-74014a3`` (-1.08 ns
       in slice 2, -0.55 ns in slice 0): about twenty single-drive gates
       from ``history_pixel`` through the compare, the first-match search
       and the shift enables to the entry clock gates, 7.6 ns of the
       period. ABC sizes each module against that module's own slowest
       path, and inside the engine the history was held only to the
       engine's.
     - serious
     - The colour history is kept as a synthesis unit of its own. In
       ``trial-unit`` its gate enables read +2.45 to +2.60 ns at
       placement with ideal clocks, against +0.95 to +1.02 ns, with 581
       fewer instances at the floorplan.
     - ``trial-unit``, ``trial-gates``; sign-off's setup check, in which
       the loop meets in ``full-e485833``.
   * - F33
     - Clocks are ideal until the tree stage, but each clock gate stands a
       tree branch above its registers. On ``full-74014a3``'s tree
       database the worst path into each of the 408 gate enables was
       launched 0.88 to 1.32 ns after the gate's clock (10th to 90th
       percentile, median 1.11 ns), so placement saw the colour history's
       gate enables with 1.0 ns to spare and the tree stage found them at
       -0.38 ns.
     - serious
     - Placement gives every clock gate's clock pin an ideal latency of
       -1.1 ns. With F32 and F34, ``trial-gates`` read -0.22 ns after the
       trees (-0.38 ns in ``full-74014a3``), and the colour history +0.79
       to +1.25 ns in the three slices.
     - ``trial-gates``, ``full-e485833``; sign-off's setup check.
   * - F34
     - The tree builder left 36 leaf buffers of ``full-74014a3`` 100 to
       320 um from the box of their loads, most in ``spr_render`` 0, whose
       pixel registers then took 210 ps of clock slew at the typical
       corner (150 ps allowed) on routes of 3.5 times their half-perimeter.
     - minor
     - A leaf buffer over 100 um from its loads' box moves to their middle
       after the tree is built (24 and 27 leaves in the trials).
     - Sign-off's clock slew check, in which those registers pass in
       ``full-e485833``.
   * - F35
     - Global routes of long nets between units come out longer than the
       tree stage's placement estimate. In ``trial-gates`` the lane FIFOs'
       write data, driven by single-drive cells across the core, read
       -0.88 ns at global route against -0.22 ns after the trees, and 334
       lane FIFO endpoints missed.
     - serious
     - Cells are sized and their pins swapped on the global-route
       parasitics before detailed routing: -0.88 to -0.57 ns and total
       negative slack from -188.5 to -53.7 ns on that database, 88 cells
       resized.
     - ``trial-gates``, ``full-e485833`` (-0.879 to -0.561 ns); the flow's
       global-route timing.
   * - F36
     - The ECO's second round sizes up the drivers of slew and capacitance
       misses before its hold and setup repairs and its new routes, which
       left 8 slew and 4 capacitance pins at sign-off in
       ``full-74014a3`` (two ``sg13g2_buf_1``, an ``sg13g2_o21ai_1`` and an
       ``sg13g2_sdfrbpq_1`` among their drivers).
     - minor
     - A third ECO round reads the second round's own extraction, sizes up
       each driver still over a limit and routes its nets again.
     - ``eco-rounds``, ``full-e485833``; sign-off's electrical checks,
       which still fail on five enables driven by ``sg13g2_o21ai_1``, a
       cell with no stronger size.
   * - F37
     - The clock net split of the tree stage puts each group's buffer at
       the group's middle, so the wire from the net's driver to it can be
       long and unbuffered. In ``trial-unit`` such a wire (to
       ``clksplit_54``) took 1.01 ns at the slow corner and 0.78 ns at the
       fast one, so slice 2's colour history gates were clocked 0.15 ns
       before their enables' launch registers at slow and 0.48 ns after
       them at fast. Hold repair then put delay cells of 0.67 to 0.91 ns
       into the loop, which read -0.38 ns after the trees. In
       ``full-e485833`` the worst setup path (-1.07 ns, slice 1's pixel
       predictor) has its launch register clocked 0.87 ns after its
       capture register, through a long trunk wire and ``clksplit_238``
       (0.44 ns); 55 split buffers stand over 500 um from their driver.
     - serious
     - The split buffers stay, and F38 takes up the skew that they leave:
       setup is met in ``full-6e48aad``. Holding the tree stage's hold
       repair 0.5 ns above setup
       (``trial-hold-margin``) took the loop only to -0.18 ns and left
       -0.09 ns of hold on the host inputs. Repeaters every 300 um on
       the split buffers' input wires (``trial-split-feed``) read slightly
       worse setup and no fewer hold buffers, and were not kept. Copies
       of the net's driver in place of the split buffers
       (``trial-split-copy``) lost 0.12 ns after the trees and left the
       worst path as it was. The skew that such branches leave is taken up
       by F38 instead.
     - ``trial-unit``, ``trial-hold-margin``, ``trial-split-feed``,
       ``trial-split-copy``, ``full-e485833``, ``full-6e48aad``; sign-off's
       setup check.
   * - F38
     - A register on an early branch of the tree captures from one on a
       late branch. In ``full-e485833`` slice 1's blend registers took
       their clock 0.87 ns before ``vld_line_end``, which also drove two
       of its four loads 500 um away itself (0.21 pF, 0.77 ns from clock
       to output), and missed setup by 1.07 ns, while every path out of
       them kept 2.0 ns. The same paths met in slices 0 and 2.
     - serious
     - Registers whose input misses setup with the launch clock over
       0.3 ns later than their own, and whose outputs keep more than 1 ns,
       are hung behind two buffers on their clock net, up to three rounds,
       in the tree stage and again in the ECO's first round; hold repair
       follows. Rebuffering joins the resizing on the global routes.
       Together: -0.047 ns at global route against -0.561 ns.
     - ``trial-grt-buffer``, ``trial-late-registers``, ``trial-late-3``,
       ``full-6e48aad`` (setup met in every mode and corner, hold at least
       +0.063 ns); sign-off's setup and hold checks.
   * - F39
     - The ECO sizes up the drivers of slew misses, but five
       ``sg13g2_o21ai_1`` in ``full-e485833`` have no stronger size and
       drove clock-gate enables 300 um away, 4.39 ns of slew against
       2.507 ns at sign-off.
     - minor
     - Each driver of a miss that has no stronger size keeps a short net
       to an ``sg13g2_buf_4`` beside it, which drives its old loads.
     - ``eco-buffer``, ``full-6e48aad`` (eight drivers buffered, no pin
       over a limit); sign-off's electrical checks.
   * - F40
     - ``repair_clock_inverters`` copies each falling-edge clock inverter
       once for each register at the first inverter's place, and 212 of
       the 690 copies stood over 50 um from their registers in
       ``full-e485833``. Five SRAM input registers took 162 ps of clock
       slew at the typical corner against 150 ps.
     - minor
     - The copies move to their registers after the tree builder and take
       ``sg13g2_inv_4``: 48 ps worst on the placement estimate at the slow
       corner, against 173 ps.
     - ``trial-inverters``, ``full-6e48aad`` (54.8 ps worst, no pin
       over); sign-off's clock slew check.
   * - F41
     - The SRAM interface strips run the whole pin edge, and placement in
       the regions put each input register where its logic pulled it along
       the strip: spr_mem 2's ``din_n[58]`` to ``din_n[61]`` stood 35 to
       50 um from the edge but up to 336 um from their pins in
       ``full-6e48aad``, and 60 input registers of six SRAMs were beyond
       150 um.
     - minor
     - Before the timing-driven rounds each input register over 100 um from
       its nearest pin moves to that pin's column with the buffers between
       them, and each load of a data output to its pin's column, held
       through the rounds. No input register beyond 150 um, worst 115 um.
     - ``trial-snap``, ``trial-buffers``; the floorplan check's
       ``registers`` rule.
   * - F42
     - An SRAM data output buffer inserted at its pin stands on the halo's
       inner edge, and legalization put it wherever the strip left room,
       up to 100 um from its pin at rb_mem 0; later legalizations round
       the tree and hold cells stretched the nets to 216 um by the route
       preparation.
     - minor
     - Each output buffer stands fixed in the first row beyond the 30 um
       halo on its pin's column, and legalization places the rest round
       it. Widest A_DOUT net 41 um.
     - ``trial-buffers``; the floorplan check's ``registers`` rule.
   * - F43
     - The timing-driven rounds spread a slice behind its own SRAM: engine 0
       behind rb_mem 0 (1,060 cells within 200 um) and lb_mem 0 (327),
       engine 0 and renderer 0 behind spr_mem 0 (358), engine 2 behind
       spr_mem 2 (938).
     - minor
     - The backs of lb_mem 0 and spr_mem 2, where only engine cells stood,
       are blocked to the core edge while the rounds run, and no slice
       stands behind them. The backs of rb_mem 0 and spr_mem 0 also hold
       the demultiplexer, the host receiver and lane 0. Blocked with those
       cells held, all nine backs stopped the tree stage's legalization in
       lane 1 (``trial-backs``) and the four that missed stopped the
       timing-driven rounds at an overflow of 0.103 (``trial-four``), so
       those two stay open.
     - ``trial-snap``, ``trial-backs``, ``trial-four``, ``trial-buffers``;
       the floorplan check's ``pin_side`` rule.
   * - F44
     - Capture hold repair ran at the 40 ns scan period, where every path
       has tens of nanoseconds of setup slack, so its delay cells went onto
       nets that func shares. In ``full-b54fa7d`` two of them sat on the
       host receiver's FIFO read multiplexer outputs, and the read
       pointer's paths into ``pkt_demux`` missed setup by 0.113 ns (slow).
       The ECO's resizing turned a third into a buffer, and the FIFO's
       storage missed capture hold into ``pkt_demux`` by 0.045 ns (fast).
     - major
     - Capture hold is repaired in two passes, in the tree stage and in the
       ECO. The first reads the capture constraints at the 8.333 ns func
       period with the stage's setup margin, so that a delay cell goes only
       where func leaves room, and the second, at 40 ns, repairs the rest.
       Holding every net within 0.7 ns of the margin as well doubled the
       delay cells and cost 0.7 ns after the tree stage, so it was not
       kept.
     - ``trial-capture-func``, ``trial-capture-held``
       (``capture-hold.rst``); sign-off's slack check on ``full-3bb26c9``.
   * - F45
     - With a short panel line (``H_ACTIVE`` 412) a host pause of 0.5 ms
       empties the rate buffers, a lane runs dry at clock 400 of 412, and
       ``panel_de`` falls in that clock. A core restart during an active
       line cut it the same way, because it reset the panel side of the
       lanes, with the flag that held ``panel_de``, at once.
     - serious
     - ``panel_de`` is held by a flag of its own on the panel reset, from
       the window's start to its end, apart from the flag that feeds the
       lanes. A dry lane or a lane reset stops the feed, and the line's
       remaining beats are zero. The rest of the frame blanks as before.
     - ``underflow`` and ``restarts`` (every run checks that a line that
       has started keeps ``panel_de`` for ``H_ACTIVE`` clocks);
       ``panel_fmt_tb``.
   * - F46
     - ``status`` was loaded in every cycle, so it could change again within
       4 ``clk_core`` cycles, against the reason for its multicycle path:
       BIST done followed by a falling ``bist_start`` (01 to 00 three
       cycles later), and a core restart or a link error just after a
       configuration copy (one cycle later).
     - serious
     - The status register holds each new value for 4 ``clk_core`` cycles
       and then takes the current one.
     - ``bist`` and ``copy``.
   * - F47
     - A commit that changed ``PIC_HEIGHT`` and ``V_ACTIVE`` (3 to 8 rows)
       was decoded from the frame start after its copy, while the panel ran
       the old ``V_ACTIVE`` until its next frame, so rows 3 to 7 of that
       frame were dropped (or, for a falling height, followed by blank
       active lines).
     - serious
     - A set that changes a panel timing value (bits 10:0 of a write to
       0x68 to 0x6F against the register's value), and the first set
       after a reset, is copied at the vsync as before but decoded from
       a later vsync, when the panel runs its timing and a chunk is
       held. A ``COMMIT`` sent after code 4 waits behind that frame when
       a chunk of any frame came between the two ``COMMIT`` packets,
       however late the put-off frame's chunks come, and otherwise
       replaces the set that had no data (F48).
     - ``heights`` (with its commit and timing chains), ``commit`` (its
       put-off chain), ``workload`` (a whole set rewritten every frame);
       ``demux_tb``.
   * - F48
     - After a pause the core started a frame with the old set at an idle
       vsync with no chunk held. A later ``COMMIT`` then waited for that
       frame: with the host waiting for code 4 the link stalled, and with
       chunks behind the ``COMMIT`` the frame used the old weights.
     - serious
     - Without a waiting commit an idle vsync starts a frame only when a
       rate buffer holds a chunk.
     - ``heights``; ``demux_tb``.
   * - F49
     - A core restart during the copy of 0x68 to 0x6F stopped the copy
       with the core's copy of the panel timing half written, and the next
       handshake staged the mix (``H_SYNC`` of the new set with
       ``V_TOTAL`` of the old).
     - serious
     - The core's copy is written from holding registers in the cycle that
       writes its last register, so a cut copy leaves the old set whole.
     - ``copy``.
   * - F50
     - The link reset took the core reset as its asynchronous input, so
       the credit FIFO's read side cleared at a moment unrelated to
       ``host_clk`` under a credit serializer that kept running and could
       take a half-cleared code. The host word FIFO, the lane FIFOs and the
       panel timing handshake were reset from another domain the same way.
     - serious
     - A reset that reaches a FIFO side in another domain is sampled as
       data by that domain's reset synchronizer, so it asserts on that
       clock, the read side first and the write side after it. The
       serializer takes the link reset.
     - Sign-off's crossings check, which fails on the old reset structure
       once the core reset is no longer waived; ``host_rx_tb``.
