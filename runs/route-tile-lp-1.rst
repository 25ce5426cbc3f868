Low-power tile, run route-tile-lp-1
===================================

Release 1.0's tile (``route-tile-3``) draws 12.525 mW in the power check of its sign-off run, on the bench's
sustained workload at the typical corner and the signed-off period. The target of release 1.3 is 10.65 mW or less
in the same outline, with the same ports and the same behaviour at them in every cycle.

Breakdown of release 1.0's tile
-------------------------------

``make power-breakdown POWER_RUN=build/signoff/mbf_tile POWER_FINAL=build/flow/results/ihp-sg13g2/mbf_tile/base``
reads the power check's ``power/instances.tsv`` and the final netlist (``scripts/power_breakdown.py``). Groups
follow the cell kind in the Liberty view: clock-tree buffers and clock gates, flip-flops, and the rest. Named cells
belong to the unit of their instance path. Cells that synthesis and repair left unnamed (10,138 cells, 2.67 mW) are
followed forward through the netlist to the registers that they feed and go to the unit that owns most of them, so
read multiplexers count with the storage that they read and the scan enable's buffer tree counts as scan.

.. list-table:: Release 1.0's tile by group (mW)
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock tree and gates
     - 958
     - 0.959
     - 0.947
     - 0.001
     - 1.906
   * - sequential
     - 4,405
     - 7.635
     - 0.302
     - 0.003
     - 7.940
   * - combinational
     - 10,195
     - 0.815
     - 1.863
     - 0.001
     - 2.679
   * - total
     - 15,558
     - 9.410
     - 3.111
     - 0.005
     - 12.525

The 34,547 fill and antenna cells draw leakage below 0.1 uW and are left out of the counts.

.. list-table:: Release 1.0's tile by unit (mW)
   :header-rows: 1

   * - unit
     - cells
     - registers
     - register power
     - total
     - share
   * - delay state
     - 6,538
     - 2,128
     - 4.569
     - 6.347
     - 50.7%
   * - register file
     - 5,767
     - 2,020
     - 2.135
     - 2.522
     - 20.1%
   * - clock tree and gates
     - 958
     -
     -
     - 1.906
     - 15.2%
   * - beam sum and rounding
     - 894
     - 96
     - 0.526
     - 0.800
     - 6.4%
   * - control
     - 285
     - 121
     - 0.462
     - 0.478
     - 3.8%
   * - interpolators
     - 807
     - 40
     - 0.247
     - 0.469
     - 3.7%
   * - hold buffers
     - 53
     -
     -
     - 0.003
     - 0.0%
   * - scan
     - 851
     -
     -
     - 0.002
     - 0.0%

The delay state's 2,128 registers draw 2.15 uW each, twice as much as the register file's 2,020 (1.06 uW), although
both are clocked once a sample period behind their group or element gates. The activity that the power check reads
gives the cause. A delay-state register's data input toggles 4.5e7 times a second, against 2.1e7 clock edges and
5.3e6 output changes, while a register-file entry's input toggles 7.1e6 times. Every group of the delay state takes
its data from the one write path of its lane, which serves a different group in every cycle, so its value changes
in nearly every cycle. A closed clock gate holds the register's clock low, so its master latch is open and each
such change switches it. The difference between the two kinds of register gives about 29 fJ for each change of
the data input, against about 37 fJ for each clock edge.

Measures and their predicted savings
------------------------------------

These predictions were worked out from release 1.0's power table and activity before ``route-tile-lp-1`` was
laid out. They are first written down here, with the run's results.

1. The second-order step a apart (rtl_lp/mbf_delay_state.sv). Its 512 registers were rewritten at every step
   with their own value through the shared write path. In registers of their own, clocked only by a load and fed
   from the load data, they lose their clock edges and their changing inputs. Predicted saving 0.97 mW: 512
   registers at 2.15 uW less the 32 new clock gates.
2. The shared write path held at zero on the d and v inputs of every group that is not written. The 1,568
   registers then see about one input change a period in place of 3.5. Predicted saving 1.26 mW: 1.55 mW in the
   registers, less about 0.29 mW in the 1,568 AND gates, whose inputs still change every cycle.

The register file's shift on each write was weighed and left as it is. Its entries take their inputs from their
neighbours, which change once a period, so a circular write of one entry a period would save clock edges but put
the write path on every entry's input. Without gating of that path the breakdown predicts a loss of about 0.2 mW.
With it (160 gates and 192 clock gates under the element gates) it predicts a saving of about 1.2 mW, because
the entries' power is mostly clock (0.78 uW an entry with the delay-state change in, at 2.1e7 clock edges and
7.1e6 input changes a second). That change reorganizes the register file that the plan describes, and it is left
for a later release, since the two measures above meet the target with room.

Result
------

``make layout-lp`` lays the tile out with the tile's flow as the flow variant ``lp``, from its own synthesis
(``designs/mbf_tile_lp.json``) on release 1.0's floorplan. The flow's antenna repairs run 10% below the limits
(``flow/antenna_margin.tcl`` after global routing and after detailed routing), in place of the flow's own repairs
at the limits. Measure 1 alone was laid out the same way in a scratch run to split the saving.

.. list-table:: Power of the tile (mW), sign-off power check
   :header-rows: 1

   * - run
     - total
     - clock tree
     - sequential
     - combinational
     - delay state
     - register file
   * - route-tile-3 (release 1.0)
     - 12.525
     - 1.906
     - 7.940
     - 2.679
     - 6.347
     - 2.522
   * - measure 1 alone (scratch)
     - 11.110
     - 1.678
     - 6.832
     - 2.600
     - 5.122
     - 2.554
   * - route-tile-lp-1 (measures 1 and 2)
     - 9.466
     - 1.620
     - 5.003
     - 2.843
     - 3.579
     - 2.516

.. list-table:: Predicted and measured savings (mW)
   :header-rows: 1

   * - measure
     - predicted
     - measured
   * - 1. second-order step apart
     - 0.97
     - 1.415
   * - 2. write path held at zero
     - 1.26
     - 1.645
   * - both
     - 2.23
     - 3.060

Both measures save more than predicted, because the clock tree lost 0.29 mW with the a registers' clock edges,
which the prediction left out, and the d and v inputs now change about once a period (1.06e7 a second), below the
estimate. The a registers draw 0.015 uW each.

Against release 1.0's tile
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-tile-3
     - route-tile-lp-1
   * - power (mW)
     - 12.525
     - 9.466
   * - setup slack, func, slow (ns)
     - +1.825
     - +1.635
   * - hold slack, fast (ns)
     - +0.050
     - +0.078
   * - synthesized cells
     - 12,986
     - 14,458
   * - placed cells (no fill)
     - 16,172
     - 17,811
   * - cell area (um2)
     - 398,154
     - 409,851
   * - utilization
     - 51.9%
     - 53.4%
   * - die (um)
     - 895.20 x 899.64
     - 895.20 x 899.64
   * - wire length (um)
     - 882,243
     - 964,464
   * - global-route overflow over the adjusted capacity (gcell edges)
     - 70
     - 3
   * - router violations
     - 0
     - 0

The 1,568 AND gates and 32 clock gates add 11,700 um2 of cells, so the unchanged outline holds them at 53.4%,
inside the project's band of 50% to 54% around the 52% target.

Two more places, predicted before their runs
--------------------------------------------

The breakdown of ``route-tile-lp-1`` leaves 1.620 mW in the clock tree. Its leaves drive eight registers each,
and the tree builder chose ``sg13g2_buf_8`` for 405 of its buffers and ``sg13g2_buf_16`` for 20, which draw 0.407
mW of internal power, against 0.276 mW for the 340 ``sg13g2_buf_4``. A tree of ``sg13g2_buf_2`` and
``sg13g2_buf_4`` alone (``CTS_BUF_LIST``) would drive the same loads with more levels near the root. Predicted
saving 0.3 mW, about half of the larger buffers' internal power and a tenth of the tree's switching power, which
their input capacitance sets. The risk is a longer insertion delay, which moves the tile's clock-to-output times
that the top of release 1.2 was closed with.

The tile keeps 1.6 ns of setup slack, and the flow's power recovery (``repair_timing -recover_power``) is not run.
Recovery on every path with slack would size down the cells that repair enlarged. The combinational group draws
2.843 mW, most of it switching in the wires. Predicted saving 0.1 mW.

Both are trials on ``route-tile-lp-1`` in a scratch layout, measured by the same power check.

.. list-table:: The two trials on ``route-tile-lp-1`` (scratch layouts, sign-off power check)
   :header-rows: 1

   * - trial
     - power (mW)
     - clock tree (mW)
     - combinational (mW)
     - setup slow (ns)
     - hold fast (ns)
     - predicted saving
     - measured saving
   * - ``route-tile-lp-1``
     - 9.466
     - 1.620
     - 2.843
     - +1.635
     - +0.078
     -
     -
   * - clock tree of ``sg13g2_buf_2`` and ``sg13g2_buf_4``
     - 9.295
     - 1.454
     - 2.837
     - +1.597
     - +0.059
     - 0.3 mW
     - 0.171 mW
   * - power recovery on all paths after global routing
     - 9.423
     - 1.619
     - 2.801
     - +1.173
     - +0.077
     - 0.1 mW
     - 0.042 mW

The smaller clock buffers save 0.17 mW, 1.8% of the tile, and less than predicted, because the tree's switching
power in the wires and registers' clock pins stays. The flow's own power recovery could not run, since its step
reports power without naming a corner and stops when two corners are loaded, so the trial ran
``repair_timing -recover_power 100`` in a hook after global routing. It removed 406 buffers, added 115 and resized 858
cells, 488 of them down, and gave 0.04 mW for 0.46 ns of setup slack. Neither is taken into release 1.3. The tile already meets its target by 1.18 mW, and the
smaller tree would move the tile's clock insertion, which the top of release 1.2 was closed against, for a saving
that the top's power goal does not need.

What failed or was not run
--------------------------

The new RTL is proved equal to its netlist by sign-off, but not proved equal to release 1.0's RTL. The locked bench,
its coverage and its mutants judge the change against the reference model. The register file's circular write is
predicted, not tried.
