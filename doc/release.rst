Release 1.0
===========

Release 1.0 hands over the final layout of hydrangea and the views that
``make handoff`` writes from it. The figures below are from run
``full-74014a3``, which ``make`` built in a fresh clone of the repository
from synthesis to sign-off. It ran in three invocations as the commits of
that build landed (synthesis to placement at b225582, the scan stage to
routing at 5e73cc8, ``make signoff`` from the ECO on at 74014a3), and each
stage ran after the last change to its own inputs. The chip is not signed
off.

Build
-----

================== ==============================================================
Commit             74014a3
Run                ``full-74014a3`` (record in ``runs/``)
Sign-off verdict   ``SIGNOFF FAIL``: 23 checks pass, and the run failed antenna
                   (one net), slack (core setup at the slow corner, and a stale
                   pending row) and crossings (20 ``host_data`` capture paths,
                   listed in the configuration since, with which the check
                   passes on this build); routing, clocks and electrical open
Own checks         scan shift, four-state reset check and memory BIST pass on the
                   final netlist, and the checklist meets its 5 targets
================== ==============================================================

Checklist
---------

=========================== ================================ =====================================
Item                        Target                           ``full-74014a3``
=========================== ================================ =====================================
Utilization                 52% at RTL freeze                51.89%
Static IR drop              2% per rail at 1.25 times the    0.99% (``VDD``), 0.89% (``VSS``)
                            workload
Electromigration            under the DC limit at 1.25       0.777 of the limit, on the Metal1
                            times the workload               core grid
Decap share                 at least 6% of core cell area    7.37%
Decap spread                every 150 um tile at least 0.5   0.59 of the mean
                            of the mean
Spare distance              a group within 150 um of every   196 groups, at most 128.8 um
                            logic cell
Antennas                    no violation after repair        1 net (missed), ``panel_data_out[19]``
Density                     every layer's rules on the       pass, no marker
                            sealed GDS
DRC and LVS                 clean                            no marker, LVS 26 of 26
Workload power              (reported)                       269.8 mW at the typical corner
=========================== ================================ =====================================

Views
-----

The views were written by ``make handoff`` from the final database of
``full-74014a3`` and read back by OpenROAD, OpenSTA and KLayout. Their
checksums are in ``manifest.txt`` beside them.

=================================== =========
File                                Size
=================================== =========
``hydrangea.gds``                   270 MB
``hydrangea.lef``                   14 kB
``hydrangea.v``                     37 MB
``liberty/hydrangea_*.lib``         3 x 87 kB
``spef/*.spef``                     3 x 153 MB
``sdc/func.sdc``, ``bist.sdc``      1.8 MB each
``sdc/shift.sdc``                   1.8 MB
``sdc/capture.sdc``                 20 kB
``pinout.rst``                      11 kB
=================================== =========

Not run
-------

- A single ``make signoff`` of one commit from a clean checkout.
- The kit's extra DRC decks, which the release bars leave out above 10,000
  cells.
- Antenna checks on the inputs of the I/O cells and bond pads, whose LEF
  views give no gate area.
- Drop analysis of ``IOVDD`` and ``IOVSS``, and of the pads' own current.
- Glitch power, since the workload's activity comes from a simulation
  without cell delays.
- A comparison of the timing models with flat timing of the chip.
