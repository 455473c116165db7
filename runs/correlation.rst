Flow against sign-off timing
============================

The flow judges every stage with OpenROAD's estimates (``load_stage``,
``estimate_parasitics`` and ``report_stage_timing`` in ``flow/load.tcl``),
and sign-off judges the routed layout with its own extraction. On
full-05c033f the two disagreed by up to 3 ns on the same paths. This record
compares them on that run's databases, explains the difference, and sets
the estimates in the new ``flow/parasitics.tcl`` so that the global-route
estimate predicts sign-off within 0.05 ns.

Every figure below is the setup slack of ``clk_core`` between registers in
``func`` at the slow corner, with ``constraints/func.sdc``. The flow's
figures come from ``load_stage`` with either the platform's ``setRC.tcl`` or
``flow/parasitics.tcl``, propagated clocks from the clock tree on and ideal
clocks before it. Sign-off's come from ``signoff run --only slack`` with a
configuration limited to ``func`` at the slow corner. An OpenSTA session with
the flow's libraries and sign-off's SPEF gave sign-off's -5.168 ns and
-3.327 ns exactly, and it gave the sign-off slack of each endpoint for the
path comparisons.

Cause
-----

Both sides read the same SDC (5% derates, the same uncertainty), the same
cell and pad Liberty at the slow corner, and timing-equal SRAM views (the
copies differ only in the unit of a ``max_capacitance``). The launch and
capture clock latencies of the worst path agree within 0.1 ns at global
route. The difference lies in the wires.

- Sign-off extracts with the kit's nominal rules, 20 ohm a cut, and scales
  capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
  ECO stage's own extraction reads the nominal SPEF at both corners, so it
  reads 1.1 ns better than sign-off on ``route.odb`` (-4.075 against
  -5.168 ns). The same extraction with the SPEF's ``C_UNIT`` set to 1.12
  gives -5.168 ns.
- ``setRC.tcl`` gives Metal5 less than half its extracted capacitance and
  Metal2 and Metal3 three to six times their resistance, with cuts of 2 ohm
  instead of 20. The long nets of the worst paths run on Metal4 and Metal5
  (44% of the wire of nets over 100 fF is Metal5), so the global-route
  estimate gave them 26% too little capacitance, while it gave the short
  Metal2 nets twice theirs. The worst path of ``route.odb`` (a ``nor4_1``
  driving 197 fF over 997 um, 667 um of it on Metal5) read -1.24 ns at
  global route and -5.17 ns at sign-off. The global-route WNS of -3.55 ns
  came from another path, so the error stayed hidden.
- The Steiner trees of placement are 3 to 5 times shorter than the routes
  of the nets that pass an SRAM (201 um estimated against 717 um routed on
  the worst path). About 1% of the nets are routed 1.5 times their Steiner
  length or more, and they set the worst paths. No value per micron
  predicts them, so the placement estimate stays 1.7 to 4.7 ns optimistic
  on sign-off's worst endpoints whatever the wire values.

Per-net comparison of the global-route estimate of ``route_prep.odb``
(platform values) with sign-off's extraction of ``route.odb``:

.. code-block:: text

   sign-off C fF     nets  C est/so     R est      R so  R est/so
   0-2              36054     2.211      43.6      67.3     0.648
   5-10             20651     1.299     132.2     181.1     0.730
   20-50            11591     1.072     338.9     399.0     0.849
   100-1e+09         1729     0.744     944.5     883.2     1.069

The gap of route-192b9ba
------------------------

route-192b9ba read 1.6 ns worse than full-1fe1d75 at global route but only
0.48 ns worse with placement parasitics on the final database, and its
databases are no longer kept, so its extraction could not be compared. With
the platform's values the global-route estimate depends on the layer that
each long net takes: a net moved from Metal5 to Metal3 gains 2.1 times the
capacitance and 2.3 times the resistance in the estimate, and almost nothing
in the extraction. A change in layer assignment after the decap and tie
cells moved is therefore the likely cause, and most of the 1.6 ns is likely
the estimate's and not the layout's. This was not shown on that run.

Fix
---

``flow/parasitics.tcl`` sets, for each corner with sign-off's scaling:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``setRC.tcl`` (ohm/um, fF/um)
     - Extracted, fitted on routed lengths (nominal)
     - ``parasitics.tcl`` (nominal)
   * - Metal2
     - 2.535, 0.169
     - 0.44, 0.148
     - 0.44, 0.098
   * - Metal3
     - 1.543, 0.183
     - 0.44, 0.164
     - 0.44, 0.161
   * - Metal4
     - 0.631, 0.166
     - 0.44, 0.140
     - 0.44, 0.144
   * - Metal5
     - 0.684, 0.086
     - 0.44, 0.176
     - 0.44, 0.193
   * - Via1 to Via4
     - 2 ohm
     - 20 ohm
     - 20 ohm
   * - placement, signal
     - 2.073, 0.173
     -
     - 1.4, 0.155
   * - placement, clock
     - 2.486, 0.145
     -
     - 2.4, 0.149

The resistance of each layer is the extraction rules' own, and a fit of the
extracted totals over 107,747 routed nets gives the same 0.44 ohm/um and 20
ohm a cut. The layer capacitances are fitted, net by net, from each layer's
global-route length (one estimate for each layer with unit capacitance) to
sign-off's extraction, over the 2,259 nets on the 1,000 worst paths of
``route.odb``. Those nets run in crowded channels, and their Metal5 carries
9% more capacitance than the average Metal5 net. Metal2 comes out low
because the global routes count 3,449 mm on it against 2,013 mm routed. A
fit over all nets instead (0.104, 0.154, 0.140 and 0.176 fF/um) left the
worst paths 0.57 ns optimistic. The placement values are fitted per Steiner
micron on the final database, over nets longer than 200 um that were routed
within 1.3 times their Steiner length, and over the clock tree's nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage (database)
     - Flow, ``setRC.tcl``
     - Flow, ``parasitics.tcl``
     - Sign-off
     - Difference before, after
     - Sign-off's worst 100 endpoints, estimate minus sign-off, before, after
   * - placement, ideal clocks (``place.odb``)
     - -0.766
     - -0.699
     - cannot time it
     - 
     - 
   * - global route (``route_prep.odb``, against sign-off on ``route.odb``)
     - -3.545
     - -5.130
     - -5.168
     - +1.623, +0.038
     - +2.98, +0.02
   * - detailed route, placement estimate (``route.odb``)
     - -1.696
     - -1.636
     - -5.168
     - +3.47, +3.53
     - +4.77, +4.74
   * - detailed route, ECO extraction (``route.odb``)
     - -4.075
     - -5.168 (scaled by 1.12)
     - -5.168
     - +1.093, 0
     - 
   * - final, placement estimate (``6_final.odb``)
     - -3.356
     - -3.548
     - -3.327
     - -0.029, -0.221
     - +1.73, +1.65

Hold at the fast corner, between registers in ``clk_core``, at global
route (``route_prep.odb``) against sign-off on ``route.odb`` (-0.323 ns):
the platform's values gave -0.419 ns and ``parasitics.tcl`` -0.308 ns, and
the error on sign-off's 1,000 worst hold endpoints went from +0.018 ns on
average to +0.001 ns.

At global route the estimate now tracks sign-off endpoint by endpoint. Over
sign-off's endpoints ranked 1,000 to 3,000, which the fit did not use, the
error went from +0.78 ns (standard deviation 1.00) to -0.11 ns (0.29). The
placement estimate on the final database matched sign-off's WNS with the
platform's values only because its errors cancelled, and its worst 100
endpoints were 1.7 ns optimistic with either set.

``signoff run --only slack,parasitics`` on ``place.odb`` stops with
``error run: extraction found no routed net``, so sign-off times only
routed databases. ``route.odb`` holds no global routes, so its
global-route estimate is meaningless (every path passes).

Not checked
-----------

Only ``func`` was compared, for setup at the slow corner and for hold at
the fast corner at global route. The fit rests on this one layout. No
stage has been run with ``flow/parasitics.tcl`` yet, so its effect on
repair is not known.
