Release 1.0
===========

Release 1.0 hands over the final layout of hydrangea and the views that
``make handoff`` writes from it. The figures below are from run
``full-e485833``, which one ``make signoff`` built from a clean checkout of
commit e485833, from synthesis to sign-off. The chip is not signed off.

Build
-----

================== ==============================================================
Commit             e485833
Run                ``full-e485833`` (record in ``runs/``)
Sign-off verdict   ``SIGNOFF FAIL``: 24 checks pass, and the run failed antenna
                   only on a pending row that no longer fails (no net is over
                   the ratio); slack (core setup at the slow corner), clocks,
                   electrical and routing's tool row open. With the pending
                   list as landed, the same build reads SIGNOFF OPEN
Own checks         scan shift, four-state reset check and memory BIST pass on the
                   final netlist, and the checklist meets its 5 targets
================== ==============================================================

Checklist
---------

=========================== ================================ =====================================
Item                        Target                           ``full-e485833``
=========================== ================================ =====================================
Utilization                 52% at RTL freeze                51.78%
Static IR drop              2% per rail at 1.25 times the    0.94% (``VDD``), 0.88% (``VSS``)
                            workload
Electromigration            under the DC limit at 1.25       0.813 of the limit, on the Metal1
                            times the workload               core grid
Decap share                 at least 6% of core cell area    7.37%
Decap spread                every 150 um tile at least 0.5   0.60 of the mean
                            of the mean
Spare distance              a group within 150 um of every   196 groups, at most 124.8 um
                            logic cell
Antennas                    no violation after repair        none
Density                     every layer's rules on the       pass, no marker
                            sealed GDS
DRC and LVS                 clean                            no marker, LVS 26 of 26
Workload power              (reported)                       268.3 mW at the typical corner
=========================== ================================ =====================================

Views
-----

The views were written by ``make handoff`` from the final database of
``full-e485833`` and read back by OpenROAD, OpenSTA and KLayout. Their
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
