120 MHz grade, run grade120-route-2
===================================

The kept layouts of the grade: the tile repaired with its reset arriving late (runs/grade120-route-1.rst) and the top
over it, built by the grade's flow from the committed scripts::

   make layout-120

Both levels pass sign-off and the project's checks (runs/signoff.rst and runs/checks.rst give the runs).

The top's reset stage
---------------------

Over the new tile the top's reset stage, ECO 3's script on the grade's routed database, at first left the core network
3.77 ns deep to a tile's ``rst_n``, where it had been 1.80 ns over the earlier tile. Its repair goes by the worst end,
and it stopped at -1.143 ns on ``u_clock_reset.u_divider_reset.stage1/SCE``::

       4b |      57 |    1005 |       62 |      0 |     0 |    +0.0% |   -1.394 |    -1302.2 |   4468 | u_clock_reset.u_divider_reset.stage1$_DFF_PN0_/SCE

That is ``scan_en``'s path from the south edge to the synchronizers that the stage had moved beside their pins on the
north edge. It belongs to the shift mode at 40 ns, but the layout's constraints time it at the functional period. The
stage now reads constraints/mbf_top_120.resets.sdc, the layout's constraints with ``scan_en`` held at 0. The repair
then stopped on the next end that it could not reach, ``u_regs.range_hold/RESET_B``, with the core network still 3.69
ns deep, and its log said::

   [INFO RSZ-9945] The repair goes by the worst end, so some of the 1383 ends that miss may be within reach. set_opt_config -close_reachable 1 (PNR_CLOSE_REACHABLE) closes those, for area and time.

The database that the stage starts from (flow/mbf_top_120/reset_logic.tcl) now carries that setting with the repair's
high effort, which the stage's repair reads from it. The networks then came within 0.2 ns of the stage's bounds of 2.4
ns (2.0 for the register network).

.. list-table:: The top's reset stage at the slow corner, deepest deasserting path from each synchronizer (ns)
   :header-rows: 1

   * - network
     - as the flow built it
     - scan_en held
     - and ends within reach closed
   * - core
     - 3.766
     - 3.694
     - 2.380
   * - divider
     - 3.179
     - 3.536
     - 2.246
   * - register
     - 1.738
     - 1.710
     - 1.868

The stage removed 520 repeaters and added 685 cells, and the core network has 454 repeaters, at most 14 deep, against
release 1.4's 409 and 14.

The AXI ready outputs' view
---------------------------

With the networks rebuilt, ``check-views`` still found the top's view 109 ps later than the netlist's earliest fall of
``s_axi_arready``, over its tolerance of 80 ps. The view has one arc for each edge, and two registers drive each of the
ready outputs: the synchronized core state on ``clk``, through its test bypass and one gate, and the ready register on
``reg_clk``, through the gate alone. The first was clocked from a late leaf (3.61 ns at placement). The grade's post-tree
step (flow/mbf_top_120/post_cts.tcl) now gives that register the first clock net of the same polarity above its leaf,
and the view's arc lies 39 ps from the netlist's earliest fall. Its port registers' skew stays at 0.443 ns in shift,
against 1.2 ns.

Results
-------

.. list-table:: The grade's layouts in sign-off (record runs)
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup, slow corner
     - +0.537 ns
     - +0.367 ns (a bank's read capture)
   * - hold, fast corner, func and shift
     - +0.081 ns
     - +0.072 ns, +0.072 ns
   * - power on the workload, typical corner
     - 10.99 mW
     - 64.87 mW
   * - static IR drop
     - 0.052%
     - 0.056%
   * - utilization
     - 53.4%
     - 52.4%
   * - last reset pin after the fall of its pin, slow corner
     - 
     - core 2.895 ns, register 2.899 ns
   * - reset outputs after the fall, slow corner
     - 
     - ``out_valid`` 3.568 ns, AXI ready and ``reg_phase`` 2.444 ns

The misses of the grade's RTL before the tree, and after it, are in runs/grade120-placed-1.rst's terms::

   make -f tools/pnr.mk g120-misses

After the tree the banks' read captures keep +0.251 ns, the coefficient memory's +0.462 ns and the AXI ready outputs
+0.217 ns. The square root's steps keep +1.324 ns with 34 levels, and no squared distance ends within 1.5 ns of
missing. The tile placed alone keeps +0.745 ns.

What was not done
-----------------

The tile's antenna check, IR drop and DRC ran in its own sign-off, and the top's in its; the stricter antenna check ran
on the top's GDS, which holds the tiles (runs/checks.rst). The reset stage's bounds, 2.4 and 2.0 ns, are ECO 3's,
which the grade's flow takes unchanged, and the stage ends 0.185 ns over them on one path, which sign-off does not
judge. The tile's diode code of flow/mbf_top_120/antennas.tcl repeats release 1.0's, whose script stays frozen.
