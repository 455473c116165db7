Release 1.0
===========

Release 1.0 hands over the final layout of hydrangea and the views that
``make handoff`` writes from it. The figures below are from run
``full-05c033f``, which built commit 880802a from a clean checkout with
``make signoff``.

Build
-----

================== ==============================================================
Commit             880802a
Run                ``full-05c033f`` (record in ``runs/``)
Sign-off verdict   ``SIGNOFF OPEN``: 24 checks pass, and every miss in routing,
                   slack, clocks, electrical and goals stands in the pending list
Own checks         scan shift and four-state reset check pass, and the
                   checklist misses 2 of its 5 targets (decap spread and
                   electromigration)
================== ==============================================================

Checklist
---------

=========================== ================================ =====================================
Item                        Target                           ``full-05c033f``
=========================== ================================ =====================================
Utilization                 52% at RTL freeze                51.76%
Static IR drop              2% per rail at 1.25 times the    0.85% (``VDD``), 0.84% (``VSS``)
                            workload
Electromigration            under the DC limit at 1.25       1.117 of the limit on Metal3 at a
                            times the workload               ``VSS`` pad pin (missed)
Decap share                 at least 6% of core cell area    7.35%
Decap spread                every 150 um tile at least 0.5   0.09 of the mean (missed)
                            of the mean
Spare distance              a group within 150 um of every   196 groups, at most 129.9 um
                            logic cell
Antennas                    no violation after repair        0 nets
Density                     every layer's rules on the       pass, no marker
                            sealed GDS
DRC and LVS                 clean                            no marker, LVS 26 of 26
Workload power              (reported)                       266.0 mW at the typical corner
=========================== ================================ =====================================

Views
-----

The views were written by ``make handoff`` from the final database of
``full-05c033f`` and read back by OpenROAD, OpenSTA and KLayout. Their
checksums are in ``manifest.txt`` beside them.

=================================== =========
File                                Size
=================================== =========
``hydrangea.gds``                   258 MB
``hydrangea.lef``                   14 kB
``hydrangea.v``                     37 MB
``liberty/hydrangea_*.lib``         3 x 87 kB
``spef/*.spef``                     3 x 149 MB
``sdc/func.sdc``, ``bist.sdc``      31 kB each
``sdc/shift.sdc``                   1.8 MB
``sdc/capture.sdc``                 20 kB
``pinout.rst``                      11 kB
=================================== =========

Not run
-------

- The kit's extra DRC decks, which the release bars leave out above 10,000
  cells.
- Timing in the mode ``capture``, which ``full-05c033f`` did not have. Its
  SDC view and the timing models come from the constraints of a later
  checkout.
- Antenna checks on the inputs of the I/O cells and bond pads, whose LEF
  views give no gate area.
- Drop analysis of ``IOVDD`` and ``IOVSS``, and of the pads' own current.
- Glitch power, since the workload's activity comes from a simulation
  without cell delays.
- A comparison of the timing models with flat timing of the chip.
