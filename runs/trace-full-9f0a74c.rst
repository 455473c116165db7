Timing misses of full-9f0a74c traced
====================================

Sign-off of ``full-9f0a74c`` failed on two output setup misses at the slow
corner in func and bist, ``panel_data[9]`` (-0.598 ns) and
``panel_data[1]`` (-0.007 ns), and on the capture port skew of
``clk_scan`` (1.2165 ns against 1.2). This trace read the build's
databases and sign-off's extraction and changed no flow script, constraint
or RTL.

The figures below come from the OpenROAD 26Q2 sessions of this trace
(``trace-full-9f0a74c``) on sign-off's copy of the final database, with
sign-off's slow or fast extraction (read after its ``*DIVIDER |``), the
corner's Liberty as sign-off lists it, the mode's SDC from
``constraints/`` and every clock propagated. They give sign-off's figures back:

.. code-block:: text

   panel_data[9]   -0.5982 slack (VIOLATED)        sign-off -0.598243
   panel_data[1]   -0.0074 slack (VIOLATED)        sign-off -0.007363
   valid_capture CLK 1.9306 late, 1.8386 without the 5% derate      sign-off 1.838
   mean over 18,027 register clock pins 3.0523                      sign-off 3.055

panel_data[9]
-------------

The failing path of each DDR bit starts at the clock, not at a launch flop.
The falling edge of ``clk_panel`` passes its input pad in 1.329 ns (the
rising capture edge in 0.133 ns), runs down the panel tree to the bit's
select ``u_ddr_out.g_bit[9].u_select`` and the data mux's S input, then
through the chain and the pad, and is captured at the rising edge of
``panel_clk`` with no reconvergence credit. The paths from
``even_launch[9]`` and ``odd_launch[9]`` keep +1.04 and +0.99 ns. The
chain's cells stand 350 to 550 um from the pad's ``c2p`` pin at (1615,
2913) um, and its nets add 2,188 um of route after the 684 um from the
mux, where the mux's route to the pad was 472 um at the route stage:

.. list-table:: Path of panel_data[9] at sign-off, slow corner
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - To ``c2p`` (um)
     - Net driven, routed (um)
     - Load (fF)
     - Delay with wire (ns)
   * - ``g_bit[9].u_mux``
     - mux2_2
     - 1976, 2803
     - 472
     - 684
     - 120
     - 0.539
   * - ``output_delay_panel_data_9_0``
     - buf_4
     - 1418, 2686
     - 424
     - 674
     - 128
     - 0.481
   * - ``output_delay_panel_data_9_1``
     - dlygate4sd3_1
     - 1963, 2807
     - 455
     - 71
     - 14
     - 0.754
   * - ``output_delay_panel_data_9_2``
     - dlygate4sd3_1
     - 1931, 2773
     - 456
     - 288
     - 51
     - 0.887
   * - ``output_delay_panel_data_9_3``
     - dlygate4sd1_1
     - 1734, 2686
     - 347
     - 615
     - 131
     - 0.929
   * - ``output_delay_panel_data_9_4``
     - buf_4
     - 1215, 2769
     - 544
     - 541
     - 90
     - 0.549

Set against ``panel_data[1]``, whose chain cells stand within 10 um of each
other at the core edge in front of its pad (0.60 ns for each
dlygate4sd3_1, 0.21 ns for the pad buffer), the scattered chain costs about
1.6 ns. That figure is read off the two reports and was
not timed on a layout.

The ECO puts every chain cell at (1615, 2804.5) um and legalises it there.
In front of lane 0's east pads the core has only 34 rows (130 um) between
the core edge and the blockage of the north SRAMs (slice 0's ``lb_mem`` and
``spr_mem`` and slice 1's ``spr_mem``, x 560 to 2,670 um, up to y 2,678.5
um), and these rows were full by stage:

.. list-table:: Cells in the rows above the SRAMs, x 1,415 to 1,815 um, fillers left out
   :header-rows: 1

   * - Database
     - Rows used
     - Added
   * - ``place.odb``
     - 71.0%
     - lane 0's FIFO and the formatter's read logic (64.8% alone)
   * - ``cts.odb``
     - 84.4%
     - tree buffers, scan enable tree, spares, clock splits, hold cells
   * - ``route_prep.odb``
     - 89.3%
     - 305 decap cells
   * - ``eco_outputs.odb``
     - 91.3%
     - ``ecolate`` buffers and hold cells of the ECO's first round

The timing-driven rounds drop the lane regions (``floorplan_regions_kept``
in ``signoff/pending``), and lane 0's cells moved east towards the DDR
outputs at x 1,900 to 2,000 um. At placement their median x is 1,628 um and
20% of them stand in lane 0's region (x 621 to 1,373 um), while the rows
from x 420 to 900 um hold 8% or less at every stage. Since every stage
pads its cells by one site each side, the room left near the pad is in
slivers. In x 1,215 to 2,015 um of ``eco_outputs.odb``, without the chain
cells, 1,952 gaps are 2 sites wide, and between x 1,400 and 1,887 um no
gap takes a dlygate4sd3_1 (8 sites) except the four that chain cells of
``panel_data[9]`` and ``[10]`` fill.
``route.odb`` still had 29 gaps of 9 sites or more in x 1,415 to 1,815 um.
The ECO's first round filled all of them before the chains were chosen: 29
``ecolate`` buf_8 of ``flow/late_clock.tcl`` took 181 um of them and 17 hold
delay cells took 73 um. The chain legalisation then read (``eco.log``):

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0035]  output_delay_panel_data_9_0
   [ERROR DPL-0036] Detailed placement failed.
   [INFO DPL-0005] Max displacement: +/- 4166 sites horizontally, +/- 105 rows vertically.
   max displacement          347.4 u

In the wider search each cell took the nearest gap on its own, in the
clusters at x 1,200 um and x 1,930 to 1,970 um. The chains of
``panel_data[8]`` (300 um west of its pad) and ``panel_data[10]`` (spread
over 330 um) went the same way and meet at +0.104 and +0.192 ns. Note that
``detailed_placement -max_displacement {2000 400}`` is read in microns, as
the log shows, not as the 2,000 sites and 400 rows that
``flow/eco_outputs.tcl``, ``flow/eco.tcl`` and the build's record
state.

The proposed fix reserves the chain sites at the floorplan. In
``flow/floorplan.tcl``, after the pads are placed, a hard placement
blockage of 24 um on two rows goes at the point of the core edge that
``insert_output_chain`` aims at, for each of the 31 ports that get a chain
(``panel_data[0]`` to ``[29]`` and ``host_credit``). That is 100 sites
against the 50 of the longest chain (two buf_4 and four dlygate4sd3_1).
``flow/place.tcl`` lifts every blockage while it places in the regions and
restores it before the timing-driven rounds, so the boxes come back with
the SRAM halos, and the legalisations, the decaps of route preparation and
the ECO's first round keep out of them. ``flow/eco_outputs.tcl`` deletes a
port's box just before it inserts that port's chain, which can then
legalise within the default reach. It holds on another netlist because
the boxes follow only the pad ring and the core outline, which the
floorplan fixes for every netlist, and not where the timing-driven rounds
put the logic or how many cells the later stages add. The 31 boxes take
about 5,600 um2 (0.1% of the core).

panel_data[1]
-------------

The ECO's port table and sign-off time the same path with the same
constraints. ``flow/eco_ports.tcl``, run in this trace on the ECO's final
database (``eco.odb``) and its final extraction (``eco_slow.spef``), reads
sign-off's setup slack on all 31 timed ports with a largest difference of
0.000 ns, -0.598 ns at ``panel_data[9]`` and -0.007 ns at
``panel_data[1]``. The corner, clock latency (``panel_clk`` reaches its pin
1.6 ps apart in the two reports), derates, the clock-as-data path through
the DDR select (no reconvergence credit in either) and the 10 pF loads are
therefore not the cause. The difference lies in what the ECO's table
measured. It ran on ``eco_outputs.odb`` with the first round's extraction,
in which ``chain_spef`` takes the data mux's route to the pad's ``c2p`` as
its route to the chain's first cell, and every chain net is a lumped
capacitance over its half perimeter, without resistance (``Chains: 166
nets, 166 estimated over 9549 um``). The second round then routes again
every net that a chain changed.

.. list-table:: panel_data[1] at the slow corner, arrival in ns
   :header-rows: 1

   * - Point
     - ECO's table
     - Sign-off
   * - DDR select output (``u_select/X``)
     - 13.915
     - 13.916
   * - DDR mux output (``g_bit[1].u_mux/X``)
     - 14.168
     - 14.169
   * - test multiplexer ``_6_`` output
     - 14.654 (140 fF, edge 0.45 ns)
     - 14.902 (284 fF, edge 0.90 ns)
   * - chain entry output (``output_delay_panel_data_1_0/X``)
     - 15.016
     - 15.484
   * - pad buffer output (``output_delay_panel_data_1_4/X``)
     - 17.057
     - 17.507
   * - ``panel_data[1]``
     - 21.392
     - 21.842
   * - required
     - 21.833
     - 21.834
   * - slack
     - +0.440
     - -0.007

Nearly all of the 0.447 ns is ``panel_data_pad[1]``, the 1.4 mm net from
the top-level test multiplexer ``_6_`` beside the DDR muxes (x 1,895 um) to
the chain beside the pad (x 482 um). In the first round it ran 1,527 um to
the ``c2p`` pin with 0.1214 pF to ground and 0.0001 pF of coupling. The
second round routed it 1,414 um to the chain with 0.1197 pF to ground and
0.1302 pF of coupling, 0.1215 pF of it to ``panel_data_pad[3]``, since it
laid lane 0's eight test multiplexer nets side by side (the slow corner
scales all of these by 1.12). OpenSTA counts coupling as load, so the edge
at the chain's entry doubled.

.. list-table:: Lane 0's test multiplexer nets, first round and final extraction
   :header-rows: 1

   * - Net
     - Ground, coupling (pF), first round
     - Ground, coupling (pF), final
     - Setup slack (ns), ECO's table and sign-off
   * - ``panel_data_pad[0]``
     - 0.1286, 0.0005
     - 0.1224, 0.0117
     - +0.514, +0.529
   * - ``panel_data_pad[1]``
     - 0.1214, 0.0001
     - 0.1197, 0.1302
     - +0.440, -0.007
   * - ``panel_data_pad[2]``
     - 0.1048, 0.0001
     - 0.1067, 0.1160
     - +0.531, +0.126
   * - ``panel_data_pad[3]``
     - 0.0859, 0.0759
     - 0.0740, 0.1217
     - +0.301, +0.212
   * - ``panel_data_pad[4]``
     - 0.0885, 0.0003
     - 0.0615, 0.1105
     - +0.549, +0.266
   * - ``panel_data_pad[5]``
     - 0.0714, 0.0001
     - 0.0625, 0.0486
     - +0.613, +0.488
   * - ``panel_data_pad[6]``
     - 0.0515, 0.0759
     - 0.0668, 0.0471
     - +0.401, +0.483
   * - ``panel_data_pad[7]``
     - 0.0561, 0.0000
     - 0.0539, 0.0843
     - +0.438, +0.184

At ``panel_data[9]`` the same two effects make up its 0.251 ns: the mux's
route grew from 473 to 684 um (84 to 116 fF), and the chain's routed nets
carry more than their estimates, with resistance (the net of
``output_delay_panel_data_9_3``, estimated at 108 fF, is 131 fF routed with
0.035 ns of wire delay). At sign-off eight ports are below the ECO's setup
target of 0.25 ns (``panel_data[9]``, ``[1]``, ``[8]``, ``[2]``, ``[7]``,
``[10]``, ``[3]`` and ``[28]``), where its table showed one.

The proposed fix measures the ports again once the chains are routed.
``flow/eco.tcl`` already extracts the final layout ("Judge the result on
its own extraction"), and ``measure_outputs`` on ``eco.odb`` with that
extraction, without ``chain_spef`` and without estimates, gives sign-off's
figures, as run here. A port below its target can then stop the ECO or be
listed, rather than pass on figures from before its routes. To keep the
second round from bundling the long test multiplexer nets, those nets could
take a non-default rule with double spacing before that round routes them.
That part was not tried, and the tree stage's comments record a
non-default rule that stopped later repair with ODB-0445 on this kit.

Capture port skew
-----------------

Sign-off measures each port register against the mean clock arrival of
every ``clk_scan`` register, 3.055 ns in its own sink list (3.052 ns in
this trace over 18,027 clock pins), not against the port registers' mean.
Its 36 port registers match by count the registers on timed port paths in
capture without the 27 behind ``panel_data``: the 21 capture flops of the
host receiver (``data_capture[0]`` to ``[19]`` and ``valid_capture``), the
credit flop ``frame_bits[3]``, ``scan_enable_q``, the eight chain heads
behind ``host_data[0]`` to ``[7]``, ``status[0]`` and ``[1]`` and the three
panel control flops. The 9 over the limit are ``valid_capture`` and
``data_capture[0]``, ``[5]`` to ``[8]``, ``[12]``, ``[16]`` and ``[17]``, at
1.838 to 1.852 ns, the only port registers below 1.855 ns.

In capture ``test_mode`` selects the host clock mux's A1 input, which the
tree stage feeds from the core clock's pad buffer on a line of its own, so
that the host tree starts when the core tree does. It does, but the host
tree reaches its 397 registers through 5 buffers and the core tree reaches
its registers across the core through 19:

.. list-table:: Clock arrival at the slow corner without the derate, capture, ns
   :header-rows: 1

   * - Segment
     - ``valid_capture``
     - ``status[0]``
   * - ``clk_core`` pad and ``clkbuf_pad_clk_core``
     - 0.308
     - 0.308
   * - ``clkbuf_host_test_1`` to ``_3`` (buf_8)
     - 0.455
     -
   * - ``u_host_clk_mux``, A1 to X
     - 0.347
     -
   * - host tree, ``clkbuf_regs_2_clk_core`` to ``clkbuf_leaf_39``
     - 0.728
     -
   * - core tree, ``clkbuf_regs_0_clk_core`` to ``clkbuf_leaf_515``
     -
     - 2.741
   * - clock pin
     - 1.838
     - 3.049

The host tree's registers arrive at 1.79 to 1.96 ns, 1.09 to 1.26 ns before
the mean. The same branch sets the worst item of shift, where the credit
flop at 1.871 ns is 1.183 ns from the mean and passes by 17 ps. Capture
reads 0.861 ns at the typical and 0.659 ns at the fast corner.

The proposed fix lengthens the host test line in ``flow/cts.tcl`` by about
0.5 ns at the slow corner, four more ``sg13g2_buf_8`` at the mux end, with
their number set by timing the trees after they are built rather than one
buffer to each 300 um. This build's line stages take 0.12 ns at slow and
0.055 ns at fast, a ratio close to the core tree's (0.46), so buffers keep
the balance at every corner where delay cells would not. No balance option
of ``clock_tree_synthesis`` can do it, since it balances each tree on its
own and the host tree's root is the mux output. Shifting the host registers
by the whole 1.2 ns is not proposed, because the host pins' capture hold
at the fast corner (+0.620 ns on ``host_data[14]``) would be used up, and more
delay on ``host_data`` and ``host_valid`` would come out of their func
setup (+0.243 ns on ``valid_capture``). In func and bist ``test_mode``
selects A0, so the host link's clock, with its two ``host_clk_delay``
cells, and sign-off's func port skew of ``clk_host`` (0.076 ns against its
own mean) do not change. The four buffers toggle with the core clock in
every mode, as the line does now.

.. list-table:: Expected effect of 0.5 ns on the host test line, scaled from this build's arrivals (not timed)
   :header-rows: 1

   * - Item
     - ``full-9f0a74c``
     - With the line
   * - capture port skew, slow
     - 1.217 ns
     - about 0.73 ns
   * - capture port skew, fast
     - 0.659 ns
     - about 0.44 ns
   * - shift port skew, slow
     - 1.183 ns
     - about 0.69 ns
   * - capture hold, host pins to the host flops, fast
     - +0.620 ns
     - about +0.40 ns
   * - capture hold, host FIFO to ``pkt_demux``'s shadow, fast
     - +0.082 ns
     - about +0.30 ns

Not checked
-----------

None of the three fixes was run, so no stage, extraction or sign-off has
read them. The 1.6 ns that a compact chain would give ``panel_data[9]`` and
the skew figures above are estimates. The typical corner was not timed in
this trace, and the fast corner only for capture hold into and out of the
host tree and for the ECO's port table on the final extraction, whose
lowest output hold (+0.086 ns at ``panel_data[24]``) equals the figure in
the build's record. Sign-off's set of 36 port registers is inferred from
its count. Why the capture port skew grew from 1.02 ns in ``full-6e48aad``
was not traced, since no older database was read. How the floorplan check's
utilization counts the 31 reservation boxes, and whether a non-default rule
on the test multiplexer nets stops repair, were not tried.
