Host test line and reserved chain sites (trial-reserve-d23726e)
================================================================

``full-9f0a74c`` failed sign-off on the capture port skew of ``clk_scan``
(1.2165 ns against 1.2) and on output setup at ``panel_data[9]``
(-0.598 ns). In capture and shift the host tree reaches its 397 registers
through about 5 buffer levels and the core tree through 19, so the host
capture flops took ``clk_scan`` 1.2 ns before the mean of every
``clk_scan`` register. The output chain of ``panel_data[9]`` was legalised
350 to 550 um from its pad, because the rows beside lane 0's pads were full
by the ECO. The ECO's own port table had also read the outputs before its
second round routed the chain nets again.

Changes
-------

- The tree stage adds ``sg13g2_buf_8`` buffers to the host test line at the
  test input (A1) of the host clock mux, one at a time with the trees timed
  in capture, until the mux output is within half a buffer of 0.5 ns later
  at the slow corner (commits 3ac7cd2 and f517b4c). In func the mux selects
  A0.
- The floorplan puts a hard placement blockage of two rows by 50 sites
  (24 x 7.56 um) at the chain point of each output that can get a chain,
  found from the pads, the core outline and the rows (dbb791d). Ports whose
  data mux has both inputs tied off get none, which leaves 31 boxes
  (``panel_data[0]`` to ``[29]`` and ``host_credit``). ``flow/place.tcl``
  lifts every blockage for the placement in the regions and creates it
  again before the timing-driven rounds, so the boxes stay through them.
- The ECO removes a port's box just before it inserts that port's chain,
  and then every box left at a chain point (922bee5). At its end it times
  the outputs again on ``eco.odb`` with the final extraction and prints the
  table in ``eco.log`` (811ec86).
- The ECO's wider legalisation reach, ``-max_displacement {2000 400}``, is
  described in microns in the ECO's comments and messages and in the record
  of ``full-9f0a74c`` (518b3c7).

The trial
---------

``trial-reserve-d23726e`` is one ``make cts`` in a clean build folder, 8
OpenROAD threads on cores 8 to 11, from 04:04 to 04:53 UTC. It was started
at dbb791d. The tree stage began after f517b4c and read its
``flow/cts.tcl``, and the flow files of d23726e are those that every stage
read. Synthesis repeated the netlist of ``full-7eb6dde`` (the same file
apart from the source paths in its attributes). Every stage passed.
``full-7eb6dde`` is the full build of 7eb6dde that ran beside it on cores 0
to 7, whose stages it is compared with.

.. code-block:: text

   Output chain sites reserved for 31 ports                      (floorplan.log)
   Restored 42 keep-outs                                          (place.log; 11 in full-7eb6dde)
   Host test line: 5 buffers added, mux output in capture 0.500 ns later at the slow corner (1.838 ns)   (cts.log)

.. list-table:: clk_core at each stage, the flow's own timing (setup slow, hold fast)
   :header-rows: 1

   * - Stage
     - ``full-7eb6dde``
     - ``trial-reserve-d23726e``
   * - placement, setup
     - -0.403 ns, TNS -110.3 ns
     - -0.529 ns, TNS -144.1 ns
   * - placement, hold (ideal clocks)
     - -0.88 ns
     - -0.88 ns
   * - tree stage before repair, setup
     - -0.988 ns
     - -1.096 ns
   * - tree stage, setup
     - -0.125 ns, TNS -51.2 ns
     - -0.224 ns, TNS -53.1 ns
   * - tree stage, hold
     - +0.025 ns
     - +0.030 ns
   * - hold cells, func and capture first pass
     - 1,771 and 170
     - 2,115 and 123

Placement lost 0.126 ns and the tree stage 0.099 ns of clk_core setup
against ``full-7eb6dde``. At the tree stage the worst path ends at
``pkt_demux``'s ``timing_changed`` there and at slice 2's engine
``pix_g[7]`` here. Whether the boxes or the placer's spread between two
builds cost the difference was not separated.

Host test line
~~~~~~~~~~~~~~

The tree stage's databases were timed in a session of their own, with the
stage's placement estimates and every clock propagated, at the slow corner
without the 5% derate. The mean runs over every register clock pin of
``clk_scan``, the falling-edge ones counted from their own edge, and the
host capture flops are ``data_capture[0]`` to ``[19]`` and
``valid_capture``:

.. list-table:: Tree stage, host capture flops against the clk_scan mean
   :header-rows: 1

   * - Item
     - ``full-7eb6dde``
     - ``trial-reserve-d23726e``
   * - ``clk_scan`` mean, capture and shift (18,016 pins)
     - 3.496 ns
     - 3.496 ns
   * - host capture flops, capture and shift
     - 2.147 to 2.285 ns
     - 2.632 to 2.667 ns
   * - largest gap to the mean
     - 1.350 ns
     - 0.864 ns
   * - capture hold from the host pins, fast
     - +0.584 ns
     - +0.422 ns
   * - func setup from the host pins, slow
     - +0.028 ns (``data_capture[16]``)
     - +0.098 ns (``data_capture[16]``)
   * - func hold from the host pins, fast
     - +0.046 ns (``data_capture[0]``)
     - +0.072 ns (``data_capture[17]``)

Capture and shift read the same arrivals, since both select the mux's test
input. The same measure on the tree stage's database of ``full-9f0a74c``
reads 1.391 ns, where sign-off read 1.2165 ns on the final layout, so this
stage's figure runs about 0.17 ns above sign-off's and the final skew can
only be estimated from it (about 0.7 ns). The host pins' func timing moves
with the host tree that each build gives, not with the line, which func
does not use. Capture's first hold pass added 47 fewer cells.

Reserved chain sites
~~~~~~~~~~~~~~~~~~~~

Every box was in ``place.odb`` and ``cts.odb`` with no cell over it. The
rows above the north SRAMs beside lane 0's pads (x 1,415 to 1,815 um, y
2,678.5 um to the core edge, 51,408 um2) held the same share of cells.
Cell area is counted inside the window here, so the figures lie below the
trace's (71.0% and 84.4% in ``full-9f0a74c``):

.. list-table:: Rows beside lane 0's pads
   :header-rows: 1

   * - Database
     - ``full-7eb6dde``
     - ``trial-reserve-d23726e``
   * - ``place.odb``
     - 68.2% cells
     - 68.2% cells, 1.1% boxes
   * - ``cts.odb``
     - 81.3% cells (panel formatter 66.9%, tree 5.5%)
     - 81.2% cells (panel formatter 66.1%, tree 5.8%), 1.1% boxes

The ECO's box removal and chain legalisation were run on copies of the
trial's ``place.odb`` and ``cts.odb``: each port got the longest chain (two
``sg13g2_buf_4`` and four ``sg13g2_dlygate4sd3_1``) through
``insert_output_chain``, and ``legalize_output_chains`` placed them. Each
insertion removed exactly its port's box, the sweep after it found none
left, and every chain legalised within the default reach:

.. list-table:: Farthest chain cell from its chain point, longest chain on every port
   :header-rows: 1

   * - Database
     - ``full-7eb6dde`` (no boxes)
     - ``trial-reserve-d23726e``
   * - ``place.odb``
     - 23.5 um (``panel_data[7]``)
     - 9.7 um
   * - ``cts.odb``
     - 154.8 um (``panel_data[8]``), 135.3 um (``[9]``)
     - 10.1 um

ECO port table
~~~~~~~~~~~~~~

``report_routed_outputs`` was run alone on a copy of ``full-9f0a74c``'s
``eco.odb`` with its ``eco_slow.spef`` and ``eco_fast.spef``. It read
sign-off's two misses and the eight ports below the setup target that the
trace found, with no chain net estimated:

.. code-block:: text

   Chains: 166 nets, 0 estimated over 0 um
   ECO: panel_data[9]     -0.598   0.342  miss
   ECO: panel_data[1]     -0.007   0.288  miss
   ECO: 41 output ports timed on the final extraction, 9 below the targets of 0.25 ns setup and 0.10 ns hold, 2 with negative slack

CI
--

The CI placement was built after the trial in the same build folder, from
its ``grid.odb``, by ``make build/hydrangea/dft_ci.odb`` (04:56 to 05:18
UTC, same cores and threads), and the floorplan check ran on it as
``make ci-flow`` runs it:

.. code-block:: text

   ok   placed                       0 unplaced instances
   MISS utilization                  53.12% (52% +-1) on scan.odb; placed 54.0% with repair's resizing, repair cells 181770 um2 on top (open item floorplan_utilization)
   ok   halo_cells                   0 cells inside halos
   ok   regions_clear                0 region boxes over a macro or its halo
   ok   legal_placement              check_placement clean
   Floorplan check: 0 misses, 6 more listed as open items

The six listed misses are the open items of ``signoff/pending``
(utilization, four SRAM pin sides and the kept regions). The check counts
only instances, so the boxes add nothing to utilization: the checklist's
script reads 53.12% on the ``scan.odb`` of both the trial and
``full-7eb6dde``. The check has no item of its own for the boxes.

Not checked
-----------

No stage after the tree stage ran, so route preparation, routing, the ECO
and sign-off have not read either change, and no skew, output slack or
utilization figure here comes from sign-off. The table at the ECO's end and
the box removal have each run alone, never inside an ECO, and the chains'
timing beside their pads is not known. Only the slow corner's clock
arrivals were read, so the port skew at the typical and fast corners and
the host pins' capture hold after routing are open. The ECO removes the
boxes after its first round, whose repair cells and the decap of route
preparation now keep out of them, and what that does to the ECO's own
legalisation was not tried. ``signoff run --early``, the last command of
``make ci-flow``, was not run.
