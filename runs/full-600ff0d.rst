Full build of 600ff0d (full-600ff0d)
====================================

``full-600ff0d`` is one ``make signoff`` from a clean checkout of commit
600ff0d. That commit holds the RTL and flow of ``full-6e48aad`` and
differs from 6e48aad only in documents, the run record
``runs/signoff.csv`` and the pending rows of slack, clocks and electrical,
which ``full-6e48aad`` had shown to be stale. The run was made to see the
whole sign-off in one invocation, which ``full-6e48aad`` had needed three
runs to cover.

A fresh clone of 600ff0d ran ``make signoff`` on 8 threads (cores 0 to 7)
from 19:08 and ended at 22:30. Every stage repeated ``full-6e48aad`` to the
last digit: placement +0.026 ns (TNS -99.42 ns), the tree stage -0.221 ns
(-55.74 ns), global route -0.954 ns and -0.047 ns after resizing and
rebuffering (-189.20 and -45.32 ns), and sign-off's figures equal those of
``full-6e48aad`` (setup 0 ns, hold +0.063 ns, 271.17 mW, 7.76 m of wire).

Sign-off
--------

::

    SIGNOFF OPEN hydrangea (not signed off): 28 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 2244 s
    PASS  lvs          26 of 26 items passed, 3701 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Routing is open only on its tool row (``top_layer``, the 76 bond-pad
ports). Every other check passed: lock, design, size (89,228 cells), bench
(15 of 15), structure, placement, antenna, crossings (13 of 13),
equivalence, coverage, grid, gate-level simulation (20 of 20), macros,
power (271.2 mW), parasitics, electrical, slack (72 of 72), corners,
mutants, IR, RTL, constrained, exceptions, clocks, SDC, DRC, LVS (26 of
26) and goals. The record check does not compare in a run that writes the
record (``--record``), and the figures it wrote equal those of
``runs/signoff.csv``.

The worst slack per mode and corner, the clock slew, port skew and
electrical figures are those of ``full-6e48aad``, whose record gives the
table.

Project checks and checklist
----------------------------

SCAN PASS (53,928 bits out of 8 chains), XCHECK PASS (8 outputs known in
all 18,900 samples), BIST PASS, and the hand-off views were written and
read back. Checklist: utilization 51.78%, decap 7.36% with the worst tile
0.59 of the mean, spare distance 124.8 um with 196 of 196 groups,
electromigration 0.813 of the limit, static drop 0.949% (VDD) and 0.904%
(VSS) at 1.25 times the workload.

Not run
-------

The floorplan check runs in the CI flow, not in ``make signoff``, and was
not run on this build. ``make full-height`` is not part of ``make
signoff``; on this RTL it fails as recorded in ``rtl-engine-line-2.rst``.
