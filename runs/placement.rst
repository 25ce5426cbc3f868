Placement of mbf_tile and mbf_top
=================================

Both levels are placed on their floorplans at 104 MHz, with scan flops stitched into two chains
per level and the clock gates of the RTL in place. Timing is read at the slow corner
(1.08 V, 125 C) with the flow constraints, which carry 5% on-chip variation and 0.3 ns of setup
uncertainty, and with ideal clocks, since no clock tree is built yet. The placed databases come
from ``make -f tools/pnr.mk tile-report tile-check top-report top-check``, which also writes the
reports, the DEF and the pictures below.

.. list-table:: Placed results at the slow corner
   :header-rows: 1

   * - level
     - cells in the netlist
     - die (um)
     - utilization placed
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - global route overflow
   * - ``mbf_tile``
     - 11,185
     - 851.04 x 854.28
     - 46.9%
     - +1.801
     - 0.000
     - +0.019
     - 0 (16.5% of the tracks used)
   * - ``mbf_top``
     - 14,581 and 13 macros
     - 4,735.68 x 2,370.06
     - 51.8%
     - +0.526
     - 0.000
     - -0.632
     - 0 (7.2% of the tracks used)

The target of this stage, a placed WNS no worse than -0.48 ns, is met at both levels. Hold is
not judged before the clock tree. The misses at the top are the inputs of the SRAMs, which need
about 0.8 ns of delay as the plan foresees.

.. image:: ../doc/images/mbf_tile_placed.png

.. image:: ../doc/images/mbf_top_placed.png

The pictures are redrawn on each placement, and these show those of ``route-tile-3`` and ``route-top-8``,
whose floorplans differ from the ones above in the sizes of the tile and the die. They
colour the cells by unit. In the tile the delay state is yellow, the register file
green, the sum and multiply cyan and the control magenta. At the top the setup is green, the
register interface yellow, the compounding cyan (with its banks), the output queue magenta and
the feeder red.

Floorplan sizes
---------------

The die of each level is derived by ``flow/floorplan.py`` from the synthesized netlist, with the
flops counted at the size of the scan flop that replaces them, and with an allowance for the
clock tree and repair. The tile takes 15% and the top 17.5%. The utilization counts cells, tiles
and macros over the core area.

.. list-table::
   :header-rows: 1

   * - level
     - cell area (um2)
     - with scan flops (um2)
     - with growth (um2)
     - tiles and macros (um2)
     - core (um)
     - utilization planned
   * - ``mbf_tile``
     - 257,489
     - 312,122
     - 358,940
     - 0
     - 830.88 x 831.60
     - 51.9%
   * - ``mbf_top``
     - 274,219
     - 325,982
     - 383,029
     - 5,285,390
     - 4,695.36 x 2,324.70
     - 51.9%

The core margin is 10 um in the tile and 20 um at the top, and the top die is 2:1. A trial
clock tree with hold repair on the tile grew its cells by 10.2% over the scan netlist (343,417
um2), so the tile is likely to finish near 50% rather than 52%. A growth allowance of 10% would
land it at 52%. The top's cells already stand 13.6% over its scan netlist after placement, because
of port buffers and repair, but its utilization moves by only 0.03 points for every 1% of cell
growth.

Tile
----

Every pin is on the north edge, in groups that face their neighbours at the top. The scan ports
sit at the west corner, by the channel that carries the top's scan wires. The coefficient
broadcast comes along the feeder band from the north-west of the top, so its pins are west of the
sample writes, which sit over the register file. The sums are under the gap between the banks.

.. list-table:: Tile pins along the north edge, as fractions of the width
   :header-rows: 1

   * - group
     - span
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 0.01 to 0.04
   * - ``coef_*``
     - 0.06 to 0.34
   * - ``wr_*``
     - 0.38 to 0.58
   * - ``clk``, ``rst_n``, ``clk_en``
     - 0.62 to 0.64
   * - ``sum_*``
     - 0.84 to 0.94

No region guides are used in the tile. The delay state (about 60% of the cells) and the register
file exchange only the read indices and fractions, so the placer puts them in two halves that
meet along the register file's read ports, with the register file under the write pins and the
sum and multiply next to the ``sum_*`` pins. Global routing of the placed tile uses 16.5% of the
tracks, with no gcell over 84%.

The grid has Metal1 rails and horizontal Metal5 straps of 3 um at a pitch of 45.36 um, which are
the tile's supply pins. Metal5 runs in the same direction as the rails in this kit, so vertical
Metal4 stripes of 1.2 um at a pitch of 60.48 um join the rails to the straps. Signals use Metal2
to Metal4.

Top
---

The four tiles stand in one row on the south edge with plain channels of 24.96 um, the widest
multiple of the site under 25 um. The row ends 250 um short of the east edge, which leaves room
for the output queue, and the 966 um west of it hold the coefficient memory and its logic. Over
each tile stands a column of two banks: the lower one mirrored with its pins up, the upper one
with its pins down, both facing the compounding channel.

.. list-table:: Bands of the top, from the south
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - tiles
     - 854.28
     - ``u_tile0`` to ``u_tile3``
   * - feeder band
     - 160
     - feeder, sample pins on the west edge
   * - lower banks
     - 385.37
     - ``u_bank0``, ``u_bank2``, ``u_bank4``, ``u_bank6``
   * - compounding channel
     - 220
     - compounding, output queue at the east end beside the output pins
   * - upper banks
     - 385.37
     - ``u_bank1``, ``u_bank3``, ``u_bank5``, ``u_bank7``
   * - north
     - the rest
     - coefficient memory (mirrored, pins up) in the west, with 250 um of setup and register logic above it under the AXI and trigger pins

The sums reach the channel through the 190 um gaps between the lower banks, over the tiles'
``sum_*`` pins. Rows stop 12.6 um beside and 7.56 um above and below every macro, and a placement
blockage covers each channel between the tiles. The output queue has a region east of the last
column at the height of the channel. Its registers join it by name, and the gates whose nets stay
within the queue join by connection. Without it the queue settled over the third column and took
the channel from the compounding of patch 2.

Pins follow the macros. The samples enter on the west edge beside the feeder band and the output
leaves on the east edge beside the channel. The AXI, trigger and ``reg_phase`` pins are on the
north edge over the coefficient memory, and ``clk``, ``rst_n`` and ``reg_rst_n`` at the middle of
the north edge. On the south edge each tile's chain ports sit under the channel west of the tile,
``scan_en`` and ``test_mode`` under the channel west of ``u_tile2``, and the top's own chain
ports under the west corner.

The top grid has Metal1 rails and TopMetal1 straps of 3 um at a pitch of 75.6 um, which carry the
supply pins. The straps cross the tiles' Metal5 pins, and over each SRAM a grid of Metal5 straps
(3 um, pitch 30.24 um, starting with ground at 2.52 um) joins the Metal4 supply pins to
TopMetal1. That offset keeps every supply strap whole on ``VDD!`` or on ``VDDARRAY!`` in both
orientations. Before it, 128 straps ended on the 6 um gap between them and got no vias.
TopMetal2 is not used.

Scan
----

After the floorplan and before the grid, every flop is replaced by ``sg13g2_sdfrbpq_1`` (or
``sg13g2_sdfrbp_1`` where its inverted output is used) with ``SCE`` on ``scan_en``. After the
first global placement the flops are stitched by location: the core is cut into four columns of
equal flop count, and chain k runs away from the scan ports through column 2k and back through
column 2k+1, row band by row band. A synchronizer's first stage is always followed by its
second stage, so no chain ends on it. Repair then builds the ``scan_en`` tree.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chain 0
     - chain 1
   * - ``mbf_tile``
     - 1,883 flops
     - 1,882 flops
   * - ``mbf_top``
     - 1,784 flops
     - 1,783 flops

``scripts/check_floorplan.py`` passes on both placed layouts: utilization within the band from
the scan netlist to 52%, pins on their edges, channels of 24.96 um and empty, lower banks
mirrored and upper ones not, two chains with every flop on one, and no signal above Metal4. On
``tests/cases/floorplan/tile_pin_east.def``, a tile with ``sum_valid`` on the east edge, it fails
as it should::

   FAIL  pin sum_valid is on the east edge, not the north
   1 of the floorplan and scan checks failed

Worst paths
-----------

The worst endpoints at the slow corner, one path each, with the logic levels between the
registers (buffers not counted).

.. list-table:: ``mbf_tile``
   :header-rows: 1

   * - slack (ns)
     - levels
     - start
     - end
   * - +1.801
     - 43
     - ``u_ctrl.write_group[1]``
     - ``u_delay_state.g_group[*].entries[178]``
   * - +1.870
     - 41
     - ``u_ctrl.write_group[1]``
     - ``u_delay_state.g_group[*].entries[177]``
   * - +2.040
     - 33
     - ``u_beam_sum.partial[5]``
     - ``u_beam_sum.product[21]``
   * - +2.442
     - 6
     - ``scan_en`` (port)
     - ``u_beam_sum.weight_beam0[7]/SCE``

.. list-table:: ``mbf_top``
   :header-rows: 1

   * - slack (ns)
     - levels
     - start
     - end
   * - +0.526
     - 5
     - ``u_clock_reset.u_core_ready.q``
     - ``s_axi_awready`` (port, ``reg_clk``)
   * - +0.663
     - 3
     - ``u_clock_reset.u_core_ready.q``
     - ``s_axi_arready`` (port, ``reg_clk``)
   * - +0.894
     - 2
     - ``u_setup.u_coef.u_macro/A_DOUT[55]``
     - ``u_setup.capture[55]``
   * - +0.910
     - 0
     - ``u_compound.u_bank3.u_macro/A_DOUT[0]``
     - ``u_compound.read_capture[3][0]``
   * - +0.984
     - 0
     - ``u_clock_reset.reg_phase``
     - ``reg_phase`` (port)
   * - +1.096
     - 40
     - ``u_setup.square_sum[34]``
     - ``u_setup.square_sum[67]``
   * - +1.215
     - 43
     - ``u_setup.multiplicand[62]``
     - ``u_setup.square_sum[101]``

The deepest logic is the tile's delay-state write from ``u_ctrl.write_group`` (43 levels) and the
square root's ``square_sum`` in the setup (40 to 43 levels), and both meet with margin. The AXI ready
outputs leave 0.5 to 0.7 ns: they are decoded from ``u_core_ready.q`` through three to five gates
after the register, against an output budget of 7.7 ns on ``reg_clk``. The SRAM read captures
keep 0.9 ns, which the plan expects. The two at the coefficient memory have an inverter pair
from repair between pin and register.

Runs
----

The tile was first placed with the sample write pins west of the coefficient pins (placement-tile-1
in ``runs/runs.csv``). The register file then sat on the west side and the sum and multiply in the
middle of the north edge, away from the ``sum_*`` pins. With the coefficient pins west and the
write pins over the middle (placement-tile-2), the sum and multiply moved beside their pins and the
register file between the write pins and the sums. WNS went from +2.02 to +1.82 ns and the global
route from 15.1% to 15.2% of the tracks, so the second order was kept for its data flow.

The first top (placement-top-1) missed by 0.069 ns on ``scan_en`` into ``u_tile3``, because the
scan controls entered at the west corner, 4 mm from the last tile, and the flow times ``scan_en``
with a 4.8 ns input delay. The output queue settled over the third column, and the setup and
register logic crowded the coefficient memory's pins under a 120 um band (116% of the routable
capacity at its corner). ``scan_en`` moved to the middle of the tile row, the band over the
coefficient memory grew to 250 um, and the queue got a region at the east end. With only its
registers in the region (placement-top-2), its gates stayed in the channel and 19 gcells
overflowed at the channel's east mouth. With the gates that talk only to the queue added to the
region (placement-top-3) the overflow was gone and WNS was +0.51 ns.

The second netlists made the tile 860 um wide, and the strip east of the last column shrank to
162 um (placement-top-4: overflow 4). Widening the region over the east half of the last column
(placement-top-5) pushed the read captures of ``u_bank7`` away from its pins, which cost
0.29 ns and 204 overflowing gcells, so that was undone. Stopping the tile row 250 um short of the
east edge (placement-top-6) gave the queue 412 um beside the output pins: WNS +0.41 ns and one
overflowing gcell. The third netlists (placement-top-7) place at +0.53 ns with no overflow.

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - overflow
     - change
   * - placement-top-1
     - -0.069
     - -0.069
     - 0
     - first floorplan
   * - placement-top-2
     - -0.029
     - -0.029
     - 19
     - queue registers fenced east, ``scan_en`` at the middle
   * - placement-top-3
     - +0.509
     - 0.000
     - 0
     - the queue's own gates in its region
   * - placement-top-5
     - -0.289
     - -0.577
     - 204
     - region over the last column (undone)
   * - placement-top-6
     - +0.407
     - 0.000
     - 1
     - tile row 250 um short of the east edge
   * - placement-top-7
     - +0.526
     - 0.000
     - 0
     - third netlists

Not done or not checked
-----------------------

- No clock tree, routing, hold repair or detailed-route DRC, so the DRC column of the run table says
  "not run". The tile's clock tree was only tried (placement-tile-3-tree), with a latency of 1.64
  to 1.71 ns that the top's tree will have to allow for.
- The top is timed on views of the placed tile, with the tile's clock ideal, so paths inside the
  tile and its clock latency are not in the top's figures.
- The final utilization is not known yet: the tile is projected near 50% and the top near 52%.
- The grids are not checked for static drop. 21 TopMetal1 straps cross the east edge of a tile
  partly and get no via there.
- Antenna cells beside the tiles' pins, which the abstract's missing antenna data calls for, are
  left to the routing stage.
- The early sign-off run on the placed tile passes its exception and constraint checks and fails
  its SDC check only because the tile's sign-off configuration gives no port budgets.
