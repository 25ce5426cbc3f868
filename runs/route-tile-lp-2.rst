Low-power tile, run route-tile-lp-2
===================================

``route-tile-lp-1`` signed off at both levels, but the top over it kept only +0.054 ns of setup at the slow corner
(sign-off of ``mbf_top_lp``), and +0.050 ns in the project's flat timing, against +0.293 ns over release 1.0's
tile. The worst path runs from the core reset synchronizer to the tiles' ``rst_n``::

   Startpoint: u_clock_reset.u_core_reset.stage2$_DFF_PN0_
   Endpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
                              9.7508   data arrival time
                   -0.9333    9.8048   library setup time
                              0.0540   slack (MET)

Flat, the same path ends at ``u_tile0/u_ctrl.write_group[7]$_DFF_PN0_/RESET_B``.

Cause
-----

The top's reset tree brings ``rst_n`` to the tiles 6.7 ns after it leaves the synchronizer, about 6.8 ns after the
mean clock arrival at a tile's registers. The tile's own constraints give ``rst_n`` 3.0 ns, so the layout of either
tile had no reason to keep its reset tree short, and the top lived on what was left. In ``route-tile-lp-1`` the
tile's reset tree came out 0.25 ns longer than in ``route-tile-3``, and the tile's Liberty view gives ``rst_n`` a
setup time of 0.937 ns at the slow corner against 0.684 ns, which took the top's margin with it.

Fix
---

The low-power tile's layout reads its own constraints, constraints/mbf_tile_lp.flow.sdc, which are the tile's
layout constraints with ``rst_n`` arriving 7.2 ns after the mean clock arrival, the top's figure with 0.4 ns in
hand. Sign-off still judges the tile against the budgets of release 1.0, and the top against the tile's views, so
the change shortens the tile's reset tree without easing any check. The hand-off SDC and the views of the tile are
written from the mode constraints as before.

Result
------

The tile's view now gives ``rst_n`` a setup time of -0.783 ns at the slow corner, 1.72 ns less than in
``route-tile-lp-1``, and the tile's own worst setup slack is the reset path at +1.422 ns, against its 7.2 ns in the
layout's constraints. Power moved by 8 uW, inside the spread of a new placement.

.. list-table:: The tile against release 1.0's, sign-off runs (power on the workload, typical corner)
   :header-rows: 1

   * - figure
     - route-tile-3
     - route-tile-lp-1
     - route-tile-lp-2
   * - power (mW)
     - 12.525
     - 9.466
     - 9.474
   * - setup slack, slow corner (ns)
     - +1.825
     - +1.635
     - +1.422
   * - hold slack, fast corner, func and shift (ns)
     - +0.050
     - +0.078
     - +0.054
   * - ``rst_n`` setup in the slow view (ns)
     - 0.684
     - 0.937
     - -0.783
   * - clock insertion, mean at the registers, slow corner (ns)
     - 1.551
     - 1.630
     - 1.611
   * - clock skew, slow corner (ns)
     - 0.125
     - 0.198
     - 0.209
   * - synthesized cells
     - 12,986
     - 14,458
     - 14,458
   * - placed cells (no fill)
     - 16,172
     - 17,811
     - 17,649
   * - cell area (um2) and utilization
     - 398,154, 51.9%
     - 409,851, 53.4%
     - 409,042, 53.3%
   * - die (um)
     - 895.20 x 899.64
     - 895.20 x 899.64
     - 895.20 x 899.64
   * - wire length (um) and vias
     - 882,243, 135,494
     - 964,464
     - 965,138, 145,070
   * - global-route overflow over the adjusted capacity (gcell edges)
     - 70
     - 3
     - 4
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.041%
     - 0.047%
     - 0.041%
   * - stricter antenna check at 0.9 of the limits, tile gates at 180 or more
     - 3 (188.3, 182.8, 180.1)
     - none
     - see below

.. list-table:: ``route-tile-lp-2`` by group (mW), sign-off power check
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
     - route-tile-3
   * - clock tree and gates
     - 838
     - 0.754
     - 0.857
     - 0.001
     - 1.611
     - 1.906
   * - sequential
     - 4,405
     - 4.678
     - 0.324
     - 0.003
     - 5.005
     - 7.940
   * - combinational
     - 11,784
     - 0.846
     - 2.010
     - 0.001
     - 2.857
     - 2.679
   * - total
     - 17,027
     - 6.278
     - 3.191
     - 0.005
     - 9.474
     - 12.525

.. list-table:: ``route-tile-lp-2`` by unit (mW)
   :header-rows: 1

   * - unit
     - cells
     - register power
     - total
     - share
     - route-tile-3
   * - delay state
     - 8,125
     - 1.621
     - 3.587
     - 37.9%
     - 6.347
   * - register file
     - 5,772
     - 2.151
     - 2.523
     - 26.6%
     - 2.522
   * - clock tree and gates
     - 838
     -
     - 1.611
     - 17.0%
     - 1.906
   * - beam sum and rounding
     - 879
     - 0.526
     - 0.806
     - 8.5%
     - 0.800
   * - control
     - 293
     - 0.462
     - 0.474
     - 5.0%
     - 0.478
   * - interpolators
     - 799
     - 0.245
     - 0.467
     - 4.9%
     - 0.469
   * - hold buffers
     - 81
     -
     - 0.004
     - 0.0%
     - 0.003
   * - scan
     - 850
     -
     - 0.001
     - 0.0%
     - 0.002

The two measures of ``route-tile-lp-1`` stand as measured there (1.415 and 1.645 mW against predictions of 0.97
and 1.26 mW). Against ``route-tile-3`` the tile saves 3.05 mW, 24.4%, all of it in the delay state (2.76 mW) and
the clock tree (0.30 mW).
