Specification
=============

hydrangea decodes a VESA DSC 1.2a stream for one eye of a virtual-reality
headset and drives the column drivers of a 1536x1536 OLED panel with a
diamond subpixel lattice. The host sends compressed slice chunks at 8 bits
per pixel over a 20-bit link at 100 MHz. Three slice engines decode the
picture in three vertical slices of 512 columns at 120 MHz, a subpixel
renderer per slice resamples red and blue onto the panel's lattice, and the
panel formatter sends the result over a 40-bit DDR bus at 50 MHz, one 10-bit
lane per slice, with lane 3 held low. The chip is built in IHP SG13G2 with
9 SRAMs and 100 pads. It is implemented flat as one level, with the pad ring
in the top module ``hydrangea`` and the logic in ``hydrangea_core``.
Everything seen at the pins and registers, including the packet and credit
formats, is given in the *Interface* document, and this document does not
repeat it.

The number of slices is the package parameter ``SLICES``, and every size
that scales with it (rate buffers, credits, line and renderer memories,
lanes) is generated from it. The rule was to set it after the first
synthesis to the count, 3 or 4, whose synthesized cell count lies nearest
32,000. At four slices that synthesis gave 150,960 cells (139,995 without
buffers and ties), so ``SLICES`` is 3. A slice is then 512 columns wide, the
panel runs at 67.5 Hz and the decode goal is 180 Mpixel/s. Sizes in this
document are for three slices, with the four-slice value where a comparison
helps.

Units and data flow
-------------------

The cell counts below are from the trial netlist at three slices (ORFS
synthesis, hierarchical, ABC area script, slow corner), counted without
buffers and ties. The frozen RTL's figures are under *Floorplan*.

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 10 10

   * - Unit
     - Clock
     - Function
     - Cells
     - Planned
   * - ``host_rx``
     - ``clk_host``
     - Capture of ``host_data`` and ``host_valid`` next to the pads, a
       16-word asynchronous FIFO into the core domain, the credit
       serializer on ``host_credit``
     - 1,732 (FIFO)
     - 1,500
   * - ``pkt_demux``
     - ``clk_core``
     - Packet parser, chunk demultiplexer into the rate buffers, shadow
       registers, frame start and the copy of the committed set over the
       16-bit configuration bus, restart decode
     - 3,016
     - 2,500
   * - ``rate_buffer`` (x3)
     - ``clk_core``
     - Port arbiter and word packing in front of ``rb_mem``
     - 887 each
     -
   * - ``slice_engine`` (x3)
     - ``clk_core``
     - Working copy of the picture parameters and rate-control tables,
       substream shifters and variable-length decode, rate control, MMAP
       and midpoint prediction, 32-entry indexed-color history in flops,
       reconstruction, line-buffer access
     - about 27,850 each
     - 6,500 each
   * - ``spr_render`` (x3)
     - ``clk_core``
     - Working filter weights, 3x3 filters for red and blue, green delay,
       three stored rows, four edge rows for the neighbours and the
       interlock with them
     - about 4,000 each
     - 1,500 each
   * - ``panel_fmt``
     - ``clk_core``, ``clk_panel``
     - Lane FIFOs, working copy of the panel timing, timing generator,
       lane packing, DDR output stage, forwarded ``panel_clk``
     - 10,848
     - 1,500
   * - ``mbist``
     - ``clk_core``
     - March C- controller for all 9 SRAMs, result on ``status``
     - 249
     - 1,000
   * - ``clk_rst`` and the rest
     - all
     - Test clock muxes, reset synchronizers, restart counters, the rest
       of ``host_rx``, scan tail
     - 317
     - 200

The trial netlist has 123,631 cells in all and 114,589 without buffers and
ties, against the 32,000 planned. The plan's estimates were far too low,
most of all for the engine (about 27,850 cells against 6,500), whose
history, prediction datapath, entropy decoder and rate control each came out
larger than planned. The specification's size limit is 90,000 cells, which
sign-off allows 1.5 times over (135,000 cells), and the trial netlist lies
above the limit and within that allowance. Spare cells (about 1,000), hold
buffers, clock trees and decap come after synthesis and are counted apart.

Data enters on the west pads. ``host_rx`` captures each word on ``clk_host``
next to its pad and passes it through its FIFO to ``pkt_demux``, which takes
one word per ``clk_core`` cycle. The demultiplexer packs the chunk payload
into 64-bit words and writes them into the rate buffer of the chunk's slice.
Slice k covers picture columns 512k to 512k + 511 over the whole picture
height. Its engine decodes one pixel every two cycles and keeps the previous
reconstructed line in its line buffer. The slice's renderer takes the
engine's pixels in row order and renders output row y while input row y + 2
arrives. Its pixels go to lane k of ``panel_fmt``, cross into ``clk_panel``
in the lane FIFO and leave on the north and east pads. Because lane k
carries slice k, no reordering into raster order is needed, and the renderer
memory is the only line storage after decode.

.. list-table:: Pixel pipeline of one slice
   :header-rows: 1
   :widths: 18 18 34 30

   * - Stage
     - Unit
     - Rate
     - Storage
   * - Link capture
     - ``host_rx``
     - one word per ``host_clk`` cycle, shared by all slices
     - 16-word FIFO
   * - Demultiplex
     - ``pkt_demux``
     - one word per ``clk_core`` cycle
     - ``rb_mem``, four chunks
   * - Decode
     - ``slice_engine``
     - one pixel per two ``clk_core`` cycles
     - ``lb_mem``, previous line
   * - Render
     - ``spr_render``
     - one pixel per two ``clk_core`` cycles
     - ``spr_mem``, three rows, and four edge rows
   * - Lane
     - ``panel_fmt``
     - 62.5 Mpixel/s while ``panel_de`` is high
     - lane FIFO, 16 pixel pairs

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 26 24

   * - Instance
     - Macro
     - Size (um)
     - Contents, per slice
     - Access
   * - ``rb_mem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - Rate buffer, four chunks of 4,096 bits (all 256 words)
     - Demultiplexer writes and engine reads share the port, about 13%
       busy. An engine read wins a tie and the write waits one cycle.
   * - ``lb_mem``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - Previous reconstructed line, one pixel (Y, Co, Cg) a word, all 512
       words
     - One read and one write every two cycles in fixed slots, 100% busy
   * - ``spr_mem``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - Red and blue of three rows and green of two, one column a word
       (3 x 16 + 2 x 8 = 64 bits), all 512 words
     - One read and one write per pixel in fixed slots, 100% busy

Every SRAM sits behind the ``sram_sp`` wrapper, which ties ``A_DLY`` high,
gates the macro clock with ``clk_gate`` and multiplexes the BIST port. The
registers that drive the macro pins are clocked on the falling edge of
``clk_core`` and have no logic between them and the pins. A request is taken
by these registers in the middle of the cycle in which it is presented, so
the wrapper's request inputs have half a cycle and must come straight from
registers. The macro is clocked at the next rising edge, and the read data
is registered at the rising edge after that, so ``rdata`` is valid two
cycles after the request. When the BIST select changes, the wrapper blocks
``A_MEN`` and ``A_BIST_MEN`` for one cycle before and after the
``A_BIST_EN`` edge, as the datasheet requires, and during BIST it compares
its own reads and keeps a sticky fail flag. The macros are used from the
kit's own views at the slow, typical and fast corners.

Host link and credits
---------------------

The host sends packets of 20-bit words, and the chip answers only on
``host_credit``, with credits, commit acknowledgements and link ready in
4-bit frames. The formats, the malformed-packet cases and the host's duties
are in the *Interface* document.

A slice has ``CREDITS`` = floor(16,384 / ``CHUNK_BITS``) = 4 credits (5 at
four slices). ``pkt_demux`` returns a credit when the engine has read the
whole chunk out of its slot. Codes that are due wait in ``pkt_demux`` as a
link ready flag, a commit flag and a count of credits per slice, so none is
lost when the crossing is full. Link ready goes first, then code 4, then
credits from the lowest slice up. The codes cross into ``clk_host`` through
an asynchronous FIFO of four three-bit codes. The serializer takes one code
at a time and launches its frame from a flop next to the ``host_credit``
pad, with ``host_credit_clk`` driven from the same clock leaf.

The demultiplexer never waits on a rate buffer for which the host held a
credit, so configuration packets need no credit and the link FIFO never
fills. It reads one word per ``clk_core`` cycle against at most one per
``host_clk`` cycle and loses at most one cycle on a rate-buffer tie.

Frames and configuration
------------------------

The panel owns frame timing. Its timing generator in the ``clk_panel``
domain runs freely from the working copy of the panel timing registers. Its
vsync level is synchronized into ``clk_core``, and the rising edge there is
the core's frame start if the core is idle (every engine and every renderer
has finished the previous frame), a committed set has been taken at least
once since the core left reset, and a rate buffer holds a chunk. Without
that chunk an idle vsync starts nothing, so that a ``COMMIT`` that the host
sends after a pause, with or without chunks behind it, applies to the next
frame. A vsync that comes while the core is still
decoding is ignored. This happens after a host pause, a panel underflow or a
panel restart in the middle of a frame, and the core then starts at the
first vsync after it has finished. The renderers must be part of the idle
test, because they flush their last two output rows after the engines
finish, and a frame start during that flush would cut those rows.

Configuration follows a commit rule. ``CONFIG`` packets write the shadow
registers in ``pkt_demux``. A ``COMMIT`` packet freezes the shadow set. At
the next frame start the committed set is copied over the 16-bit
configuration bus, one register per cycle, into the working copies of every
slice and of ``panel_fmt``. The copy takes 112 cycles (0.93 us), and the
engines start the frame after it, whether or not a chunk is held. When the
copy ends, the chip sends code 4 and the shadow set is open again. A frame
therefore always uses one whole committed set, and after ``rst_n`` or a core
restart no frame starts before the first commit. When the committed set
changed a panel timing value (a write to 0x68 to 0x6F whose bits 10:0
differ from the shadow register's), and for the first set after ``rst_n``,
a core restart or BIST, whose shadow holds the reset timing, the frame
is put off to a later vsync, because the panel's copy takes the new
timing only at its next frame. The first frame decoded with a set is
therefore shown in that set's panel timing. ``pkt_demux`` compares each
panel timing write with the register's value, so a host that rewrites its
whole set for every frame loses no frame. A put-off frame starts at the
first idle vsync at which a rate buffer holds a chunk. The host may send
the next set as soon as code 4 arrives. Any chunk taken between the two
``COMMIT`` packets keeps the put-off frame ahead, also one that the frame
before still takes, so ``frame_ctrl`` notes whether a chunk was taken
between two ``COMMIT`` packets. With such a chunk the put-off frame starts
at the first idle vsync at which a chunk is held, however late its chunks
come, and the newer set is copied at a later frame start. Without one the put-off set had no data,
and the newer set is copied in its place at the next idle vsync.

The panel timing has a second working copy in the ``clk_panel`` domain. It
is loaded whole from the core's copy by a four-phase request and
acknowledge that the panel side opens at each of its frame starts, and the
core keeps its copy unchanged while a request is open. A commit copy that
reaches the panel timing registers while a request is still open waits for
the acknowledge. The core's copy is written from holding registers in the
cycle that writes its last register (``V_TOTAL``), so a copy cut short by a
core restart or BIST leaves the old set whole. The panel's copy is loaded
at the frame start after the core's copy, which is the frame that the
engines start in after such a commit. The new values must apply from the
first clock of that frame. The handshake takes a few clocks, so its result may not be used
partway into line 0 (*Design review*, F1).

Each lane FIFO word carries a pixel pair with the start-of-line and
start-of-frame flags of its first pixel (34 bits). After
``rst_n``, a restart or an underflow, the panel side discards the words of
each lane until a start-of-frame word is at its head. It raises ``panel_de``
first on the first active line of its own frame at which every lane has a
start-of-frame word at its head and holds the level given in `Lane FIFO
level`_. On each later active line it raises ``panel_de`` only if every lane
holds that level, and otherwise treats the line as an underflow and blanks
to the end of the frame. ``panel_de`` is held by its own flag on the panel
reset, apart from the feed of the lanes, so a line that has started keeps
``panel_de`` high for ``H_ACTIVE`` clocks. When a lane runs dry within the
line, or the lanes are reset by a core restart or BIST, the feed stops and
the line's remaining beats are zero.

The renderers exchange edge pixels. Each renderer keeps its first and last
columns of four rows (y - 1 to y + 2) in edge registers that its neighbours
read. A renderer starts output row y only when each neighbour has finished
output row y - 1. By then the neighbour has taken input row y + 1 whole, so
its edge registers hold rows y - 1 to y + 1, and no neighbour still needs
row y - 2, which this renderer's input row y + 2 displaces. Four rows are
needed because one renderer may write row y + 3 while its neighbour still
reads rows y to y + 2. The slices therefore run within one row of each
other. Slices 0 and 2 have one neighbour each, and the picture's outer edges
use replication.

A panel-only restart leaves the link alone. No link ready is sent, the host
keeps its credits, and the core finishes its current frame while the panel
side discards it and shows the next whole one.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 12 28

   * - Clock (SDC name)
     - Source
     - Period
     - Setup uncertainty
     - Drives
   * - ``clk_core``
     - pad ``clk_core``
     - 8.333 ns
     - 0.25 ns
     - engines, renderers, demultiplexer, BIST, SRAMs, core side of every
       crossing
   * - ``clk_host``
     - pad ``host_clk``
     - 10 ns
     - 0.30 ns
     - link capture, link FIFO write side, credit serializer
   * - ``host_credit_clk``
     - generated from ``clk_host`` on port ``host_credit_clk``
     - 10 ns
     - 0.30 ns
     - reference of ``host_credit``
   * - ``clk_panel``
     - pad ``clk_panel``
     - 20 ns
     - 0.60 ns
     - timing generator, lane FIFO read sides, DDR output stage (10 ns bit
       time)
   * - ``panel_clk``
     - generated from ``clk_panel`` on port ``panel_clk``
     - 20 ns
     - 0.60 ns
     - reference of the panel outputs on both edges
   * - ``clk_scan``
     - pad ``clk_core`` in mode ``shift``
     - 40 ns
     - 1.20 ns
     - every register, through the test clock muxes

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. The
three functional clocks are asynchronous to each other. Each crossing is an
asynchronous FIFO with Gray pointers (``async_fifo``) or a two-flop
synchronizer (``sync_2ff``), and each is bounded by ``set_max_delay`` to the
faster clock's period.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - From
     - To
     - Signals
     - Structure
   * - ``clk_host``
     - ``clk_core``
     - link words
     - ``async_fifo``, 16 words
   * - ``clk_core``
     - ``clk_host``
     - credit, commit and link ready codes
     - ``async_fifo``, 4 codes, with the due codes counted in
       ``pkt_demux``
   * - ``clk_core``
     - ``clk_panel``
     - pixel pairs with their flags, one FIFO per lane
     - ``async_fifo``, 16 pairs (32 pixels) a lane
   * - ``clk_panel``
     - ``clk_core``
     - vsync level
     - ``sync_2ff``, edge detected in ``clk_core``
   * - ``clk_core``
     - ``clk_panel``
     - panel timing request and acknowledge
     - ``sync_2ff`` each way, with the timing values held stable from
       request to acknowledge
   * - ``rst_n`` and restarts
     - every domain
     - reset release
     - ``sync_2ff`` per domain, asynchronous assertion
   * - core reset, panel restart, link reset
     - ``clk_host``, ``clk_panel``, ``clk_core``
     - reset of a FIFO side or reader in another domain
     - ``reset_sync`` that samples the request as data, so the reset
       asserts and releases on the receiving clock

Resets
------

``rst_n`` asserts asynchronously and is released in each domain through its
own synchronizer. A ``RESTART`` packet starts a counter in ``clk_rst`` that
holds the core domain, the panel domain or both in reset for 16 ``clk_core``
cycles. A core restart and ``bist_start`` reach the core domain's flops in
the same way as ``rst_n``. A reset that reaches a FIFO side or its reader
in another domain is sampled there as data by that domain's reset
synchronizer, so it asserts and releases on that domain's clock and never
clears a pointer under a reader that still runs. Each FIFO's read side
enters reset first and its write side follows:

=================== ================================== ==================================
FIFO                Read side, first                   Write side, after it
=================== ================================== ==================================
host words          ``rst_core_n``                     ``rst_link_n`` (``clk_host``)
credit codes        ``rst_link_n`` (``clk_host``)      ``rst_core_link_n`` (``clk_core``)
lanes               ``rst_panel_lane_n``               ``rst_core_lane_n`` (``clk_core``)
                    (``clk_panel``)
=================== ================================== ==================================

The link reset has no asynchronous input, and ``rst_n`` reaches it through
the core reset. The panel restart is sampled on ``clk_panel`` the same way,
and the panel side of the lanes takes both the core reset and the panel
reset. The restart counters are cleared by ``rst_n`` only, so a core
restart cannot cut itself short. A side of a FIFO that is in
reset neither takes nor offers a word, so no port accepts a transfer while
the logic behind it is in reset. Every clock must run while ``rst_n`` is
low. Each clock gate in front of registers with an asynchronous reset is
held open while that reset is asserted. The reset then also reaches those
registers through clock edges, which a simulation that starts with reset
already low needs, since it sees no reset edge.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - Clears
     - Keeps running
     - Minimum length
   * - ``rst_n``
     - every domain, with the shadow and working registers, the panel's
       copy of the timing, every FIFO and the error flag
     - the clocks, ``host_credit_clk`` and ``panel_clk``, and a credit
       frame already started
     - 100 ns
   * - Core restart (target 1 or 3)
     - engines, renderers, rate buffers, shadow registers and the slices'
       working copies, the link FIFO and the credit FIFO, the lane FIFOs on
       both sides, the error flag
     - link capture (words are dropped), a credit frame already started,
       the core's copy of the panel timing registers and the panel's
       working copy, panel timing and a ``panel_de`` line already started
       (with zero data), ``panel_clk``
     - 16 ``clk_core`` cycles
   * - Panel restart (target 2 or 3)
     - timing generator (it restarts at a frame start with vsync), lane
       FIFOs on both sides
     - the host link and its credits, decoding of the current frame, the
       panel's copy of the timing
     - 16 ``clk_core`` cycles
   * - ``bist_start`` high
     - the functional core, for as long as it is high
     - ``mbist``, the BIST path of each SRAM wrapper, link capture, panel
       timing with blank outputs
     - as long as it is high, and ``rst_n`` must follow

After a core restart the chip sends link ready as the core domain leaves
reset. Words that arrive on the link during the restart are dropped, and the
error flag is set as the core domain leaves reset. Words still in the link
FIFO when a core restart begins are discarded without setting it. After a
panel restart nothing is sent on the link.

Because assertion of ``rst_n`` is asynchronous at every flop outside the
link reset, clearing that state needs no clock edge, and a domain leaves
reset two cycles of its own clock after the reset ends. The minimum lengths
cover the effects that do take clock edges:

- The link reset asserts two or three ``clk_host`` cycles after the core
  reset. The credit serializer takes it and finishes a frame already
  started before it clears, at most four more cycles, 70 ns in all. A code
  that the credit FIFO offers before the link reset may still leave, and
  the link ready that follows voids it.
- An SRAM access launched on a falling edge completes at the next rising
  edge, within one ``clk_core`` cycle (8.3 ns).
- Each clock gate closes in the next low phase of its clock, within one
  cycle of that clock (at most 20 ns for ``clk_panel``).
- The panel timing handshake is four-phase, so a reset of either side
  leaves it in a state that the other side completes, whatever the length.

``rst_n`` at 100 ns covers the longest of these (70 ns) with 30 ns to spare,
and spans five ``clk_panel``, ten ``clk_host`` and twelve ``clk_core``
cycles. A restart at 16 ``clk_core`` cycles (133 ns) covers the same effects
and spans six ``clk_panel`` cycles.

While ``test_mode`` is high, each domain's reset comes straight from
``rst_n`` through a mux after its synchronizer, and restarts and
``bist_start`` are gated off, so that no scan flop can reset a chain while
it shifts.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 30 24 36

   * - Mode
     - Case analysis
     - Clocks
     - What is timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_start`` 0
     - ``clk_core``, ``clk_host``, ``clk_panel``, ``host_credit_clk``,
       ``panel_clk``
     - every functional path and port
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1
     - ``clk_scan`` on every register
     - scan chains from ``host_data[7:0]`` to ``panel_data[7:0]``, test
       pins
   * - ``capture``
     - ``test_mode`` 1, ``rst_n`` 1, ``bist_start`` 0, ``scan_en`` free
     - ``clk_scan`` on every register
     - every functional path, including those between the host, core and
       panel trees, ``scan_en`` into the scan enable register, and the
       register's enable into every scan enable and clock-gate test enable
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_start`` 1
     - as ``func``
     - BIST paths into the SRAMs' BIST ports at 120 MHz, ``status``

Each mode has its own constraint file (``constraints/func.sdc``,
``shift.sdc``, ``capture.sdc``, ``bist.sdc``). ``func`` and ``bist`` share
the clocks, crossings and pin budgets of ``functional.sdc``, and ``shift``
and ``capture`` share ``test.sdc``. In ``func`` and ``bist`` the paths from
``host_data[7:0]`` to the chains' first scan inputs are bounded by the
20 ns that ``shift`` gives a scan input rather than by the crossing bound,
since ``test_mode`` holds every scan enable low there. In ``capture`` the three trees carry one
clock, so the functional crossings are synchronous paths there and take
none of the asynchronous exceptions of ``func``. ``scan_en`` is left free in
``capture`` alone, since the registered enable's fall after the last shift
edge must reach every scan enable before the capture edge. Port budgets are taken against the
pins. The reset, test and status pins are described in `Reset, test and
status pins`_.

Test
----

Every flop is a scan flop except the two spare flops of each spare group
and the scan enable register.
Eight chains, balanced to within one flop, run from ``host_data[7:0]`` to
``panel_data[7:0]`` while ``test_mode`` is high. In test mode each domain's
clock comes from ``clk_core`` through its test clock mux (``clk_mux``), so
the chains shift on the one clock ``clk_scan``. Where a chain passes from
one clock tree to another it takes a lockup latch. The falling-edge flops of
the SRAM wrappers stand at the heads of their chains, because a falling-edge
flop behind a rising-edge flop takes its bit in the same cycle and the chain
loses a stage. A synchronizer's first stage passes its chain to its own
second stage and to no other flop. The scan
outputs are selected by ``test_mode`` after the DDR stage. While
``test_mode`` is high the DDR select holds the rising-edge flop of every bit,
so no pin changes at the falling edge in ``shift`` or ``capture``. Clock
gates are the ``clk_gate`` wrapper around ``sg13g2_slgcp_1`` with the scan
enable on its test enable, so every gated clock runs while shifting.

The chains are stitched after placement by ``flow/dft.tcl``. At RTL freeze
they hold 17,833 scan flops, 2,229 or 2,230 a chain, in four segments: the
690 falling-edge flops, then the host tree's 385 flops, the core tree's
16,284 rising-edge flops and the panel tree's 474 flops. Each segment is cut
into eight strips of equal count from west to east, a strip per chain, and
each strip is ordered along a serpentine of 20 um bands. The three changes
of tree in a chain take ``sg13g2_dllrq_1`` lockup latches (24 in all), each
open while its launching tree's clock is low and reset tied high. The spare
groups' 392 flops are plain flops with their inputs tied low.

In capture the crossings become paths on one clock between different
trees. The flow repairs hold between registers and from the input pins in
``capture`` after it has repaired ``func``, and then resizes for ``func``
setup again.

Scan enable
~~~~~~~~~~~

``clk_rst`` registers ``scan_en`` once on the rising edge of the core
clock, which is ``clk_scan`` in test mode, and every scan enable and
clock-gate test enable takes that register ANDed with ``test_mode``:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Signal
     - Clock
     - Function
   * - ``scan_enable_q``
     - ``clk_core`` rising
     - ``scan_en`` one core cycle late; a plain flop without reset
   * - ``scan_enable``
     - (gate)
     - ``scan_enable_q`` and ``test_mode``, the scan enable of every scan
       flop and clock gate

The enable's buffered tree therefore starts at a flop clocked like its
sinks. The 690 falling-edge flops get half a ``clk_scan`` period (20 ns)
for the register's clock-to-output and the tree, and the rising-edge flops
a whole one, and hold is met by the clock-to-output and the tree. Fed
straight from the pin, the tree had to fit the falling-edge flops into the
clock's own insertion delay less the uncertainty, while the rising-edge
flops needed it longer than that insertion delay for hold. Only the pin's
path into the register keeps the 20 ns pin budget. Fourteen delay cells
between the pad and the register's input hold the pin past the register's
clock at the fast corner: they give 3.4 ns there against the core tree's
2.62 ns in ``full-7bb1df1``, and 9.3 ns at the slow corner, within the
pin's 18.8 ns.

The register costs one cycle of latency, so ``scan_en`` must be set one
``clk_scan`` period before the first shift edge and before the capture
edge, as the *Interface* document gives. In ``func`` and ``bist``
``test_mode`` holds the enable at 0. The register has no reset, since
``test_mode`` holds its output off outside test mode and in test mode it
takes the pin at the first clock edge. Like the spare flops it is not a
scan flop, because its own scan enable would be its output. The scan stage
returns it to ``sg13g2_dfrbpq_1`` after scan replacement, so it is on no
chain.

Memory BIST
~~~~~~~~~~~

A rising ``bist_start`` holds the functional core in reset and starts a
March C- test on all 9 SRAMs in parallel at 120 MHz: up (w0), up (r0, w1),
up (r1, w0), down (r0, w1), down (r1, w0), up (r0). ``mbist`` broadcasts
address, operation and a solid data bit to every wrapper, the 256-word
macros ignore addresses beyond their size (the wrapper compares the address
at ten bits), and each wrapper compares its own reads. With ten operations a
word on 512 words the test takes 5,120 cycles. Done reaches ``status[0]`` at
the 5,151st ``clk_core`` edge after ``bist_start`` rises (42.9 us). The 31
edges beyond the operations are two in the synchronizer, one to start, nine
while the wrappers' BIST select settles, 18 before and after the select
falls, and one into the status register. ``status`` shows the result as
given in the *Interface* document.

Pins and pads
-------------

Each side carries 25 pads: 19 signal pads and six supply pads (three core,
three I/O) spread along it. Core supply pads alternate between sides, so
each core rail (``VDD``, ``VSS``) has six pads and is fed from them alone.
The host link takes the west side and its last five pads run on at the west
end of the south side, with ``host_clk`` in the middle of the group. The
panel bus starts with lane 0 at the north-west, runs along the north side
and down the east side, with its clock and controls at the north end of the
east side, and ends with six pads at the east end of the south side. Clock,
reset, test and status pins take the middle of the south side.

Inputs use ``sg13g2_IOPadIn``, panel outputs ``sg13g2_IOPadOut30mA`` into 10
pF, and the other outputs ``sg13g2_IOPadOut16mA``. Supplies use
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``. Pads are instantiated in ``hydrangea``. Positions
count from west to east on the north and south sides and from north to south
on the west and east sides.

.. list-table:: Pad order
   :header-rows: 1
   :widths: 6 23 23 24 24

   * - Pos.
     - West
     - South
     - East
     - North
   * - 1
     - ``host_data[19]``
     - ``host_data[2]``
     - ``panel_clk``
     - ``panel_data[0]``
   * - 2
     - ``host_data[18]``
     - ``host_data[1]``
     - ``panel_de``
     - ``panel_data[1]``
   * - 3
     - IOVDD
     - IOVSS
     - IOVDD
     - IOVSS
   * - 4
     - ``host_data[17]``
     - ``host_data[0]``
     - ``panel_hsync``
     - ``panel_data[2]``
   * - 5
     - ``host_data[16]``
     - ``host_credit``
     - ``panel_vsync``
     - ``panel_data[3]``
   * - 6
     - ``host_data[15]``
     - ``host_credit_clk``
     - ``panel_data[19]``
     - ``panel_data[4]``
   * - 7
     - VDD
     - VSS
     - VDD
     - VSS
   * - 8
     - ``host_data[14]``
     - ``test_mode``
     - ``panel_data[20]``
     - ``panel_data[5]``
   * - 9
     - ``host_data[13]``
     - ``scan_en``
     - ``panel_data[21]``
     - ``panel_data[6]``
   * - 10
     - ``host_data[12]``
     - ``bist_start``
     - ``panel_data[22]``
     - ``panel_data[7]``
   * - 11
     - IOVSS
     - IOVDD
     - IOVSS
     - IOVDD
   * - 12
     - ``host_data[11]``
     - ``clk_core``
     - ``panel_data[23]``
     - ``panel_data[8]``
   * - 13
     - ``host_data[10]``
     - ``rst_n``
     - ``panel_data[24]``
     - ``panel_data[9]``
   * - 14
     - ``host_valid``
     - ``clk_panel``
     - ``panel_data[25]``
     - ``panel_data[10]``
   * - 15
     - VSS
     - VDD
     - VSS
     - VDD
   * - 16
     - ``host_clk``
     - ``status[0]``
     - ``panel_data[26]``
     - ``panel_data[11]``
   * - 17
     - ``host_data[9]``
     - ``status[1]``
     - ``panel_data[27]``
     - ``panel_data[12]``
   * - 18
     - ``host_data[8]``
     - ``panel_data[39]``
     - ``panel_data[28]``
     - ``panel_data[13]``
   * - 19
     - IOVDD
     - IOVSS
     - IOVDD
     - IOVSS
   * - 20
     - ``host_data[7]``
     - ``panel_data[38]``
     - ``panel_data[29]``
     - ``panel_data[14]``
   * - 21
     - ``host_data[6]``
     - ``panel_data[37]``
     - ``panel_data[30]``
     - ``panel_data[15]``
   * - 22
     - ``host_data[5]``
     - ``panel_data[36]``
     - ``panel_data[31]``
     - ``panel_data[16]``
   * - 23
     - VDD
     - VSS
     - VDD
     - VSS
   * - 24
     - ``host_data[4]``
     - ``panel_data[35]``
     - ``panel_data[32]``
     - ``panel_data[17]``
   * - 25
     - ``host_data[3]``
     - ``panel_data[34]``
     - ``panel_data[33]``
     - ``panel_data[18]``

The host group counts 24 pads (``host_clk`` is its 12th), the panel group 44
and the south-side middle group 8, so the 76 signal pads and 24 supply pads
make the 100. Each rail (``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``) has six
pads.

Floorplan
---------

The RTL is frozen at commit 990f8a6. Its synthesis (ORFS, hierarchical, ABC
speed script, slow corner) gives 88,744 cells without buffers and ties and
1.70 mm2 of cells once the ABC buffers are removed. With 0.26 mm2 more for
the scan flops, about 0.02 mm2 of spare groups and 0.97 mm2 of SRAM, 52%
utilization needs a 2,390 um square core on a 10 um step (51.7%), centred
in a 3,230 um die. This outline is frozen and is set in the floorplan
script, not derived from each synthesis. Later RTL changes need a reason
from a report, a review or a failing test, and are recorded with their run.
The one change so far clears the credit sender from the host reset, after
the four-state netlist check found ``host_credit`` unknown (F7 in the
*Design review*). It adds four flops, and the synthesized count is 89,114
cells. Utilization is the area of the synthesized cells (scan flops and
spare cells included) plus the SRAMs, over the core area. Tree, repair,
hold and decap cells come on top and are reported apart. The ring takes 420
um on each side: 70 um of seal ring, the 70 um bond pads, the 180 um I/O
cells with 180 um corner cells, and 100 um for the core supply ring on
TopMetal1 and TopMetal2 and the pad connections. Signals route on Metal1 to
Metal5.

A 140 um band along every core edge holds no macro. It holds the units
that serve the pads: the host receiver in the outer 70 um of the west side,
the panel formatter's lanes, each beside its own ten data pads (lanes 0 and
1 on the north side, lane 2 on the east side), the formatter's shared part
at the east end of the north side by the panel clock, enable and sync pads,
and the clock and reset unit in the middle of the south side by the clock
pads. The rest of the band is left to
repair and tree cells and to spare groups.

SRAM placement
~~~~~~~~~~~~~~

Slices 0, 1 and 2 lie in picture order in the north-west, north-east and
south-east of the core. The nine SRAMs stand in four rows, and every macro
stands against the band or beside another macro, 20 um away between their
edge halos. No macro is rotated, so its pins face south (R0) or north (MX),
and every macro's pin edge faces its own slice's logic. The north row holds
``lb_mem`` 0 and ``spr_mem`` 0 from the west and ``spr_mem`` 1 at the east.
A spine of two rows back to back, 175 um below the horizontal midline,
holds ``rb_mem`` 0 against the west band, ``rb_mem`` 1 and ``lb_mem`` 1 at
the east (pins north), and below them ``lb_mem`` 2 and ``rb_mem`` 2 (pins
south). The south row holds ``spr_mem`` 2 in the south-east corner. The
north holds two slices beside six macros, which is why the spine lies below
the midline: at 175 um each north engine's region comes to 65%, where at
140 um it stood at 68.6%.

A macro therefore has logic of its own slice on its pin edge only. Behind
a macro lies the band, another macro, or another slice's or a shared unit's
logic. Where two macros stand less than 200 um apart, the gap is blocked for
cells and carries wires only, so no strip of logic is reached round its
ends. The two such gaps are 104 um wide, between ``spr_mem`` 0 and
``spr_mem`` 1 and between ``rb_mem`` 0 and ``rb_mem`` 1, and they lead from
the north band to the renderers and from the demultiplexer to the rate
buffers. Halos are set by edge, 30 um on the pin edge and 10 um elsewhere.

The line buffers face the engines' regions: ``lb_mem`` 0 from the north-west
corner, ``lb_mem`` 1 from the east end of the spine, and ``lb_mem`` 2 from
the spine above engine 2. ``rb_mem`` 0 and ``rb_mem`` 1 lie at the spine
towards the demultiplexer, which sits in the south-west at the spine.
``rb_mem`` 2 takes the spine's east end, so that ``lb_mem`` 2 can face
engine 2. An engine reads
one rate-buffer word every 16 cycles, so that read path is registered and
may be long. The renderer memories lie along the bands by their lanes:
``spr_mem`` 0 and 1 under lanes 0 and 1 on the north side, and ``spr_mem`` 2
in the south-east corner, with its pins facing north. Lane 2's pads are on
the east side, and its wires run along ``spr_mem`` 2's pin edge to the east
band. The south-west holds no SRAM. The demultiplexer and the BIST
controller sit there at the spine, and engine 2 reaches into it from the
south-east.

.. list-table:: SRAM positions (lower-left corner, run ``floorplan-2``)
   :header-rows: 1

   * - Macro
     - Slice
     - x (um)
     - y (um)
     - Orientation
     - Pin edge
     - Stands against
   * - ``rb_mem``
     - 0
     - 560.00
     - 1450.95
     - MX
     - north
     - west band
   * - ``lb_mem``
     - 0
     - 560.00
     - 2477.20
     - R0
     - south
     - west band, north band, ``spr_mem`` 0
   * - ``spr_mem``
     - 0
     - 996.64
     - 2477.20
     - R0
     - south
     - north band, ``lb_mem`` 0
   * - ``rb_mem``
     - 1
     - 1448.80
     - 1450.95
     - MX
     - north
     - ``lb_mem`` 1, ``rb_mem`` 2, ``lb_mem`` 2
   * - ``lb_mem``
     - 1
     - 2253.28
     - 1450.95
     - MX
     - north
     - east band, ``rb_mem`` 1, ``rb_mem`` 2
   * - ``spr_mem``
     - 1
     - 1885.44
     - 2477.20
     - R0
     - south
     - east band, north band
   * - ``rb_mem``
     - 2
     - 1885.44
     - 1312.17
     - R0
     - south
     - east band, ``lb_mem`` 1, ``rb_mem`` 1, ``lb_mem`` 2
   * - ``lb_mem``
     - 2
     - 1448.80
     - 1239.61
     - R0
     - south
     - ``rb_mem`` 1, ``rb_mem`` 2
   * - ``spr_mem``
     - 2
     - 1885.44
     - 563.36
     - MX
     - north
     - east band, south band

::

   +------------------ north: lanes 0 and 1, panel formatter ----------------+
   | band [lb_mem 0][ spr_mem 0 (R0)   ]gap[ spr_mem 1 (R0)    ]             |
   |  host          renderer 0              renderer 1                       |
   |  receiver                                                               | east:
   |       engine 0               |             engine 1                     | panel
   |                              |                                          | clock,
   |      [ rb_mem 0 (MX) ]gap[ rb_mem 1 (MX)       ][lb_mem 1 (MX)]         | lanes
   | - - - - - - - - - - - - - - - - spine - - - - - - - - - - - - - - - - - | 1, 2
   |  demultiplexer, BIST      [lb_mem 2 (R0)][ rb_mem 2 (R0)       ]         |
   |                                           rate buffer 2                 |
   |                   engine 2                                              |
   |                                          renderer 2                     |
   |                                         [ spr_mem 2 (MX)      ]         |
   +------- south: host tail, clocks, reset, test, status, lane 3 -----------+

Unit regions
~~~~~~~~~~~~

Every unit has a placement region, drawn around the macros and their halos
and never over them, and sized for 65% of its area with scan flops on whole
rows. Each SRAM's interface registers are found in the netlist as the flops
that drive its inputs, through buffers at most, and the hold mux and flop
behind ``A_DOUT``. They take a strip of the macro's width at its pin edge,
so that each ``A_DOUT`` net stays short enough for its 64 fF. The strip is
filled to 50% only, because placement repair adds a buffer at every SRAM
output pin, which the legalizer puts in the strip. The renderer
takes the next strip beyond its renderer memory's, and the rate buffer the
next strip beyond its rate buffer memory's. Each engine fills one rectangle
between its slice's strips. The boundary between engines 0 and 1 gives both
the same density, and engine 2 stands below ``lb_mem`` 2, west of
``spr_mem`` 2 and its strips, with its west edge set for 65%.

.. list-table:: Unit regions (run ``floorplan-570b302``)
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
     - Region area (um2)
     - Density
   * - ``slice_engine_0``
     - 21,934
     - 432,134
     - 630,010
     - 68.6%
   * - ``slice_engine_1``
     - 21,386
     - 426,012
     - 621,382
     - 68.6%
   * - ``slice_engine_2``
     - 21,596
     - 431,355
     - 663,666
     - 65.0%
   * - ``spr_render_0``
     - 3,122
     - 58,231
     - 91,925
     - 63.3%
   * - ``rate_buffer_0``
     - 544
     - 19,826
     - 32,619
     - 60.8%
   * - ``sram_rb_0``
     - 216
     - 10,814
     - 23,723
     - 45.6%
   * - ``sram_lb_0``
     - 116
     - 5,915
     - 12,599
     - 46.9%
   * - ``sram_spr_0``
     - 218
     - 10,941
     - 23,723
     - 46.1%
   * - ``spr_render_1``
     - 3,338
     - 65,119
     - 100,821
     - 64.6%
   * - ``rate_buffer_1``
     - 540
     - 19,766
     - 32,619
     - 60.6%
   * - ``sram_rb_1``
     - 216
     - 10,814
     - 23,723
     - 45.6%
   * - ``sram_lb_1``
     - 116
     - 5,915
     - 12,599
     - 46.9%
   * - ``sram_spr_1``
     - 218
     - 10,941
     - 23,723
     - 46.1%
   * - ``spr_render_2``
     - 3,206
     - 58,086
     - 91,925
     - 63.2%
   * - ``rate_buffer_2``
     - 540
     - 19,766
     - 32,619
     - 60.6%
   * - ``sram_rb_2``
     - 216
     - 10,814
     - 23,723
     - 45.6%
   * - ``sram_lb_2``
     - 116
     - 5,915
     - 12,599
     - 46.9%
   * - ``sram_spr_2``
     - 218
     - 10,941
     - 23,723
     - 46.1%
   * - ``pkt_demux``
     - 2,559
     - 78,422
     - 121,111
     - 64.8%
   * - ``mbist``
     - 233
     - 4,358
     - 6,804
     - 64.1%
   * - ``clk_rst``
     - 108
     - 2,771
     - 21,000
     - 13.2%
   * - ``host_rx``
     - 1,643
     - 41,934
     - 157,863
     - 26.6%
   * - ``panel_fmt``
     - 6,070
     - 178,639
     - 310,690
     - 57.5%
   * - ``panel_fmt_east``
     - 655
     - 41,530
     - 274,973
     - 15.1%

The global placer holds the cells of a region of several boxes only to
their bounding box, so every region is one rectangle. The panel formatter
has one region per lane, a stretch of band centred on the lane's ten data
pads (lanes 0 and 1 on the north band, lane 2 on the east band), and one for
its shared part at the east end of the north band. Cells that synthesis
flattened into the formatter's top level join the lane whose cells reach
them in the fewest steps over nets of up to 16 pins. The regions hold their cells as
fences through global placement without timing, to 20% overflow. They are
then dropped, and timing-driven global placement continues from there at
a target density of 0.70, so that the buffers of its rounds are placed with
the logic. Repair, spare groups, clock trees and decap then add cells of no
region, which the legalizer would keep out of every region, so the regions
are dropped after global placement. The lower density leaves room for the
tree and hold cells beside the flops: at 0.82, legalizing them moved engine
logic by up to 287 um. Each cell keeps its region's name and the region
boxes stay on the block, and the floorplan check holds the placed cells to
them. It finds them outside their regions (an open item), since nothing
holds them there during the timing-driven rounds.
The global placer counts every placement blockage in the core against each
region, so the macro halos are lifted while it runs and restored before
repair.

Decap cells, at least 6% of the core cell area, go in evenly before detailed
routing. Spare groups (two inverters, two NAND2, two NOR2, a mux and two
scan-excluded flops, inputs tied) go on a grid of about 200 um after global
placement, so that every logic cell has one within 150 um.

Power grid and IR
-----------------

The grid is the Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal
straps over the whole core, and Metal5 stripes over each SRAM that cross its
Metal4 supply pins and join TopMetal1. The core ring on TopMetal1 and
TopMetal2 is fed from the six pads of each core rail and from nothing else.

The peak workload is a sustained full-rate noise image with every engine and
renderer busy and the panel bus toggling. The static drop limit is 2% per
rail at 1.25 times that workload's power. Electromigration on straps and pad
connections is held to the technology LEF's DC current density at 1.25 times
the workload's currents. The budget is derived in `IR budget`_.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Three engines at one pixel per two cycles deliver 1.5 pixels per cycle, or
180 Mpixel/s at 120 MHz (240 at four slices). At its reset values the panel
takes a line every 464 ``panel_clk`` cycles, 9.28 us (1,114 ``clk_core``
cycles), and 1,596 lines a frame, which gives 1 / (1,596 x 9.28 us) = 67.5
Hz. A slice line of 512 pixels takes 1,024 cycles, 8.53 us, so the engines
finish a line 0.75 us (90 cycles, 8%) ahead of the panel. That margin must
hold the per-line fixed cost of the engine and renderer and any wait on the
interlock between renderers. The engine's measured line is 1,024 cycles
(*Slice decoder*, Verification), which leaves all 90.

The workload rate is measured at the pins. The workload run of the
testbench sets ``H_TOTAL`` to the shortest line that lasts the engines' own
1,024 cycles, 427 clocks (8.54 us), so the panel asks for every pixel the
engines can give. The rate is 1,536 pixels times the lines shown whole and
correct, over the active line slots of two whole panel frames from the
first one shown, at 8.54 us a slot. An underflow or a skipped frame
therefore lowers it. The ceiling of this method is 1,536 / 8.54 us = 179.86
Mpixel/s, set by the 20 ns step of the line length, and the workload run
gave 179.86 Mpixel/s.

The workload run's frames are 12 lines tall, which cannot show a lane
falling behind by a fraction of a pixel a line. The engine's 1,024 cycles
are 0.8 cycles shorter than the 427-clock line, and the full-height run at
that line (``make full-height``) shows all 1,536 lines of a noise frame
whole, with no lane underflow.

The specification's goal for the workload rate is the engines' rate, 180
Mpixel/s at three slices. The locked goal of 240 Mpixel/s is the
four-slice figure, which a three-slice build cannot reach. This is an open
item.

Host link
~~~~~~~~~

The link carries 20 bits at 100 MHz, 2.00 Gbit/s. A chunk packet is a header
and 205 payload words, 206 words or 4,120 bits for a 4,096-bit chunk, so
chunk data can flow at 2.00 x 4,096 / 4,120 = 1.99 Gbit/s. The engines at
full rate need 180 Mpixel/s x 8 bits = 1.44 Gbit/s, 72% of that (97% at four
slices). Paced by the panel at its reset values, three chunk packets (618
words) per 928-word line keep the link 67% busy during active lines and 64%
over a frame. At the workload run's 427-clock line the link is 72% busy.

Host input window
~~~~~~~~~~~~~~~~~

At the pins ``host_data`` and ``host_valid`` are valid from 6.5 ns after a
``host_clk`` edge to the next edge, a 3.5 ns window. Let the skew be the
data path's delay from pin to capture flop less the clock path's (the
``host_clk`` pad and the host tree). Setup at the slow corner allows a skew
of at most 3.5 - 0.30 (uncertainty) - 0.2 (flop setup) - 0.1 (5% derate on
about 2 ns of pad and tree) = 2.9 ns. Hold at the fast corner needs skew >=
flop hold + 0.05 ns, about 0.1 ns. An input pad takes about 0.8 ns at the
slow corner and 0.35 ns at the fast one, so the clock path, with its tree,
is the longer of the two. Each data input therefore gets delay cells until
its skew at the fast corner is at least 0.1 ns. Those cells are about 2.2
times as slow at the slow corner, so the skew at the fast corner may not
exceed about 1.3 ns. The host tree is small and balanced so that every
capture flop sees the same insertion.

In ``capture`` the same flops take ``clk_scan`` through the host clock
mux, and the inputs may change at the ``clk_core`` pin's edge, so their data
path must outlast that clock path for hold. The mux's test input comes from
the ``clk_core`` pad buffer, where the core tree starts, on a line of its
own with a buffer every 300 um, and the panel mux stands beside that buffer.
The host, core and panel trees therefore start together in the test modes.
The host tree is much shallower than the core tree (about 5 buffer levels
against 19), so the tree stage adds buffers to the line at the mux until
the host registers take ``clk_scan`` about 0.5 ns later at the slow corner,
closer to the mean arrival over all registers that the port skew of
``capture`` and ``shift`` is measured against. More delay there would come
out of the host pins' capture hold at the fast corner.
Two delay cells on the host mux's functional input lengthen the func clock
path (about 3.5 ns at the slow corner at the clock-tree stage) so that the
data path that capture hold needs falls inside the func window, and the
flow repairs capture hold from the input pins. A longer delay line would
move the window further, but every nanosecond of clock and data path costs
about 0.1 ns of the window to the 5% derates. The credit clock and data
leave from the same tree and keep their relation, and the crossings into
the core are bounded without clock latency.

The credit output has the mirror budget. ``host_credit`` must be valid at
its pin within 10 - 6.5 = 3.5 ns of the ``host_credit_clk`` edge at its pin.
Both leave through ``sg13g2_IOPadOut16mA`` pads into 10 pF, about 4.2 ns
each at the slow corner, so the pads cancel except for their 5% derates,
0.42 ns together. Setup allows the data path up to 3.5 - 0.30 - 0.42 = 2.8
ns more than the clock path. Hold needs at least 0.05 + 0.42 = 0.47 ns more,
which the launch flop's 0.4 ns clock-to-output alone does not give, so the
credit data path takes a delay cell.

Panel output
~~~~~~~~~~~~

Each beat must be valid at the pins from 10 - 4.5 = 5.5 ns after the
``panel_clk`` edge that starts its bit time until the edge that samples it.
Rise and fall data come from two flops per bit and are selected by
``clk_panel`` in a mux next to the pad, so a beat starts at the mux when the
clock changes. Each select passes through an ``sg13g2_or2_1`` with
``test_mode``, and ``panel_clk`` is made by the same ``sg13g2_or2_1``, with
its second input tied low, and ``sg13g2_mux2_2``, so from the panel tree to
the pins the data selects and the clock differ only in their pads. While
``test_mode`` is high the select is held high, every bit shows its
rising-edge flop, and case analysis removes the falling-edge path in
``shift`` and ``capture``. ``panel_clk`` still follows the clock there and
stays a generated clock with no output delay. Data and ``panel_clk`` leave through ``sg13g2_IOPadOut30mA``
pads into 10 pF, about 4.1 ns at the slow corner and 1.8 ns at the fast,
which cancel except for their 5% derates (0.41 ns together at the slow
corner) and for the edges: a data pad's fall is about 0.7 ns faster than
the clock pad's rise. Setup allows the data path up to 5.5 - 0.60 - 0.41 =
4.5 ns more than the ``panel_clk`` path. Hold needs at least 0.05 + 0.41 =
0.46 ns more, and the falling data edge about 0.7 ns on top, which the mux
alone does not give (``full-7bb1df1`` missed by up to 0.93 ns at the slow
corner and 0.68 ns at the fast one). The ECO therefore puts a chain of
three or four delay cells between each data mux and its pad, 1.46 to
1.94 ns at the slow corner and 0.61 to 0.82 ns at the fast one, chosen by
the slow corner's hold, and one on ``host_credit``. Each chain stands at
the core point nearest its pad, on two rows of 50 sites that a placement
blockage keeps free from the floorplan until the ECO puts the chain in.

Reset, test and status pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset, test and status pins have 20 ns in every mode, 50% of the 40 ns
shift period. In ``shift`` and ``capture`` that is half of ``clk_scan``. In
``func`` and ``bist`` the ``sg13g2_IOPadOut16mA`` pad of ``status`` alone
takes about 4.5 ns into 10 pF at the slow corner, so a 20 ns output delay
cannot be met in one 8.333 ns cycle. The status register in
``hydrangea_core`` holds each new value for 4 ``clk_core`` cycles before it
takes the next, in ``func`` and ``bist`` alike, so neither bit changes again
within 4 cycles of a change whatever the events behind it. ``status`` is
therefore timed as a multicycle path of 4 ``clk_core`` cycles (setup 4, hold
3), which leaves 33.33 - 20 - 0.25 = 13.1 ns for the clock tree, the launch
flop and the pad. The chip testbench asserts in every run that, while
``test_mode`` is low, neither status bit changes again within 4 ``clk_core``
cycles of a change, and that a change comes only at a rising ``clk_core``
edge.

``rst_n`` ends only at the reset synchronizers in ``func`` and ``bist``. It
asserts asynchronously and each domain releases it through its own
synchronizer, so its paths are bounded to the pin budget plus one core
period (28.333 ns) without clock latency, and removal is not checked.
``test_mode`` and ``scan_en`` are held by case analysis in ``func`` and
``bist``, and ``bist_start`` enters its own synchronizer. In ``capture``
the one endpoint of ``scan_en`` is the scan enable register (see `Scan
enable`_).

Reconstruction loop
~~~~~~~~~~~~~~~~~~~

From one pixel's reconstruction to the next pixel's prediction the loop has
two cycles, 16.67 ns. It is built as two register stages of one cycle each,
so no multicycle exception is needed. Each stage has 8.333 - 0.25
(uncertainty) - 0.4 (clock-to-output) - 0.2 (setup) = 7.5 ns, or about 7.1
ns of slow-corner logic after the 5% derate, 14.3 ns over the loop. The
reconstructed pixel, its history lookup and the prefetched above-line pixels
must reach the next prediction within it. The line-buffer read is prefetched
at least two pixels ahead and never lies in the loop.

SRAM input hold
~~~~~~~~~~~~~~~

At the slow corner the macros' input hold is about 0.85 ns on ``A_ADDR`` and
up to 1.05 ns on ``A_DIN``, while a flop's clock-to-output is about 0.4 ns.
A rising-edge launch would fail hold on nearly every macro input. The
falling-edge launch moves the new value half a cycle after the macro's
capture edge, which gives a hold slack of about 4.17 + 0.4 - 1.05 - 0.05 =
3.5 ns, less the clock gate's insertion in front of ``A_CLK`` (about 0.4
ns). Setup becomes a half-cycle path of 4.17 - 0.25 - 0.4 = 3.5 ns, against
the macro's setup, which is negative on address and data and at most about
0.85 ns on the enables.

SRAM read path
~~~~~~~~~~~~~~

Clock to ``A_DOUT`` is about 6.5 ns at the slow corner for the 512-word
macros (5.2 ns for ``rb_mem``). Within one cycle that leaves 8.333 - 0.25 -
6.48 - 0.32 (5% derate) = 1.28 ns. The clock gate in front of ``A_CLK`` adds
about 0.4 ns that the register's clock does not see, and the register's
setup takes about 0.1 ns, so about 0.8 ns remains for the wire. Every SRAM
output is registered before any logic, next to the macro's pins.

Lane FIFO level
~~~~~~~~~~~~~~~

A lane line is 512 pixels of 16 bits, packed five pixels to 8 beats in 103
groups and padded to 824 beats (412 ``panel_clk`` cycles, 8.24 us). The lane
sends 1.25 pixels a clock (62.5 Mpixel/s) while ``panel_de`` is high, and
its renderer supplies 1.2 (60 Mpixel/s). Over the window the renderer
supplies 494.4 pixels against 512 sent, a drain of 17.6 pixels (14.4 at 384
columns and 308 clocks). The pixels end before the window does, however.
The packer takes a pixel pair whenever it holds fewer than 20 bits, so it
runs up to a pair ahead of the beats, and it takes the last pair at clock
408. Counted at each take, the shortfall is largest at clock 404, where 508
pixels have been taken against 484.8 supplied, 23.2 pixels (18.0 at 384
columns). The FIFO is written in pairs, so one more pixel may wait in the
pair register, which makes 24.2.

``panel_de`` rises on an active line only when every lane FIFO, as seen
from the ``clk_panel`` side, holds at least 24 pixels (12 pairs). The
synchronizer lag on the write pointer understates the level by the pairs
still in flight, and those arrive during the line, so a writer that keeps
running makes up the lag. A discrete check of the packer's schedule against
a steady renderer, with the two-flop pointer synchronizer at every phase,
finds that 24 pixels are just enough at 512 columns (the worst pair arrives
in the clock in which it is taken) and 22 are not. At 384 columns the same
level leaves 5 clocks. At three slices the level therefore leaves no margin
for a renderer that pauses within the line, which is open in the *Design
review* (F6). Each lane is checked alone, so skew between slices matters
only where it holds one renderer within the line. Between lines the FIFOs
normally fill to their 32 pixels, 8 above the level. After a full FIFO the
writer restarts late by the read pointer's synchronizer and the renderer's
restart, which costs up to four pixels of that.

A FIFO word carries two pixels, because the panel side takes 1.25 pixels
per ``panel_clk`` cycle and the FIFO gives one word a clock. The FIFO is 16
pairs deep, a power of two for the Gray pointers. During the 52 blank
clocks (1.04 us) of a line at the reset values the renderer supplies 62
pixels, more than the 24 or so that a line uses up.

Core area
~~~~~~~~~

The SRAMs take 3 x (93,181 + 79,720 + 150,102) um2 = 0.97 mm2. At RTL
freeze the cells take 1.70 mm2, their scan flops 0.26 mm2 more and the spare
groups about 0.02 mm2, 2.95 mm2 with the SRAMs. At 52% utilization they need
5.68 mm2, so the core is 2,390 um square on a 10 um step (51.7%). With 420
um of ring on each side the die is 3,230 um, and each side's 2,590 um
between the corner cells holds 25 pads at a pitch of 103 um. A die set by
the pads alone, at their 80 um width, would be 2,640 um, so the die is set
by the core. The plan's four-slice core of 2,100 um assumed about 1.0 mm2
of cells.

The unit regions are sized from the measured cell areas, with scan flops,
at 65%. Each engine has about 0.43 mm2 of cells and a region of about
0.63 to 0.66 mm2, each renderer about 0.06 mm2 in 0.09 to 0.10 mm2, and
each SRAM's interface registers a strip about 30 um deep. The regions take
3.37 mm2 in all, the nine SRAMs with their halos and the two blocked gaps
1.28 mm2, and the remaining 1.05 mm2 of the 5.70 mm2 core is band and free
rows for repair, tree, spare and decap cells.

IR budget
~~~~~~~~~

Static drop is linear in current, so 2% at 1.25 times the workload's power
is 2% / 1.25 = 1.6% at the workload's own power, 19.2 mV at 1.2 V per
rail. This is the specification's limit, checked at the workload's power.
The chip is flat, so the whole 1.6% belongs to its one level. From the
kit's energy per access at the typical corner, the SRAMs alone take about
53 mW (71 mW at four slices): 3 x (47.6 uW/MHz x 120 MHz for ``lb_mem``,
91.4 uW/MHz x 120 MHz for ``spr_mem`` and 72.6 uW/MHz x 15 MHz for
``rb_mem``). The logic's share comes from the workload run's activity.
