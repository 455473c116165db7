Interface
=========

hydrangea is seen from outside through three groups of pins: the host link
on the west edge, the panel bus on the north and east edges, and the clock,
reset, test and status pins on the south edge. This document gives
everything that can be observed at those pins and in the configuration
registers, so that you can drive and check the chip from it alone. Internal
structure is in the specification.

The chip is built with ``SLICES`` = 3 slice engines, each decoding a slice
of ``SLICE_WIDTH`` = 1536 / 3 = 512 columns. Each size that depends on the
slice count is given with its formula and its value at 3 slices; the value
for a 4-slice build (384-column slices) follows from the same formula.

Pins
----

==================== === ============= ========================================================
Port                 Dir Clock         Function
==================== === ============= ========================================================
``host_clk``         in  (clock)       host link clock, 100 MHz
``host_valid``       in  ``host_clk``  word valid
``host_data[19:0]``  in  ``host_clk``  link word; scan inputs on ``[7:0]``
``host_credit``      out ``host_clk``  credit frames
``host_credit_clk``  out (clock)       ``host_clk`` forwarded
``panel_clk``        out (clock)       ``clk_panel`` forwarded, 50 MHz
``panel_de``         out ``panel_clk`` data enable
``panel_hsync``      out ``panel_clk`` horizontal sync, active high
``panel_vsync``      out ``panel_clk`` vertical sync, active high
``panel_data[39:0]`` out ``panel_clk`` four 10-bit lanes, both edges; scan outputs on ``[7:0]``
``clk_core``         in  (clock)       core clock, 120 MHz; scan clock
``clk_panel``        in  (clock)       panel clock, 50 MHz
``rst_n``            in  async         chip reset, active low
``test_mode``        in  static        scan test mode
``scan_en``          in  ``clk_core``  scan shift enable, registered (see `Scan`_)
``bist_start``       in  ``clk_core``  memory BIST run
``status[1:0]``      out ``clk_core``  frame and error status, BIST result
==================== === ============= ========================================================

``test_mode`` and ``scan_en`` must be low in functional use.

Host link
---------

Word timing
~~~~~~~~~~~

The host launches ``host_data`` and ``host_valid`` on the rising edge of
``host_clk``. They are valid at the pins from 6.5 ns after one rising edge
to the next rising edge. A word is taken on every rising edge with
``host_valid`` high. The host may send a word on every cycle.

Packets
~~~~~~~

A packet is a header word followed by its payload words. Idle cycles
(``host_valid`` low) may fall anywhere, also inside a packet.

Header word:

======== ==================================================================
Bits     Field
======== ==================================================================
[19:16]  packet type
[15:8]   ``count``: payload words of a configuration packet, else 0
[7:0]    ``target``: slice of a chunk packet, register address of a
         configuration packet, domain of a restart packet
======== ==================================================================

============ ====== ================ ==========================================
Type         Code   Payload          Function
============ ====== ================ ==========================================
``NOP``      0x0    none             ignored
``CHUNK``    0x1    205 words        one chunk for slice ``target``
``CONFIG``   0x2    ``count`` words  writes registers ``target`` onwards
``COMMIT``   0x3    none             marks the written registers complete
``RESTART``  0x4    none             restarts a domain: ``target`` 1 core,
                                     2 panel, 3 both
============ ====== ================ ==========================================

A chunk holds ``CHUNK_BITS`` = ``SLICE_WIDTH`` x 8 = 4,096 bits, the
compressed data of one slice line. Its payload is ``ceil(CHUNK_BITS / 20)``
= 205 words. The bits are sent most significant first: payload word ``i``
bit 19 is chunk bit ``20 i``. The last word carries the remaining
``CHUNK_BITS - 20 x 204`` = 16 chunk bits in [19:4] and zeros below them.

A configuration payload word carries the register value in [15:0]; bits
[19:16] are ignored.

Malformed packets
~~~~~~~~~~~~~~~~~

Each of these sets the sticky error flag (``status[1]``):

=============================================== =============================
Case                                            Outcome
=============================================== =============================
unknown type (0x5 to 0xF)                       the header word is dropped;
                                                the next word is a header
``CHUNK`` with ``count`` not 0, or ``target``   header dropped; its payload
at or above ``SLICES``                          words are then read as headers
``CHUNK`` for a slice that has no free chunk    the whole packet is dropped;
slot (the host sent without a credit)           the slot is tested when the
                                                header is taken
``CONFIG`` with ``count`` 0, or ``target`` +    header dropped; its payload
``count`` above 112                             words are then read as headers
``CONFIG`` while a commit is pending            the whole packet is dropped
``RESTART`` with ``target`` 0                   ignored
words while the core domain is in reset         dropped
=============================================== =============================

Credits
~~~~~~~

Chunks are flow-controlled by credits, one for each slice. One credit is
room for one chunk in that slice's rate buffer, and a slice has
``CREDITS`` = floor(16,384 / ``CHUNK_BITS``) = 4. The host may send a chunk
for a slice only while it holds a credit for it, and spends the credit by
sending it. ``CONFIG``, ``COMMIT``, ``RESTART`` and ``NOP`` need no credit.

The chip returns credits on ``host_credit`` in 4-bit frames launched on the
rising edge of ``host_credit_clk``, which is ``host_clk`` forwarded. The
line idles low. A frame is a start bit (1) and a 3-bit code, most
significant bit first, one bit per cycle. A new frame may start in the
cycle after the last code bit of the previous one.

======== ==================================================================
Code     Meaning
======== ==================================================================
0 to 3   one credit returned for that slice (0 to ``SLICES`` - 1)
4        commit taken: the committed register set has been copied into
         the working registers, and ``CONFIG`` packets are accepted again
7        link ready: every credit that the host holds is void, and the
         full credits of every slice follow in later frames
5, 6     not sent
======== ==================================================================

A credit is returned once the slice's engine has read the whole chunk out
of its slot. The order of credit frames for different slices is free.

The chip sends link ready each time the core domain leaves reset, whether
from ``rst_n`` or a core restart. After ``rst_n`` or a ``RESTART`` that
includes the core, the host sets its credits to zero and sends nothing
until link ready arrives. A panel-only restart does not touch the link:
the host keeps its credits and goes on sending. A frame already started on
``host_credit`` is always finished. A credit frame may still start in the
first three ``host_clk`` cycles after ``rst_n`` falls or a core restart
begins, and the link ready that follows voids it.

Configuration registers
-----------------------

The registers are 16 bits wide at addresses 0x00 to 0x6F. ``CONFIG``
packets write a shadow set. A ``COMMIT`` packet marks the shadow set
complete. At the next frame start the committed set is copied into the
working registers of every slice and of the panel formatter, and the chip
sends code 4 (commit taken). From ``COMMIT`` until code 4 the shadow set is
frozen, and ``CONFIG`` packets are dropped with the error flag set. The
registers cannot be read back.

A frame uses one complete committed set. After ``rst_n`` or a core restart
the shadow registers hold their reset values, and no frame starts before
the first ``COMMIT``.

Address map:

============ ===============================================================
Address      Registers
============ ===============================================================
0x00 - 0x5F  picture parameters and rate control (see below)
0x60 - 0x65  subpixel filter weights
0x66 - 0x67  not used (writes are ignored)
0x68 - 0x6F  panel timing
============ ===============================================================

Picture parameters and rate control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. decoder-registers-begin

These registers carry the picture parameter set of the decoder. Each one
is a field of the DSC 1.2a picture parameter set at its own address, with
the bits above its width ignored. Signed fields are in two's complement.
The reset values are the recommended set for 8 bits per component at 8 bits
per pixel and a 1536-row picture. Values that follow from the slice width
are given for 384-pixel slices, with the 512-pixel value in parentheses.
Addresses 0x12 to 0x1F, 0x2E to 0x2F and 0x3F to 0x5F are not used: writes
to them are ignored.

======= ============================== ===== =============== =======================================
Address Register                       Width Reset           Meaning
======= ============================== ===== =============== =======================================
0x00    ``PIC_HEIGHT``                 11    1536            rows per frame and per slice, 1 to 1536
0x01    ``INITIAL_XMIT_DELAY``         10    512             pixels before the buffer model drains
0x02    ``INITIAL_OFFSET``             16    6144            rate-model offset at the slice start
0x03    ``FIRST_LINE_BPG_OFFSET``      5     16              extra bits per group on the first row
0x04    ``NFL_BPG_OFFSET``             16    22              bits per group returned on later rows,
                                                             11 fraction bits
0x05    ``SLICE_BPG_OFFSET``           16    24 (18)         bits per group for the slice budget,
                                                             11 fraction bits
0x06    ``FINAL_OFFSET``               16    4336            largest rate-model offset at the end
0x07    ``INITIAL_SCALE_VALUE``        6     32              first scale, 3 fraction bits
0x08    ``SCALE_INCREMENT_INTERVAL``   16    27578 (31714)   groups between scale increments
0x09    ``SCALE_DECREMENT_INTERVAL``   12    5 (7)           groups between scale decrements
0x0A    ``RC_MODEL_SIZE``              16    8192            rate-model size in bits
0x0B    ``RC_EDGE_FACTOR``             4     6               edge detection factor
0x0C    ``RC_QUANT_INCR_LIMIT0``       5     11              QP increment limit 0
0x0D    ``RC_QUANT_INCR_LIMIT1``       5     11              QP increment limit 1
0x0E    ``RC_TGT_OFFSET_HI``           4     3               upper target offset in bits
0x0F    ``RC_TGT_OFFSET_LO``           4     3               lower target offset in bits
0x10    ``FLATNESS_MIN_QP``            5     3               lowest QP that signals flatness
0x11    ``FLATNESS_MAX_QP``            5     12              highest QP that signals flatness
0x20    ``RC_BUF_THRESH_0`` to         8     14, 28, 42, 56, buffer thresholds divided by 64, one
0x2D    ``RC_BUF_THRESH_13``                 70, 84, 98,     register each
                                             105, 112, 119,
                                             121, 123, 125,
                                             126
0x30    ``RC_RANGE_0`` to              16    see below       range parameters: minimum QP in
0x3E    ``RC_RANGE_14``                                      [15:11], maximum QP in [10:6], bits
                                                             per group offset in [5:0], signed
======= ============================== ===== =============== =======================================

Reset values of the fifteen ranges, written as minimum QP, maximum QP and
offset, with the register value:

===== ================= ======= ===== ================= =======
Range Parameters        Value   Range Parameters        Value
===== ================= ======= ===== ================= =======
0     0, 4, +2          0x0102  8     3, 9, -8          0x1a78
1     0, 4, 0           0x0100  9     3, 10, -10        0x1ab6
2     1, 5, 0           0x0940  10    5, 11, -10        0x2af6
3     1, 6, -2          0x09be  11    5, 12, -12        0x2b34
4     3, 7, -4          0x19fc  12    5, 13, -12        0x2b74
5     3, 7, -6          0x19fa  13    7, 13, -12        0x3b74
6     3, 7, -8          0x19f8  14    13, 15, -12       0x6bf4
7     3, 8, -8          0x1a38
===== ================= ======= ===== ================= =======

The derived values follow from ``PIC_HEIGHT`` and the slice width as in
the DSC 1.2a standard. ``registers(params)`` in the reference model
computes them for any picture height. The engine holds the scale in 6 bits,
so a set under which it would rise above 63 (for example with
``8 x RC_MODEL_SIZE / (RC_MODEL_SIZE - FINAL_OFFSET)`` above 63) is not
supported. A slice engine keeps a working copy of these registers and never
changes it during a frame.

.. decoder-registers-end

Filter weights
~~~~~~~~~~~~~~

Each weight is an unsigned 8-bit value in [7:0], and bits [15:8] are
ignored. Reset values give the filter of the specification.

======= ====================== =======
Address Register               Reset
======= ====================== =======
0x60    ``RED_CENTRE``         128
0x61    ``RED_EDGE``           24
0x62    ``RED_CORNER``         8
0x63    ``BLUE_CENTRE``        128
0x64    ``BLUE_EDGE``          24
0x65    ``BLUE_CORNER``        8
======= ====================== =======

Panel timing
~~~~~~~~~~~~

Horizontal values count ``panel_clk`` cycles, vertical values count lines.

======= ====================== ======= ===================================
Address Register               Reset   Function
======= ====================== ======= ===================================
0x68    ``H_SYNC``             8       hsync pulse width
0x69    ``H_BACK``             16      hsync start to first data clock
0x6A    ``H_ACTIVE``           412     clocks with ``panel_de`` high
0x6B    ``H_TOTAL``            464     clocks per line
0x6C    ``V_SYNC``             4       vsync pulse width
0x6D    ``V_BACK``             24      vsync start to first active line
0x6E    ``V_ACTIVE``           1536    active lines
0x6F    ``V_TOTAL``            1596    lines per frame
======= ====================== ======= ===================================

Each value is 11 bits, and bits [15:11] are ignored. A set must keep
``H_BACK + H_ACTIVE`` at most ``H_TOTAL`` and ``V_BACK + V_ACTIVE`` at most
``V_TOTAL``, and other sets are not supported. A line shorter than the
engines' line (427 clocks at three slices, 320 at four) cannot keep pace
with them and underflows.

The reset values give 67.5 Hz (464 x 1,596 clocks of 20 ns), which leaves
the engines 8% margin over a line (1,024 core cycles, 8.53 us, against
9.28 us). ``H_ACTIVE`` must be ``LANE_LINE_BEATS / 2`` = 412 (824 beats) and
``V_ACTIVE`` must equal the picture height. A 4-slice build resets to 308
and 348 clocks, 90.0 Hz.

Panel bus
---------

Lanes and beats
~~~~~~~~~~~~~~~

``panel_data`` carries four 10-bit lanes: lane ``k`` is
``panel_data[10k+9:10k]`` and carries slice ``k``, picture columns
``512k`` to ``512k + 511``. Lanes at ``SLICES`` and above (lane 3) are held
at zero. Each ``panel_clk`` cycle carries two beats.
The even beat is driven while ``panel_clk`` is high and is sampled by the
panel at the falling edge; the odd beat is driven while ``panel_clk`` is
low and is sampled at the next rising edge. ``panel_de``,
``panel_hsync`` and ``panel_vsync`` change after the rising edge and are
sampled at the falling edge.

While ``test_mode`` is high, ``panel_clk`` keeps running, but every
``panel_data`` pin holds its even beat for the whole clock and changes only
after the rising edge. Pins ``[7:0]`` carry the scan chain outputs in that
mode.

Output delay is 4.5 ns of each 10 ns bit time against ``panel_clk`` at the
pins, into 10 pF.

Pixel packing
~~~~~~~~~~~~~

After rendering, each pixel at column ``x`` and row ``y`` of the picture
has 16 bits: green in [15:8] and, in [7:0], red where ``x + y`` is even and
blue where it is odd. Five pixels, in column order, form an 80-bit group,
the first pixel in bits [79:64]. A group is sent in 8 beats, bits [79:70]
first. Each line of a lane is ``ceil(SLICE_WIDTH / 5)`` = 103 groups (824
beats, 412 clocks); the last group carries pixels 510 and 511 and 48 zero
bits. Packing restarts at
every line.

Timing
~~~~~~

A line starts with ``H_SYNC`` clocks of ``panel_hsync``. ``panel_de`` rises
``H_BACK`` clocks after the line start and stays high for ``H_ACTIVE``
clocks on active lines. A frame starts with ``V_SYNC`` lines of
``panel_vsync``; active lines start ``V_BACK`` lines after the frame start.
``panel_vsync`` changes at line starts.

A frame is shown from its first line, and every active line of a shown
frame carries decoded data unless a lane runs dry (underflow). Once
``panel_de`` rises on a line it stays high for ``H_ACTIVE`` clocks, also
when a lane runs dry within the line or a core restart or BIST begins
during it. ``panel_data`` is zero from that clock to the end of the line,
and ``panel_de`` stays low on the remaining lines of the frame. Only
``rst_n`` and a panel restart, which hold the panel outputs in reset, end
a line early. After ``rst_n``, a restart or an underflow, ``panel_de``
stays low until a frame's first line can be shown from its start. The
panel-side timing runs freely whether or not a frame is shown.

Subpixel rendering
~~~~~~~~~~~~~~~~~~

Green passes through. Red and blue are filtered with a symmetric 3x3
kernel at every position where they are sent:

``out = clamp((C * p[x,y] + E * (p[x-1,y] + p[x+1,y] + p[x,y-1] + p[x,y+1])
+ K * (p[x-1,y-1] + p[x+1,y-1] + p[x-1,y+1] + p[x+1,y+1]) + 128) >> 8, 0, 255)``

with ``C``, ``E``, ``K`` the colour's centre, edge and corner weights.
Positions outside the picture take the nearest pixel inside it (edge
replication), at the picture's four edges only. Across the seams between
slices the neighbouring slice's pixels are used.

Frames
------

The panel owns frame timing. At each panel vsync at which the core is
idle (the previous frame decoded completely) the core does one of the
following:

- After a copy whose frame was put off (see below), it starts that frame
  if a rate buffer holds a chunk. A ``COMMIT`` that arrives after the
  put-off set's code 4 waits behind that frame, provided that you sent at
  least one chunk between the two ``COMMIT`` packets. Any chunk counts,
  also one of the frame before. The newer set is then copied only after
  the put-off frame has started, so send that frame's chunks before you
  wait for the newer set's code 4. If you sent none, the put-off set has
  no data, and the waiting set is copied in its place.
  Without a chunk and without a waiting set the frame stays put off.
- With a committed set waiting, it copies the set into the working
  registers and sends code 4. The frame starts right after the copy, or
  is put off to a later vsync.
- With no set waiting, it starts a frame only when a committed set has
  been taken since the core left reset and a rate buffer holds a chunk.
  An idle vsync without data starts nothing, so a ``COMMIT`` sent after a
  pause applies to the next frame.

A frame is put off when its set changed a panel timing value, that is,
when it wrote a register at 0x68 to 0x6F with bits 10:0 other than the
value held, and for the first set taken since the core left reset. The
panel runs a set's timing only from its next frame, so the first frame
decoded with a set is always shown in that set's panel timing. A set that
writes the panel timing registers with the values that they hold is not
put off, and you can rewrite the whole set for every frame at the full
frame rate.

Send a set's ``COMMIT`` before the first chunk of the frame that it is
meant for. A set that is waiting at an idle vsync applies to the frame
that starts there, also to chunks that arrived before its ``COMMIT``. Only
a put-off frame keeps the chunks that followed its own ``COMMIT``.

A vsync that arrives while a frame is still decoding is ignored.

Each frame consumes exactly ``V_ACTIVE`` chunks per slice. Chunks of the
next frame may be sent as soon as credits allow.

Status pins
-----------

============= ============================================ ===========================
Pin           ``bist_start`` low                           ``bist_start`` high
============= ============================================ ===========================
``status[0]`` frame active: high from the frame start       BIST done
              (see Frames) until every engine and renderer
              has finished the frame
``status[1]`` sticky error: link or decode                 BIST fail (valid with done)
============= ============================================ ===========================

The error flag is cleared by ``rst_n`` and by a core restart. ``status``
holds each new value for 4 ``clk_core`` cycles before it takes the next,
so neither bit changes again within 4 cycles of a change, and a change
that comes sooner shows up to 3 cycles late.

Resets
------

======================== ============== ===================================
Reset                    Minimum        Clears
======================== ============== ===================================
``rst_n`` low            100 ns         every domain; shadow and working
                                        registers; all FIFOs
``RESTART`` core         (internal)     decoders, renderers, rate buffers,
                                        shadow registers, host-to-core and
                                        core-to-panel FIFOs, error flag
``RESTART`` panel        (internal)     panel timing and lane FIFOs
======================== ============== ===================================

``rst_n`` asserts asynchronously and is released in each domain through a
synchronizer. A restart holds its domain in reset for 16 ``clk_core``
cycles and releases it the same way. A reset that reaches a FIFO in
another domain asserts there at that domain's clock, within three of its
cycles. While a domain is in reset it accepts
nothing at its ports: words on the host link are dropped, no credits
leave, and the panel outputs hold ``panel_de``, ``panel_hsync`` and
``panel_vsync`` low with ``panel_data`` at zero. Both sides of every FIFO
that touches a domain in reset are flushed, the read side first.

A core restart voids the rate buffers and every credit, then sends link
ready. Words still in the host-to-core FIFO when a core restart begins are
discarded without setting the error flag. A panel restart restarts panel
timing at the start of a frame with vsync, on the panel timing of the last
commit taken, so a ``RESTART`` 2 sent after code 4 runs that commit's
timing from its first frame. The core finishes its current frame and the
panel shows the next whole one.

Memory BIST
-----------

A rising ``bist_start`` holds the functional core in reset for as long as
it stays high, and runs a March C- test on all SRAMs in parallel at the
core clock. ``status[0]`` rises when the test is done, at the 5,151st
rising edge of ``clk_core`` after ``bist_start`` rises, or the 5,152nd when
the pin's synchronizer resolves late. ``status[1]`` then shows whether any
SRAM failed. The test overwrites every SRAM, so ``rst_n`` must be pulsed
before functional use resumes.

Scan
----

While ``test_mode`` is high, ``scan_en`` selects shift (1) or capture (0)
for every scan flop, and every clock gate stays open while it selects
shift. The chip registers ``scan_en`` on each rising edge of ``clk_core``
and its flops act on the registered level, so every level takes effect one
``clk_core`` period after the edge that registers it:

=================================== ========================================
``scan_en`` at rising edge n        Falling edge n + 1/2 and rising edge n + 1
=================================== ========================================
1                                   shift
0                                   capture
=================================== ========================================

``scan_en`` must therefore be stable one ``clk_core`` period before the
shift or capture edge that it governs. Like the other test pins it may
change from a rising edge of ``clk_core`` to 20 ns after it, and is taken
at the next rising edge. The falling-edge flops at the heads of the chains
act at the falling edge before each rising edge. While ``test_mode`` is low
the scan enable is held off whatever ``scan_en`` does.

Requests that meet
------------------

================================== =========================================
Case                               Outcome
================================== =========================================
demultiplexer write and engine     the engine read goes first; the write
read on one rate buffer cycle      waits one cycle
line-buffer read and write         fixed slots: read and write alternate,
                                   so they never meet
renderer memory read and write     fixed slots, one of each per pixel
``CONFIG`` during a frame          written to the shadow set only; takes
                                   effect at a later frame start after
                                   ``COMMIT``
``COMMIT`` during a frame          copied at the next frame start
``COMMIT`` after code 4 of a set   with a chunk sent between the two
whose frame is put off             ``COMMIT`` packets, the put-off frame
                                   starts first and the new set is copied
                                   at a later idle vsync; with none, the
                                   new set is copied in place of the
                                   put-off one
``CONFIG`` that writes a panel     the frame of its set is not put off
timing register with its own
value
a second ``COMMIT`` before code 4  ignored, with no error flag and no
                                   second code 4, if it reaches the core
                                   before code 4 leaves for the link
``RESTART`` inside a payload       taken as a payload word, so nothing
                                   restarts
core ``RESTART`` right behind a    that packet is lost with the rest of the
packet                             core's state; the host resends it after
                                   link ready
core restart with credits in       every credit is void; link ready and
flight                             full credits follow
``bist_start`` during traffic      the functional core is held in reset;
                                   SRAM contents are lost
================================== =========================================
