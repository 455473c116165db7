SRAM interface registers and SRAM backs (trials trial-snap to trial-buffers)
============================================================================

Three rules of the floorplan check missed on every build of the redrawn
floorplan: the SRAM interface registers at the pin edge (``registers``), no
slice behind its own SRAM (``pin_side``) and every unit kept in its region
(``regions_kept``). The trials here take the first two to their causes on
the grid database of ``full-6e48aad``. Each ran the placement, scan, tree and
route-preparation stages on 4 threads, and the floorplan check
(``scripts/check_floorplan.tcl``) read each trial's scan database.

Causes
------

The SRAM interface cells are placed in strips along each pin edge and held
there through the timing-driven rounds (F14), and the check found them in
their strips (97 to 99% of ``sram_spr_*`` inside). The strips run the whole
784 um of an edge, though, and placement in the regions put each input
register where its logic pulled it along the strip. In ``full-6e48aad``
spr_mem 2's data inputs 54 to 63 stood 35 to 50 um from the edge but up to
290 um to the west of their pins:

.. code-block:: text

   A_DIN[61] u_core/g_slice[2].u_spr_render/u_spr_mem.din_n[61]  pin (2644,754) flop (2361,807) d 336 region sram_spr_2
   A_DIN[58] u_core/g_slice[2].u_spr_render/u_spr_mem.din_n[58]  pin (2610,754) flop (2319,795) d 332 region sram_spr_2

Each SRAM data output drives a buffer inserted at its pin, but the pin lies
on the halo's inner edge, so legalization put the buffer beyond the halo
wherever the strip left room, up to 100 um from its pin at rb_mem 0. Later
stages legalized the buffers again round the tree and hold cells, and by
the route preparation their nets spanned up to 216 um:

.. code-block:: text

   A_DOUT[32] pin (985,1570) sg13g2_buf_4(985,1671)     span 109 um at the scan stage

Behind four SRAMs the timing-driven rounds spread the SRAM's own slice:
engine 0 behind rb_mem 0 (1,060 cells within 200 um) and lb_mem 0 (327),
engine 0 and renderer 0 behind spr_mem 0 (358), engine 2 behind spr_mem 2
(938). Behind lb_mem 0 and spr_mem 2 stood only engine cells. Behind
rb_mem 0 stood the demultiplexer and host receiver as well, and behind
spr_mem 0 lane 0 of the panel formatter (1,057 cells).

Trials
------

- ``trial-snap``: before the timing-driven rounds, each input register
  over 120 um from its nearest pin moves to that pin's column with the
  buffers between them, and each load of a data output to its pin's column.
  All of them stay held through the rounds. The backs of lb_mem 0 and
  spr_mem 2 are blocked from the halo to the core edge while the rounds run.
- ``trial-backs``: the registers moved at 100 um, the backs of all nine
  SRAMs blocked up to 230 um (5,429 cells already there held, lanes 0 and
  1, the demultiplexer and host receiver among them), and each output
  buffer inserted at the first row beyond the halo.
- ``trial-four``: the backs of the four SRAMs that missed, with the 3,043
  cells already there held, and the output buffers fixed as below.
- ``trial-buffers``: ``trial-snap`` with registers moved at 100 um, and
  each output buffer fixed in the first row beyond the 30 um halo on its
  pin's column, so that legalization places the rest round it.

.. list-table:: Slow corner, clk_core between registers (flow's estimate), and the floorplan check on each scan database
   :header-rows: 1

   * - Trial
     - Placement
     - Trees
     - Global route, after repair
     - Input registers beyond 150 um
     - Widest A_DOUT net
     - Slice cells behind their SRAM
   * - ``full-6e48aad`` (8 threads)
     - +0.026 ns, TNS -99.4
     - -0.221 ns, TNS -55.7
     - -0.047 ns, TNS -45.3, 0 overflow
     - 60 at six SRAMs, worst 335 um
     - 134 um (216 um at the route preparation)
     - rb_mem 0 1,060, lb_mem 0 327, spr_mem 0 358, spr_mem 2 938
   * - ``trial-snap``
     - -0.327 ns, TNS -120.4
     - -0.986 ns, TNS -55.4
     - -0.113 ns, TNS -40.4, 0 overflow
     - 2 at rb_mem 1, worst 160 um
     - 109 um
     - rb_mem 0 1,029, spr_mem 0 225, the others 0 to 5
   * - ``trial-backs``
     - -0.040 ns, TNS -103.9
     - stopped (DPL-0036)
     - not run
     - none, worst 114 um
     - 125 um
     - none over 1% (worst 7 of 1,931 at rb_mem 2)
   * - ``trial-four``
     - stopped (GPL-0305)
     - not run
     - not run
     - not measured
     - not measured
     - not measured
   * - ``trial-buffers``
     - -0.136 ns, TNS -100.0
     - -0.131 ns, TNS -53.9
     - -0.336 ns, TNS -43.3, 0 overflow
     - none, worst 115 um
     - 41 um
     - rb_mem 0 1,059, spr_mem 0 219, the others 0 to 5

Moving the registers to their pins cost the placement little once the
trees were built, and fixing each output buffer beyond the halo kept every
A_DOUT net under 41 um. Blocking every back kept every slice off the backs
of its SRAMs, but holding the cells already there kept lane 1 at the
density of placement in its region, and the tree stage could not place one
of its FIFO cells (``DPL-0036`` on
``u_panel_fmt/g_fifo[1].u_lane_fifo.u_async_fifo.storage[9][27]``, no
site within 500 sites and 100 rows). Blocking only the four backs that
missed stopped the timing-driven rounds instead: the held cells' own
overlap left an overflow of 0.103 that the rounds could not take below
their target of 0.10, and after about 2,700 iterations the placer stopped:

.. code-block:: text

   2730 |   0.1034 |  6.010662e+07 |   +0.23% |  5.46e+30 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

A ``make signoff`` of that configuration on 8 threads stopped at the same
place, and the commit was not kept.

``trial-buffers`` is adopted: flow/place.tcl moves the input registers and
blocks the backs of lb_mem 0 and spr_mem 2, and flow/place_repair.tcl fixes
the output buffers. Its worst path at the route preparation is renderer 0's
filter into its buffer entries (-0.336 ns, ``sg13g2_a221oi_1`` and
``sg13g2_nand2_1`` driving 52 and 71 fF), not an SRAM path. rb_mem 0 and
spr_mem 0 keep slice cells behind them, since their backs hold the
demultiplexer, the host receiver and lane 0.

CI placement
------------

With the engine's four-cycle window (``rtl-engine-line-3``), the CI flow
of 6b70d6f (placement without setup repair) gave these rules:

.. code-block:: text

   ok   registers ... u_rb_mem ... 88 input flops, 0 beyond 150 um (worst 121 um), A_DOUT spans up to 41 um (limit 80 um)
   ok   registers ... g_slice[2].u_spr_render/u_spr_mem ... 90 input flops, 0 beyond 150 um (worst 127 um), A_DOUT spans up to 39 um
   MISS pin_side ... g_slice[0].u_rate_buffer/u_rb_mem ... slice 0: 3754 cells beyond the pin edge, 1400 beyond the opposite edge
   MISS pin_side ... g_slice[0].u_spr_render/u_spr_mem ... slice 0: 3512 cells beyond the pin edge, 637 beyond the opposite edge
   MISS pin_side ... g_slice[1].u_slice_engine/u_lb_mem ... slice 1: 1953 cells beyond the pin edge, 167 beyond the opposite edge
   MISS pin_side ... g_slice[1].u_spr_render/u_spr_mem ... slice 1: 3701 cells beyond the pin edge, 151 beyond the opposite edge
   MISS utilization                  53.8% (52% +-1), repair cells 187564 um2 on top

The registers rule passes at all nine SRAMs, and lb_mem 0 and spr_mem 2
have no slice behind them. Slice 1 now spreads behind lb_mem 1 and
spr_mem 1, which it did not on the CI placement of 600ff0d, so blocking a
back moves part of the spill to another. The larger engine takes the
utilization over its band (52.7% on the CI placement of 600ff0d).

Utilization
-----------

The floorplan check summed the placed database, where placement repair
has already resized synthesized cells, while the specification counts the
synthesized cells as synthesized, with scan flops and spare cells, and the
checklist reads them from the scan-replaced database before placement.
The two figures for the same RTL stood about 1% apart (53.8% and 52.85%).
The check now takes the figure from the checklist's script on the scan
database beside the placed one, and shows the placed sum beside it. On
the placement of 3bb26c9 (``full-3bb26c9``'s ``dft.odb``):

.. code-block:: text

   ok   utilization                  52.85% (52% +-1) on scan.odb; placed 53.8% with repair's resizing, repair cells 187843 um2 on top

Given the final database of ``full-b54fa7d``, which holds the spare cells,
as the synthesized database, the row gives no figure and the check fails
(build folder shortened):

.. code-block:: text

   MISS utilization                  no figure from .../hydrangea/final/6_final.odb: FAIL --before-spares given, but the database holds 5488 spare cells
   Floorplan check: 1 misses, 5 more listed as open items

Not checked
-----------

The check read the full flow's scan database of each trial, not the CI
placement on which ``make test`` runs it. The trials ran on 4 threads and
``full-6e48aad`` on 8. A ``make signoff`` of ``trial-buffers``' commit on
8 threads read the same placement and tree figures as the trial, and was
stopped after its tree stage to make room for the build with the engine's
four-cycle window. Whether an overflow
target above the held cells' floor would let ``trial-four`` converge was
not tried, since it would stop every timing-driven round at a looser
spread.
