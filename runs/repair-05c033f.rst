Repair trial on the databases of full-05c033f
=============================================

This trial reran the scan and clock-tree stages by hand on copies of
``full-05c033f``'s placed database (``place.odb``), with the changed
``flow/dft.tcl`` and ``flow/cts.tcl`` and the constraints of the working
tree, on 2 to 4 threads. It judges the stages on their own placement
estimate. Routing, the ECO and sign-off were not run on its result.

Reset and scan enable trees
---------------------------

Placement repair left each domain's reset as a fanout chain of up to ten
buffers (``rst_core_n`` reached its 13,135 loads through chains of 1 to 10
buffers), and the ECO's repairs changed the reset buffers of the core
memory reset. Sign-off then read recovery into the rate buffers' address
registers at -1.40 ns after the ECO, against -0.23 ns without it.

The scan stage now removes those chains and builds each reset net and the
``scan_en`` net as a tree of clusters of at most eight pins, with a buffer
at the middle of each cluster and a ``sg13g2_buf_16`` beside the driver.
The trees are named ``tree_*``. The ECO keeps them (``set_dont_touch``)
through its repairs and reports the asynchronous group before it starts.

.. code-block:: text

   Tree rst_core_n: 13259 loads, 2165 buffers removed, 1897 placed on 5 levels
   Tree rst_core_mem_n: 1414 loads, 254 buffers removed, 204 placed on 4 levels
   Tree rst_core_lane_n: 148 loads, 25 buffers removed, 23 placed on 3 levels
   Tree rst_panel_n: 86 loads, 15 buffers removed, 14 placed on 3 levels
   Tree rst_panel_mem_n: 178 loads, 28 buffers removed, 27 placed on 3 levels
   Tree rst_panel_lane_n: 208 loads, 36 buffers removed, 31 placed on 3 levels
   Tree rst_link_n: 31 loads, 5 buffers removed, 5 placed on 2 levels
   Tree rst_host_n: 5 loads, 1 buffers removed, 1 placed on 1 levels
   Tree scan_en: 18245 loads, 3234 buffers removed, 2609 placed on 5 levels

The trees take 4,811 buffers where the chains had 5,763. Legalisation moved
no cell more than 76 um. The first version of the step left the old
chain's inner nets behind empty (2,644 nets in the clock-tree stage's
database). The step now drops them after the buffers, and its last run left
no empty net.

.. list-table:: Recovery and setup, slow corner, placement estimate (third clock-tree run)
   :header-rows: 1

   * - Figure
     - ``full-05c033f``
     - Trial
   * - clk_core between registers after the scan stage
     - -0.833 ns
     - -0.834 ns
   * - asynchronous group (recovery) after the scan stage
     - 0.791 ns
     - 0.640 ns
   * - asynchronous group after the clock trees, before repair
     - 1.812 ns
     - 1.676 ns
   * - asynchronous group at the end of the clock-tree stage
     - 1.674 ns
     - 1.804 ns

Setup margin, long wires and SRAM outputs
-----------------------------------------

Placement and clock-tree setup repair now keep a margin of 0.5 ns. Design
repair in both caps estimated wires at 1,000 um. A first clock-tree run at
700 um drew RSZ-0065 (the resizer finds a repeater worth its delay only past
1,471 um on this kit) and 1,062 buffers in 911 nets, so the cap was raised
to leave room only for the detour that a route round an SRAM adds. In the
clock-tree stage it found 199 long wires. The margin took setup repair in
the clock-tree stage from 297 endpoints to 976, and it resized 433 cells
and swapped pins on 368.

Each SRAM output now drives a buffer placed at its pin, kept from later
repair. Sign-off read up to 244 fF on 80 data outputs against their 64 fF,
where this stage's estimate saw no violation. On a copy of
``full-05c033f``'s placement the step buffered 480 outputs, and
legalisation moved them out of the pin-edge halos by 44 um at most. The
new placement with it was not run, so its effect on the read paths is not
known.

Setup was not repaired after global route. The main flow's global route
is in the route preparation stage, which this change does not own. A
repair at the end of the global-route stage (``make grt``) was tried on
``full-05c033f``'s placement: global route ended with no overflow and
clk_core at -2.134 ns between registers (-0.834 ns on the placement
estimate), design repair inserted 97 buffers in 84 nets, and setup repair
then spent four minutes on its first iterations at ``panel_data[29]``
(-13.6 ns, an output path before the clock trees exist) and was stopped.
That stage is left as it was, since it serves as the floorplan's quick
judgement.

Rebuffering
-----------

The OpenSTA assertion in ``sta::RequiredCmp`` that kept rebuffering out
was not reproduced. On a copy of ``full-05c033f``'s ``cts.odb`` with its
functional constraints, ``repair_timing -setup -sequence buffer`` ran 305
iterations and inserted 229 buffers, and the default sequence (unbuffer,
size-up, swap, buffer, clone, split) ran 260 iterations in 25 minutes
before it was stopped, both on 2 threads and without the assertion. No
trigger was found, and rebuffering stays out of both stages. Neither run
moved the worst slack (-4.47 and -1.95 ns at output pins), so rebuffering
gave nothing there either.

Not done
--------

- The placement stage was not run with the new repair, since its script
  was being redrawn. The SRAM output buffers were tried alone.
- No ECO trial. The ECO now fails at once on a database without the
  ``tree_*`` cells, so it could not be tried on ``full-05c033f``'s routed
  database, and recovery after it is not known.
- The ``scan_en`` tree meets no budget yet in capture (see the clock-tree
  record).
