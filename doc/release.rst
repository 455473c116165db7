Release 1.0
===========

Release 1.0 hands over the final layout of hydrangea and the views that
``make handoff`` writes from it. The figures below are from run
``full-6e48aad``, which one ``make signoff`` built from a clean checkout of
commit 6e48aad, from synthesis to sign-off. The chip is not signed off.

Build
-----

================== ==============================================================
Commit             6e48aad
Run                ``full-6e48aad`` (record in ``runs/``)
Sign-off verdict   ``SIGNOFF FAIL``: 25 checks pass, and the run failed slack,
                   clocks and electrical only on pending rows that no longer
                   fail; routing's tool row open. With those rows removed,
                   a full sign-off run of the same build passed 28 checks,
                   left routing's tool row open and failed only the record
                   check, whose record was still that of ``full-e485833``.
                   With this release's record the record check passes
Timing             setup and hold met in every mode and corner, no pin over
                   a slew, capacitance, fanout or clock-slew limit
Own checks         scan shift, four-state reset check and memory BIST pass on the
                   final netlist, and the checklist meets its 5 targets
================== ==============================================================

Checklist
---------

=========================== ================================ =====================================
Item                        Target                           ``full-6e48aad``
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
``full-6e48aad`` and read back by OpenROAD, OpenSTA and KLayout. Their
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
