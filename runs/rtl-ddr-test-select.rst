DDR output select in test mode
==============================

This run record gives the reason for an RTL change to the panel's DDR
output stage after the second full pass (run ``full-05c033f``).

Failure
-------

Sign-off of ``full-05c033f`` timed the DDR panel outputs in ``shift``
against half the 40 ns scan period and in ``func`` against the forwarded
``panel_clk``:

.. code-block:: text

   -12.111 ns (at least 0), clk_core to panel_data[28]; 24 of 38 endpoints miss, by 271.3 ns in all
   -1.0349 ns (at least 0), clk_panel to panel_data[8]; 30 of 36 endpoints miss, by 19.44 ns in all

Cause
-----

Each data mux in ``ddr_out`` was selected by the panel clock itself. In
test mode the panel tree carries ``clk_scan``, so the odd beat reached the
pin from the falling edge at 20 ns and could not meet a 20 ns budget after
the mux and a 30 mA pad. Case analysis on ``test_mode`` could not remove
that path, because ``test_mode`` did not reach the select. In ``func`` the
data selects and the forwarded clock's mux were separate sinks of the
panel tree, so their clock arrivals could differ by more than the pads'
own rise and fall.

Fix
---

``test_mode`` now reaches ``panel_fmt`` and ``ddr_out``. Each data mux is
selected through its own ``sg13g2_or2_1`` of the clock and ``test_mode``,
so while ``test_mode`` is high every bit holds its even (rising-edge) beat
and case analysis leaves no falling-edge path to the pins. The forwarded
clock takes the same two cells, an ``sg13g2_or2_1`` with its second input
tied low and an ``sg13g2_mux2_2``, so it follows the clock in every mode
and stays a generated clock. Every data pin and ``panel_clk`` leave
through ``sg13g2_IOPadOut30mA``, so from the panel tree to the pins the
data selects and the clock differ only in their pads.

.. list-table::
   :header-rows: 1

   * - Instance (synthesized netlist)
     - Cell and connections
   * - ``u_core/u_panel_fmt/u_ddr_out.g_bit[i].u_select``
     - ``sg13g2_or2_1``, A from the clock, B from ``test_mode``
   * - ``u_core/u_panel_fmt/u_ddr_out.g_bit[i].u_mux``
     - ``sg13g2_mux2_2``, S from ``u_select``
   * - ``u_core/u_panel_fmt/u_ddr_out.u_clk_select``
     - ``sg13g2_or2_1``, A from the clock, B tied low
   * - ``u_core/u_panel_fmt/u_ddr_out.u_clk_mux``
     - ``sg13g2_mux2_2``, S from ``u_clk_select``

Bits 0 to 7 still pass through the scan output select in ``hydrangea``
after their data mux, so their data path is one cell longer than the
clock path in ``func``.

Results
-------

============================================ ============== ==============
Check                                        Before         After
============================================ ============== ==============
Cells without buffers and ties (synthesis)   89,114         88,984
``panel_fmt`` cells (synthesis)              6,723          6,764
Renderer and panel unit bench                pass           pass, with the
                                                            test-mode phase
Slice engine unit bench                      pass           pass
Sign-off ``design``, ``bench``, ``coverage`` pass           pass (179.86
                                                            Mpixel/s)
============================================ ============== ==============

Both syntheses ran ``make synth`` with the same flow settings and
constraints, the first on the RTL before the change, which repeats the
89,114 cells of ``full-05c033f``. The formatter grew by exactly the 41
select cells. The total still fell, because the mapping of units whose RTL
did not change moved once the netlist changed (one renderer by 155 cells).

The renderer and panel unit bench needs a connection for the new port and
a lint shell for ``sg13g2_or2_1``. It gained a test-mode phase that checks
that every ``panel_data`` bit keeps its even beat through the whole clock
while ``panel_clk`` keeps running (10,800 clocks, 3,278 with data). That
phase failed, as it should, on an RTL copy whose data select had
``test_mode`` tied low.

Not checked
-----------

Output timing in ``shift``, ``capture`` and ``func`` was not run, since it
needs a new layout. The select cells must be kept from resizing and
placed with their muxes next to the pads, or the matched paths are lost.
Equivalence is judged on the next netlist.
