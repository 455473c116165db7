Release 1.0
===========

Release 1.0 hands over the final layout of hydrangea and the views that
``make handoff`` writes from it. The figures below are from run
``full-600ff0d``, which one ``make signoff`` built from a clean checkout of
commit 600ff0d, from synthesis to sign-off. That commit has the RTL and
flow of 6e48aad, and every stage repeated run ``full-6e48aad`` to the last
digit. The chip is not signed off.

Build
-----

================== ==============================================================
Commit             600ff0d
Run                ``full-600ff0d`` (record in ``runs/``)
Sign-off verdict   ``SIGNOFF OPEN``: 28 checks pass, and only routing's tool
                   row is open (the 76 bond-pad ports counted as nets above
                   Metal5)
Timing             setup and hold met in every mode and corner, no pin over
                   a slew, capacitance, fanout or clock-slew limit
Own checks         scan shift, four-state reset check and memory BIST pass on the
                   final netlist, and the checklist meets its 5 targets
Known misses       the full-height frame at the 427-clock line underflows at
                   row 13 with this RTL (a 512-pixel engine line of 1,026
                   cycles), and the floorplan check misses its pin-side,
                   regions and registers rules on this commit's CI placement;
                   the six faults of *Design review* F45 to F50 are in this
                   RTL: ``panel_de`` can fall within a line when a lane runs
                   dry or the core restarts, ``status`` can change again
                   within 4 core cycles, the first frame of a new height is
                   shown in the old ``V_ACTIVE``, an idle vsync can start a
                   frame with no data after a pause, a core restart during a
                   copy can leave the panel timing half written, and the
                   credit FIFO's read side is reset asynchronously to
                   ``host_clk``
================== ==============================================================

Later commits bring the engine line to 1,024 cycles, keep the SRAM
interface registers at their pins, repair capture hold first at the func
period and repair the six pin faults above. They are not part of this
release. Their latest build, ``full-9f0a74c``, meets hold in every mode and
corner and misses setup by 0.044 ns, the setup of ``panel_data[9]`` by
0.598 ns and port skew in capture by 0.0165 ns at the slow corner, with
utilization at 53.07% (``runs/full-9f0a74c.rst``).

Checklist
---------

=========================== ================================ =====================================
Item                        Target                           ``full-600ff0d``
=========================== ================================ =====================================
Utilization                 52% at RTL freeze                51.78%
Static IR drop              2% per rail at 1.25 times the    0.95% (``VDD``), 0.90% (``VSS``)
                            workload
Electromigration            under the DC limit at 1.25       0.813 of the limit, on the Metal1
                            times the workload               core grid
Decap share                 at least 6% of core cell area    7.36%
Decap spread                every 150 um tile at least 0.5   0.59 of the mean
                            of the mean
Spare distance              a group within 150 um of every   196 groups, at most 124.8 um
                            logic cell
Antennas                    no violation after repair        none
Density                     every layer's rules on the       pass, no marker
                            sealed GDS
DRC and LVS                 clean                            no marker, LVS 26 of 26
Workload power              (reported)                       271.2 mW at the typical corner
=========================== ================================ =====================================

Views
-----

The views were written by ``make handoff`` from the final database of
``full-600ff0d`` and read back by OpenROAD, OpenSTA and KLayout. Their
checksums are in ``manifest.txt`` beside them.

=================================== =========
File                                Size
=================================== =========
``hydrangea.gds``                   270 MB
``hydrangea.lef``                   14 kB
``hydrangea.v``                     37 MB
``liberty/hydrangea_*.lib``         3 x 87 kB
``spef/*.spef``                     3 x 152 MB
``sdc/func.sdc``, ``bist.sdc``      1.8 MB each
``sdc/shift.sdc``                   1.8 MB
``sdc/capture.sdc``                 20 kB
``pinout.rst``                      11 kB
=================================== =========

Not run
-------

- The kit's extra DRC decks, which the release bars leave out above 10,000
  cells.
- Antenna checks on the inputs of the I/O cells and bond pads, whose LEF
  views give no gate area.
- Drop analysis of ``IOVDD`` and ``IOVSS``, and of the pads' own current.
- Glitch power, since the workload's activity comes from a simulation
  without cell delays.
- A comparison of the timing models with flat timing of the chip.
