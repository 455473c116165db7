Capture hold repair at the func period
======================================

``full-b54fa7d`` missed setup by 0.113 ns at the slow corner (func and
bist) on the host receiver's word FIFO into ``pkt_demux``'s packet counter
``remaining[0]``, and capture hold by 0.045 ns at the fast corner on the
same FIFO's storage into ``pkt_demux``'s configuration shadow. Both misses
come from the capture hold repair of the tree stage.

Cause
-----

In capture every register runs on ``clk_scan``, and the host tree reaches
its leaves about 0.85 ns before the core tree at the fast corner, so the
FIFO's storage registers (host tree) miss hold into ``pkt_demux`` (core
tree). The capture constraints clock ``clk_scan`` at 40 ns, which leaves
every path tens of nanoseconds of setup slack, and the repair put its delay
cells on the first net of the path whose loads missed hold. Three of them
went onto the FIFO's read multiplexer outputs, which func shares with the
read pointer's select paths into ``pkt_demux``. Which stage inserted them
was read from the databases of the build (``cts.odb``, ``route_prep.odb``,
``eco.odb``) and from the numbering of the two repairs in ``cts.log``:
1,961 func hold buffers (``hold49107`` to ``hold51067``), then 363 capture
hold buffers.

::

   u_core/u_host_rx/hold51161/X (sg13g2_dlygate4sd3_1)   0.6614   5.5922 v
   u_core/u_host_rx/hold51162/X (sg13g2_dlygate4sd3_1)   0.7271   6.4922 ^
   ...
   u_core/u_pkt_demux/remaining[0]$_DFFE_PN0P_/D                 10.9818
                                       -0.1133   slack (VIOLATED)

A third capture delay cell on a shared net, ``hold51114``, was an
``sg13g2_dlygate4sd3_1`` in ``route_prep.odb`` and an ``sg13g2_buf_1`` in
``eco.odb``. The ECO's resizing for func took out its delay, and that
opened the capture hold miss. Which of the ECO's resizing steps changed it
was not traced.

Fix
---

``flow/capture_hold.tcl`` runs the capture hold repair in two passes, in
the tree stage and in the ECO's first round. The first pass reads the
capture constraints with ``clk_scan`` at the 8.333 ns func period, the func
setup uncertainty and the test ports' budgets at 50% of that period, and
repairs with the stage's setup margin (0.5 ns in the tree stage, 0.1 ns in
the ECO). The second pass, at the capture constraints themselves, repairs
what is left. A substitution that does not match the test constraints stops
the stage.

Trials
------

Both trials ran the tree stage and route preparation of commit 3bb26c9's
flow on ``full-b54fa7d``'s ``dft.odb``, on 7 threads.

.. list-table:: clk_core worst setup slack, slow corner (flow's own timing)
   :header-rows: 1

   * - Run
     - capture hold buffers
     - after the tree stage
     - global route
     - after resizing on the global routes
   * - ``full-b54fa7d`` (one pass at 40 ns)
     - 363
     - -0.685 ns
     - -1.197 ns
     - -0.794 ns
   * - trial-capture-func (kept)
     - 369 in the first pass, 0 in the second
     - -0.881 ns
     - -1.311 ns
     - -0.283 ns, TNS -55.7 ns
   * - trial-capture-held (not kept)
     - 825 in the first pass, 0 in the second
     - -1.590 ns
     - -2.019 ns
     - -0.283 ns, TNS -54.1 ns

Every capture hold miss was repaired in the first pass of both trials
(``worst slack min 0.05`` before the second), and both ended with 0
overflow. In trial-capture-func the first pass still put two delay cells
(0.94 and 1.01 ns at the slow corner, placement parasitics) on the FIFO's
output net into ``pkt_demux``, since the repair compares a load's setup
slack with its own estimate of a buffer's delay, and a delay cell is
slower. trial-capture-held therefore also held every net whose func setup
slack was within the margin plus 0.7 ns of zero (22,196 nets) through the
first pass. Its delay cells moved onto the storage outputs, three in a
row (2.1 ns) on each, and the 825 cells pushed ``pkt_demux``'s logic apart
in legalization (-1.59 ns after the tree stage). It was not kept.

The build of the kept flow is ``full-3bb26c9`` (runs/full-3bb26c9.rst).
