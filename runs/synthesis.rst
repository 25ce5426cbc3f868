Synthesis and sizing
====================

Both levels are synthesized flat at the slow corner (1.08 V, 125 C) against their flow constraints, with registers
kept as written. The tile is synthesized alone. The top is synthesized with ``mbf_tile`` as a black box, and its
count includes the nine SRAMs and the four tile instances. The command is ``make synth``, and the figures below come
from ``results.txt`` and ``cells.txt`` of each level.

History depth
-------------

The first synthesis counted the tile at three depths, with the same script and constraints. Its logs were not kept,
so only the counts remain.

.. list-table::
   :header-rows: 1

   * - ``HISTORY_DEPTH``
     - tile cells
   * - 6
     - 10,298
   * - 8
     - 11,261
   * - 12
     - 12,962

The estimate for the tile is 17,000 cells, and depth 12 comes nearest to it, so the default was set to 12 at
commit 22033aa. The count stays below the estimate mainly because the delay state is smaller than planned. Nothing
was added or removed to move the count.

Counts at depth 12
------------------

Synthesis of commit 0527131, which has the same RTL as 22033aa.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - buffers
     - cells without buffers
     - registers
     - cell area (um2)
     - estimate
   * - ``mbf_tile``
     - 12,986
     - 727
     - 12,259
     - 4,405
     - 300,872
     - 17,000
   * - ``mbf_top``
     - 14,648
     - 1,067
     - 13,581
     - 3,567
     - 2,651,756 (SRAMs included)
     - 13,000

The top is 13% above its estimate of 13,000 cells. The block has 4 x 12,986 + 14,648 = 66,592 cells after synthesis,
before scan, the clock trees and repair.

With ideal clocks and fan-out wires, before repair, the tile's worst path runs through the 14x8 apodization
multiply into ``u_beam_sum.product`` (-0.75 ns), and the top's through the setup's square-sum adder into
``u_setup.square_sum`` (-2.39 ns). With its estimate of the layout, synthesis gives the tile +0.14 ns and the top
-0.65 ns, the latter on the register port's ``s_axi_awready``, which is gated by the core's reset state from the
``clk`` domain. Both levels met setup after placement and repair (see the placement record).
