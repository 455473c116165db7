Clock-tree trial on the databases of full-05c033f
=================================================

The clock-tree stage ran by hand, five times on 3 and 4 threads, on the
scan stage's result of the repair trial (``full-05c033f``'s placement with
the new reset and scan enable trees). Each run took 9 to 12 minutes. The
fifth ran the final scripts and gave the fourth's figures, with no empty
net and no clock cell over fanout 8. The
figures are the stage's own, on its placement estimate at the slow corner.
Routing, the ECO and sign-off were not run on the result, so the sign-off
items that this record names (clock slew at the typical corner, port skew,
output hold) were not measured again.

Changes
-------

Wide and crowded clock nets
   The builder left branch nets up to 1,500 um wide, and seven root
   buffers with 16 loads each: the prefetch clock gates of slice 0, the
   substream demultiplexer's high and low clocks of slices 0 and 2, and
   the packet demultiplexer's output clock. Macro sinks are now clustered
   by eight within 150 um. After the tree, every clock net that drives
   registers, gates or macros and either has more than eight loads or
   spans more than 150 um is cut into groups that meet both, each behind
   an ``sg13g2_buf_8`` at its middle. Trunk nets that drive only tree
   buffers keep the builder's spacing. The first run also cut the trunk
   nets (607 nets, 1,511 buffers), and its skew was no worse.

Setup margin
   Setup repair keeps 0.5 ns of margin, and design repair caps estimated
   wires at 1,000 um, below the 1,471 um at which the resizer reports that
   a repeater pays for itself on this kit (RSZ-0065).

Output hold
   Output ports are left out of hold repair, as the ECO already did. Here
   they read about 5 ns against the forwarded clocks, where both corners
   share one generated-clock latency (1.03 ns at sign-off), and repair
   could not mend them.

Capture hold
   After the functional repairs the stage swaps in the capture constraints,
   repairs hold between registers alone, reads func again and resizes on
   func setup. The first run repaired every capture hold path. It put
   delay on the host inputs, whose func setup went to -3.52 ns, and on
   the scan enable tree, whose capture setup went to -5.28 ns, and on
   scan inputs, which broke func's crossing bounds. Inputs, outputs and
   scan inputs are now left out of capture hold repair. The ECO repeats
   the same steps on its extraction.

.. code-block:: text

   Clock nets split: 297, with 773 buffers
   [INFO RSZ-0037] Found 199 long wires.
   [INFO RSZ-0038] Inserted 606 buffers in 553 nets.
   [INFO RSZ-0094] Found 976 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 1178 hold buffers.
   worst slack min -1.70                      (capture, registers only)
   [INFO RSZ-0032] Inserted 765 hold buffers.
   worst slack min 0.05                       (capture, after repair)
   == clock tree timing, slow corner
   clk_core         worst setup slack  -1.042 ns, registers only
   asynchronous     worst setup slack   1.804 ns

Results
-------

.. list-table:: Clock-tree stage, slow corner, placement estimate
   :header-rows: 1

   * - Figure
     - ``full-05c033f``
     - Third trial run
   * - clock cells over fanout 8
     - 7 (fanout 16)
     - 0 (worst 8)
   * - setup skew, clk_core
     - 2.39 ns
     - 2.46 ns
   * - clk_core between registers, before repair
     - -1.055 ns
     - -1.216 ns
   * - clk_core between registers, after repair
     - -0.937 ns
     - -1.042 ns
   * - total negative slack
     - -57.81 ns
     - -59.30 ns
   * - clk_host
     - 0.197 ns
     - 0.183 ns
   * - asynchronous group (recovery)
     - 1.674 ns
     - 1.804 ns
   * - crossing bounds (path delay group)
     - -1.35 ns
     - -0.94 ns
   * - func hold after repair
     - -5.12 ns at ``panel_data[8]``, outputs included
     - 0.05 ns, outputs left out
   * - capture hold between registers
     - not repaired
     - 0.05 ns (from -1.70)
   * - hold buffers, func and capture
     - 905
     - 1,943

The setup margin did not improve the stage's own register slack, since its
repair only sizes and swaps pins, and the extra clock, long-wire and hold
buffers cost about 0.1 ns. The stage's estimate read -0.94 ns between
registers where sign-off later read -5.17 ns before the ECO, so a margin
of 0.5 ns covers only part of that gap.

Scan enable in capture
----------------------

``scan_en`` is free in capture, and the trial read these paths on the tree
that the scan stage built. The third run left one tree buffer input at
2.64 ns of slew (2.51 allowed), since design repair skipped the net under
case analysis. The stage now lifts the case analysis of ``scan_en`` too
while it repairs, and the fourth run, with the same func figures as the
third, had no slew violation left inside the core.

.. code-block:: text

   third run
   u_core/g_slice[1].u_spr_render/u_spr_mem.din_n[44]$_DFF_NN0_/SCE   22.66   24.82   -2.16 (VIOLATED)
   u_core/u_host_rx/data_capture[10]$_DFF_P_/SCE (hold)                 2.50    1.46   -1.03 (VIOLATED)
   fourth run
   u_core/g_slice[1].u_spr_render/u_spr_mem.din_n[44]$_DFF_NN0_/SCE   22.66   24.03   -1.36 (VIOLATED)
   u_core/u_host_rx/data_capture[10]$_DFF_P_/SCE (hold)                 2.50    0.92   -1.57 (VIOLATED)

On the fourth run's database, scan_en reaches the 17,147 rising-edge scan
enables with 17.59 ns to spare and the 408 clock-gate test enables with
17.22 ns, while the 690 falling-edge ones miss by up to 1.25 ns. The setup
misses are at falling-edge registers, the SRAM input registers,
whose capture edge is the falling edge at 20 ns. With the pin's budget of
20 ns, the pad (1.34 ns) and about 2.7 ns of tree leave them nothing. The
hold misses come from the minimum input delay of 0, counted from the clock
at the pad, against about 2.5 ns of clock latency. Both follow from the
constraints rather than the tree, and neither was repaired.

Not done
--------

- Port skew in shift was not changed. Sign-off's port registers in shift
  are the eight chain heads, all falling-edge SRAM input registers at 4.49
  to 4.74 ns, against a mean over all registers of 3.12 ns. The host and
  panel port registers (4.25 and 3.93 ns) are within 1.2 ns, so moving the
  test clock muxes' inputs earlier would lower the mean and not bring the
  heads in. Why the falling-edge registers arrive 1.5 ns after the median
  was not found.
- The forwarded ``panel_clk`` and the data selects, and the shift inputs'
  fast-corner setup, were not worked on. The new RTL's select cells are
  not in this database.
- Clock-pin slew at the typical corner needs a routed extraction, which
  this trial did not make.
