Placement and global route at commit 990f8a6
============================================

Run ``place-990f8a6`` took the RTL of commit 990f8a6, whose entropy decoder,
rate control and predictor were repipelined, through ``make place`` and
``make grt`` on 8 threads, with the same flow scripts as ``grt-789bdd0``.

Cause and fix
-------------

In ``grt-789bdd0`` the 20 worst register paths after placement all ran
inside the slice engine: from the substream demultiplexer's bit pointer
through the prefix decode to the rate-control size (27 cells, 8.62 ns), and
from rate control's ``master_qp`` to the demultiplexer's ``max_prefix``.
The engine was synthesized alone and timed without wires at the slow corner,
with the same script before and after each change. The changes:

- each prefix step reads ten bits that were held in the phase before, so the
  funnel shift is out of the prefix-to-pointer loop;
- each residual is sized one cycle after it is parsed, and the rate-control
  size is summed in phase 1 from the largest size of each unit;
- the fullness product is registered in parts and added a phase later, and
  the range is taken in phase 2, one phase before it is used;
- the predictor's history lookup index and above-row select are registered a
  phase ahead.

The engine's worst path without wires fell from 8.72 ns to 6.83 ns. A row of
512 columns still takes 1,026 cycles (the engine bench counts cycles per
frame, unchanged), and the chip testbench's workload still gives 179.86
Mpixel/s. The engine grew by 447 cells (2.2%).

Results
-------

.. code-block:: text

   Without ABC buffers: cells by unit (all, without buffers and ties)
     total                                       88806    88744
   Core 2390 um square, die 3230 um, utilization 51.7%
   == placement timing, slow corner
   clk_core         worst setup slack  -1.057 ns
   clk_core         worst setup slack  -0.360 ns, registers only
   Global route final overflow: 0 tracks
   Global route report, vertical_channel: 0 tracks over capacity in 0 tiles
   Global route report, horizontal_channel: 0 tracks over capacity in 0 tiles
   clk_core         worst setup slack  -2.025 ns, registers only

.. list-table:: Slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - ``trial-d2216c5``
     - ``place-990f8a6``
   * - clk_core, registers, placed
     - -0.82 ns
     - -0.36 ns
   * - clk_core, with the status pins, placed
     - -1.06 ns
     - -1.06 ns
   * - clk_core, registers, global route
     - -2.89 ns
     - -2.03 ns
   * - clk_host, placed
     - +0.42 ns
     - +0.98 ns
   * - clk_panel, placed
     - +11.01 ns
     - +10.39 ns
   * - Cells without buffers and ties
     - 86,651
     - 88,744
   * - Overflow, total and midline channels
     - 0
     - 0

The ``trial-d2216c5`` column is the same flow on commit d2216c5, the RTL
before the change, run in this session on this machine. It reads -0.82 ns
where ``grt-789bdd0`` gave -0.91 ns, since d2216c5 also holds the
integration changes that were left out of that run. After placement the worst register paths now end in the
predictor's blend registers (``g_component[1].blend_e``, -0.36 ns) from the
engine's line-start flag. The status pins stay 1.06 ns short of the locked
budget of half a core period, which no 16 mA pad into 10 pF meets.

Not checked
-----------

The slack is still that of ideal clocks at placement. Global route loses
1.7 ns on the same paths, because weak drivers are left on long wires; the
clock-tree stage's repair and the routed figures are in the later runs.
