Slice decoder
=============

Each slice engine decodes one vertical slice of the picture (``SLICE_WIDTH``
= 1536 / ``SLICES`` pixels wide, as tall as the picture) from the VESA
Display Stream Compression 1.2a bit stream that the rate buffer holds. It
delivers 8-bit RGB pixels in raster order of the slice, one pixel every two
cycles of ``clk_core``. This document gives the decoding algorithm of the
supported subset as the standard states it, the choices made where the
subset needed one, the engine's pipeline and its faults, and what has been
verified. The reference model in ``model/dsc`` implements the same
algorithm in Python and is the golden reference for the RTL.

Supported subset
----------------

============================ ==============================================
Feature                      Setting
============================ ==============================================
Input format                 RGB 4:4:4, 8 bits per component
Bit rate                     8 bits per pixel, constant
Colour space                 YCoCg-R (Y 8 bits, Co and Cg 9 bits)
Slice                        ``SLICE_WIDTH`` x picture height, 1 to 1536 rows
Chunk                        one slice row, ``SLICE_WIDTH`` bytes
Substreams                   three (Y, Co, Cg), mux words of 48 bits
Prediction                   MMAP, left prediction on the first row,
                             midpoint; block prediction off
Indexed colour history       32 entries, 5-bit indices
Line buffer depth            full (8 bits for Y, 9 bits for Co and Cg)
Native 4:2:2 and 4:2:0       not supported
============================ ==============================================

Decoding algorithm
------------------

Groups and substreams
~~~~~~~~~~~~~~~~~~~~~

A slice row is cut into groups of three pixels. A 384-pixel row has 128
groups. A 512-pixel row has 171, and its last group has two pixels. Each
group is coded as three syntax elements, one for each component, and each
component has its own substream. The decoder keeps one funnel shifter per
substream. Before it parses a group, it checks the shifters in the order Y,
Co, Cg, and each shifter that holds fewer than 36 bits (the largest syntax
element) takes the next 48-bit mux word of the slice's bit stream. The
encoder keeps a balance FIFO per substream and emits mux words in exactly
that order, so the stream is the interleave that the decoder asks for. The
stream of a slice is ``PIC_HEIGHT`` chunks long, and zeros fill it after the
last mux word.

Entropy coding
~~~~~~~~~~~~~~

Each component of a group is coded with delta-size unit variable-length
coding. The unit has a predicted size: the size coded for the previous
group, ``(2 + s0 + s1 + 2 s2) / 4`` over its three required sizes, adjusted
by the change of the quantization level between the two groups and limited
to one less than the largest residual size (the component depth less the
quantization level). A unary prefix of zeros ended by a one gives how much
the size exceeds the prediction. The ending one is left out when the prefix
has its largest value. The three quantized residuals follow in two's
complement, each with the coded size.

A unit whose size equals the largest residual size uses midpoint
prediction. The luma prefix can also carry the escape code of the indexed
colour history, one more than its largest size. After a history-coded
group a single one stays in history mode, and every other luma prefix is
one longer. In a history-coded group the luma, Co and Cg substreams each
carry one 5-bit index, for the first, second and third pixel.

Every fourth group carries flatness information at the start of its luma
element. A group whose index in the slice leaves 3 after division by 4
carries one flag bit when its QP lies between ``FLATNESS_MIN_QP`` and
``FLATNESS_MAX_QP``. When that flag is set, the next group carries the
flatness type and the 2-bit position of the first flat group of its
supergroup. The type bit is sent only at QP 7 and above, and below QP 7 the
type is set to somewhat flat. A flat group takes the type last set, which
is very flat after a row's last group, as in the standard's decoder.

Quantization levels
~~~~~~~~~~~~~~~~~~~

===== == == == == == == == == == == == == == == == ==
QP    0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
Y     0  0  0  1  1  2  2  3  3  4  4  5  5  5  6  7
Co/Cg 0  1  2  2  3  3  4  4  5  5  6  6  7  8  8  8
===== == == == == == == == == == == == == == == == ==

Prediction and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``a`` be the last reconstructed pixel of the previous group (the
component's midpoint at the start of a row), and let ``c``, ``b``, ``d``,
``e`` be the pixels above positions ``x - 1`` to ``x + 2`` of a group that
starts at ``x``, with the row above replicated past both slice edges. Each
of them is blended towards the 1-2-1 filter of its neighbours, by at most
half a quantization step. At the start of a row the blended ``c`` is
``a``. With ``Q`` the quantization step and ``R0`` to ``R2`` the group's
quantized residuals, the MMAP predictions are:

* first pixel: ``a + b - c`` limited to ``[min(a, b), max(a, b)]``
* second pixel: ``a + d - c + R0 Q`` limited to the range of ``a``, ``b``, ``d``
* third pixel: ``a + e - c + (R0 + R1) Q`` limited to the range of ``a``,
  ``b``, ``d``, ``e``

On the first row of the slice the predictions are ``a``, ``a + R0 Q`` and
``a + (R0 + R1) Q``, limited to the component range. Midpoint prediction
uses half the component range plus the low quantization bits of the
previous group's last pixel. Each pixel is its prediction plus ``R Q``,
limited to the component range. The output is converted from YCoCg-R to
RGB and limited to 0 to 255.

Indexed colour history
~~~~~~~~~~~~~~~~~~~~~~

The history holds 32 reconstructed pixels, most recent first. On every row
after the first, indices 25 to 31 name the seven pixels above the group,
from ``x - 2`` onwards, with the window moved inwards at the slice edges.
When the next group starts, the three pixels of a group are inserted in
turn as most recent. A pixel of a history-coded group moves its first
matching entry to the front. Any other pixel takes the first empty entry,
or pushes out the oldest one. On rows after the first, only entries 0 to
24 take part. The history is emptied at the start of the slice and, since
a slice is narrower than the picture, at the start of every row, so the
last group of a row is never inserted.

Rate control
~~~~~~~~~~~~

Rate control runs after each group and sets the QP of the group after the
next one. The buffer model adds each group's coded bits and, from pixel
``INITIAL_XMIT_DELAY`` on, removes 8 bits per pixel. The offset
``rcXformOffset`` starts at ``INITIAL_OFFSET`` and moves each group by the
first-row, later-row and slice offsets (11 fraction bits) and, during the
initial delay, by the bits not yet removed. It is held at ``FINAL_OFFSET``
once it has fallen below it. The scale starts at ``INITIAL_SCALE_VALUE``,
falls by one every ``SCALE_DECREMENT_INTERVAL`` groups on the first row
down to 8, and rises from 9 by one every ``SCALE_INCREMENT_INTERVAL``
groups once the offset turns positive after the delay. The scaled model
fullness selects one of the 15 ranges by the 14 thresholds, and the range
of the previous group gives the QP limits and the bits-per-group offset.

The QP follows the DSC 1.2a short-term rules in this order: buffer below
192 bits gives the range minimum; the bit-save state (two groups of three
midpoint units, or a history-coded group, on rows after the first while no
flat group is signalled) holds or raises the QP; a group of three bits
lowers it, with the minimum relaxed by 4; a group under the target less
``RC_TGT_OFFSET_LO`` lowers it; a group over the target plus
``RC_TGT_OFFSET_HI`` with at least 64 bits buffered raises it by half the
excess, subject to the edge factor and the increment limits. The result is
limited to the range, and a buffer within 172 bits of the model size forces
the largest QP of range 14. After each group, a signalled flat group lowers
the QP by 4 (somewhat flat, or QP below 7) or sets it to 1 (very flat), and
the last group of every row counts as very flat.

Choices in this subset
----------------------

The subset may differ from the standard in these points, which were decided
where the public descriptions of DSC 1.2a did not settle them:

* Chroma offsets: Co and Cg carry an offset of 256, so that they are
  unsigned 9-bit values.
* The line buffer keeps every bit of the reconstructed pixels.
* ``FIRST_LINE_BPG_OFFSET`` follows the picture height: ``12 + ceil(9
  min(34, H - 8) / 100)`` for ``H`` of 8 and more, else ``2 (H - 1)``.
* At 8 bits per pixel a chunk holds exactly a row's budget, so the
  end-of-chunk adjustment of the buffer model is zero and is not computed.
* The flatness constants are fixed: very-flat QP 1, somewhat-flat step 4,
  type threshold QP 7.
* With the recommended parameters, a picture of one row whose content is
  as busy as noise overflows the rate model, and the encoder refuses it.
  The decoder handles any valid stream of one row.

No VESA conformance stream is available, so none was run. The model was
checked only against its own encoder.

Slice engine
------------

Pipeline
~~~~~~~~

The engine works in windows of six cycles. In window ``w`` the entropy
decoder (``substream_demux``) parses group ``w``, while group ``w - 1`` is
reconstructed (``pixel_predictor`` and ``color_history``). A frame starts
with one cycle that loads the first luma mux word and ends with one window
that empties the pipeline. At 512 pixels the window that reconstructs a
row's two-pixel group has phases 0 to 3 only, so a row takes 170 x 6 + 4 =
1,024 cycles.

===== ================================ ================================= ==================================
Phase Entropy decoder (group w)        Reconstruction (group w - 1)      History and line buffer
===== ================================ ================================= ==================================
0     luma predicted sizes; Co mux     predict pixel 0                   insert pixel 2 of group w - 2;
      word; hold luma prefix bits                                        write it
1     Cg mux word; luma prefix and     reconstruct pixel 0               look up index 0; read ahead
      flatness bits; chroma predicted
      sizes; hold chroma prefix bits
2     luma residuals or index 0;       predict pixel 1                   look up index 1; write pixel 0
      chroma prefixes or indices
3     chroma residuals; luma           reconstruct pixel 1               look up index 2; read ahead
      residuals sized; luma mux word
      of group w + 1
4     chroma residuals sized           predict pixel 2; blends c and b   insert pixel 0; write pixel 1
                                       of group w
5                                      reconstruct pixel 2; blends d     insert pixel 1; read ahead
                                       and e of group w
===== ================================ ================================= ==================================

The reconstruction loop is two cycles: the last pixel of a group, its
history lookup and the above-row pixels reach the prediction of the next
group's first pixel in the following cycle. In the four-cycle window the
blends of the next row's first group are formed in phases 2 and 3, after
the two-pixel group's last use of the blend registers, and the history is
cleared as phase 0 of the next window is entered. The chroma residuals of
the group parsed in that window are sized in phase 0 of the next one.

Each unit reads its three residuals in one step, from a 27-bit span of its
funnel, so that a group's parse ends in phase 3. Every step that reads a
prefix takes its ten bits from a register loaded in the phase before, so
the funnel shift is not in the prefix and pointer loop. Cg takes its mux
word in that phase, and its bits are then taken from the refilled words.
The group being reconstructed reads its third residuals in phase 4, after
the next group has replaced them, from a copy taken in the phase of the
new residual step.

Rate control does not keep to the window. Its offset steps (scale,
throttle and transform offset) need nothing from the coded bits, so they
follow the parse of each group in phases 1 to 3. The group's bit count is
taken at the advance after its chroma residuals, and its size and activity
one advance later. The fullness, target, QP and flatness steps then follow
on consecutive advances: phases 5, 0, 1 and 2 after a six-cycle window, and
phases 1 to 4 after the four-cycle one. The flatness step adjusts the QP
by the group being parsed and gives the QP of the group after it, which
the decoder takes over at the window end. The range multiply forms two
partial products of three scale bits in the QP step, adds them in the
flatness step and takes the range one advance later, before the next
group's target step.

Size prediction is a loop of four registers in each substream (adjusted
size, size, residuals, predicted size), so it fits in the four-cycle
window. The QP loop runs from a group's QP through its parse and rate
control to the QP of the group two after it. It has ten registers, which
fit in a four-cycle window and the six-cycle window next to it.

The previous row lives in ``u_lb_mem`` (512 words of 32 bits, Y in
[25:18], Co in [17:9], Cg in [8:0]). Writes take the even phases and reads
the odd ones, so they never meet. Each read runs eight to ten pixels ahead
of the group being reconstructed, crosses into the next row at the row end,
and its data is shifted two phases later into a 13-entry window of the row
above. The 32-entry history is in flops, with one clock gate per entry.

Every line-buffer request (``req``, ``we``, ``addr``, ``wdata``) comes
straight from a rising-edge register, because ``sram_sp`` captures it on the
falling edge. The request is registered in the cycle that ends the phase
before its slot, so it leaves in the first cycle of its phase whether or
not the engine stalls there. After a stall in an odd phase, the next read
can therefore land before the window has taken the one before it. The
engine keeps the word that the new read replaces and shifts that one in.
Each history insert is staged in the phase before it in the same way.

The history's insert and clear strobes are registers, set as their phase is
entered, so an insert or clear acts in the first cycle of its phase even
when the engine stalls there. The entry clock gates then see only the
compare and the first-match search. The stall logic arrives late in the
cycle, and a clock gate sees the clock about 1 ns before the flops that
launch its enable, so the stall logic is kept off the gates' enables.
Nothing reads the history in phases 4, 5 and 0, so an insert that lands
early in a stalled phase gives the same results.

Stream and frame
~~~~~~~~~~~~~~~~

A frame takes exactly ``PIC_HEIGHT`` x ``CHUNK_WORDS`` rate-buffer words.
The first bit of the stream is bit 63 of the first word. A 128-bit gearbox
turns the words into mux words and accepts a word whenever it has room.
Once the last group is parsed, the words left of the frame are taken and
dropped. ``frame_done`` is high from reset and after the last pixel has
left and the last word has been taken, until the next ``frame_start``.
``rb_ready`` is low while ``frame_done`` is high.

The engine stalls as a whole when a mux word is needed and the gearbox is
empty, and when its two-entry output queue is full. Both conditions come
from registers. With no stalls at either port it delivers a pixel every two
cycles with no gap between groups or rows, also at 512 pixels, where the
two-pixel group's window takes four cycles. The stream can ask for up to
three mux words in a group, so a busy region holds this rate only if the
rate buffer supplies a word about every four cycles.

Decode faults
~~~~~~~~~~~~~

``decode_error`` pulses for one cycle on each of these faults. The engine
goes on to the end of the frame: it takes the frame's words and delivers
every pixel, but the pixels after a fault are undefined.

================================= =========================================
Fault                             Detected when
================================= =========================================
funnel shifter underrun           a syntax element needs more bits than
                                  its shifter holds
stream overrun                    a mux word is needed after the frame's
                                  last word
empty history entry               a history index names an entry that holds
                                  no pixel
rate model overflow               the scaled model fullness exceeds zero
buffer underflow                  the buffer model falls below zero
================================= =========================================

The reference model reports the same faults in the list that
``decode_slice`` fills, except the underrun, where it stops with
``DecodeError``.

Reference model
---------------

``model/dsc`` provides:

======================================= ===================================================
Function                                Result
======================================= ===================================================
``default_params(pic_height, width)``   recommended parameter set, derived values included
``encode_slice(pixels, params)``        ``pic_height x chunk_bytes`` bytes
``decode_slice(data, params, trace)``   RGB rows; ``trace`` gets one record per group
                                        (QP, mode, midpoint units, indices, bits,
                                        buffer fullness, range, YCoCg pixels)
``registers(params)``                   register values at 0x00 to 0x5F
``params_from_registers(values)``       the parameter set that the engine sees
======================================= ===================================================

Run ``python3 -m dsc.roundtrip 1 2 3 8 33`` in ``model/`` to encode and
decode noise, gradients, flat areas, small palettes, text-like pictures and
a mix, at both slice widths. Every decoded picture must equal the encoder's
own reconstruction bit for bit.

Verification
------------

``tests/engine/run.sh`` writes the test streams with
``tests/engine/make_cases.py``, builds the bench with Icarus Verilog and the
kit's SRAM and clock-gate models, and compares every pixel with the model's
decoder. Each case is run once without stalls and once with 30% random
stalls on both ``rb_valid`` and ``pix_ready``, for 4 slices (384 pixels)
and for 3 slices (512 pixels, with the design package rebuilt in the build
folder). The bench also checks the word count of each frame,
``frame_done`` after reset and the absence of ``decode_error``. A last run
damages four words of a stream and must see ``decode_error`` and
mismatching pixels. With ``FULL=1`` the runner adds two full-height frames
at each width, without stalls, which take about ten minutes each. ``tests/engine/synth.sh`` gives the cell count.
``tests/engine/timing.sh`` maps the engine for speed (ABC at 8.333 ns with
its buffering and sizing), buffers it with OpenROAD and reports the worst
register arrival of each unit at the slow corner without wires, with a 5%
derate. With ``TOP`` set to a unit it maps that unit alone, and it writes
the worst arrival of every register to a file for comparison.

============================== ===============================================
Check                          Result
============================== ===============================================
Model round trip               57 pictures exact; 3 one-row pictures refused
                               by the encoder (rate model overflow)
Engine, 4 cases x 2 frames,    mixed8, noise6, flat7, long40: every pixel
384 and 512 pixels             matches, with and without stalls (16 runs)
Full-height frame, 512 pixels, mixed and noise pictures: all 786,432
1536 rows, no stalls           pixels match, 1,572,888 and 1,572,881 cycles
                               a frame (1,575,957 before the four-cycle
                               window). At 384 pixels both match as well,
                               1,179,665 cycles a frame.
Throughput without stalls      2.000 cycles per pixel at 384 and 512
                               pixels, first to last pixel (2.003 at 512
                               before the four-cycle window)
Throughput with 30% stalls     2.12 to 2.15 cycles per pixel
Corrupted expected pixel       detected, runner exits 1
Damaged stream                 decode_error raised, pixels mismatch, the
                               next frame decodes correctly
Cell count (Yosys, SRAM as a   21,955 cells at 512 pixels, 3,678 flops
black box)                     (20,521 and 3,656 before the four-cycle
                               window)
Cell count (flow synthesis,    25,991 cells at 512 pixels without buffers
engine alone)                  and ties (27,902 before), not repeated since
                               the paths were pipelined
Setup at slow corner, no wire  worst slack +0.46 ns at 512 pixels after
load (OpenROAD, 5% derate,     resizing and buffering with a 0.5 ns margin,
0.25 ns uncertainty)           and +2.69 ns into the line-buffer launch
                               registers, before the paths were pipelined
Register-to-register arrival,  5.40 ns at most, in the prediction blends
slow corner, no wire load      (6.77 ns before the four-cycle window, in
(``tests/engine/timing.sh``)   the history insert). Mapped alone, the
                               entropy decoder reaches 4.31 ns, rate
                               control 5.72 and the predictor 4.67 (4.43,
                               5.83 and 5.00 before). 187 endpoints arrive
                               after 5.0 ns (600 before)
============================== ===============================================

Known differences
-----------------

The engine matches the model in every run listed above. These shortfalls
remain:

* The engine synthesizes to about three times the planned 6,500 cells. In
  the flow's synthesis the prediction datapath takes about 8,200 cells, the
  entropy decoder 6,400, the history 4,900, rate control 4,500 and the
  working registers with the colour conversion 1,900.
* Without wires and without resizing, paths still arrive after the 5.0 ns
  that leaves room for wires on the chip. ABC's mapping of the whole
  engine moves unchanged paths by up to 1.5 ns from one netlist to the
  next: the history insert of a group's third pixel in phase 0 read 6.77
  ns on the RTL before the four-cycle window and 5.23 ns after, with the
  same logic. That pixel is reconstructed only in phase 5 and must be in
  the history before the next group's first lookup in phase 1, so the
  insert cannot move to another phase without changing the window.
* The 384-pixel build was simulated but not synthesized since the changes.
* No gate-level simulation was run.
