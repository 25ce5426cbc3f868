120 MHz grade, run grade120-route-1
===================================

The first complete layouts of the grade, after the RTL changes of runs/grade120-placed-1.rst: the tile on release
1.3's RTL with the grade's constraints, and the top with the memories' read clocks advanced, the squared distances in
two cycles a step, the shifted radicand and the AXI ready registers. Both were dropped, for the two faults below.

Sign-off
--------

Both levels passed every sign-off check but the comparison with the record, which had no row yet. The tile's own
setup slack was +1.253 ns at 11.106 mW, and the top's +0.278 ns (a bank's read capture) and hold +0.059 ns at 65.01 mW.
The read captures kept +0.278 ns or more, against -0.079 ns after the tree for release 1.4's RTL.

Fault 1: a timing view with an arc that the netlist does not have
------------------------------------------------------------------

``check-views`` failed on the top. Its Liberty view at the slow corner gave ``s_axi_awready`` and ``s_axi_arready`` a
second arc from ``clk`` of 5.36 ns, where the netlist, timed with the same constraints, has 3.63 ns::

   FAIL: mbf_top slow: s_axi_awready late rise at 0/0/0.020: view 5.3619 ns, netlist 3.6251 ns, +1736.7 ps against 77.5 ps allowed

The arc runs from the core reset synchronizer through the core reset's test bypass into the test arm of the bypass of
the synchronized core state. The first bypass passes the synchronizer only with ``test_mode`` low and the second its
test arm only with ``test_mode`` high, so no mode has the path, but the views are written with ``test_mode`` free. The
layout's constraints had cut it with a false path through the test arm, which the timer honoured and the view writer
did not. The fix is in the RTL (rtl_120/mbf_clock_reset.sv): the test arm takes the ``rst_n`` pin, which is the core's
reset with ``test_mode`` high, so the path is gone and the false path with it. The next view gave 3.96 ns for both arcs.

Fault 2: the core reset's assertion over T_a
--------------------------------------------

A review of the grade (doc/design_review.rst, G1) ran the reset assertion check on the layout with the fix above. At the
slow corner the last reset pin asserted 4.129 ns after the fall of ``rst_n``, against the then bound of 3.5 ns less the
check's margin of 0.5 ns. The top brought ``rst_n`` to the tiles' pins in 2.12 ns, and each tile's own distribution
took 2.01 ns through nine buffers behind its pin, where release 1.4's tile took 0.47 ns. The tile's layout had repaired
its reset against its 2.6 ns budget, which asked for nothing shorter.

The grade's tile is now repaired with ``rst_n`` arriving 7.0 ns after the mean clock arrival
(constraints/mbf_tile_120.flow.sdc), as release 1.3's tile was against the top of its time. Its own distribution came
to 0.37 ns. runs/grade120-route-2.rst takes the layout on from there.

.. list-table::
   :header-rows: 1

   * - figure
     - grade120-route-1
     - grade120-route-2
   * - last reset pin after the fall of ``rst_n``, slow (ns)
     - 4.129
     - 2.976
   * - of that inside the tile (ns)
     - 2.01
     - 0.37
   * - ``s_axi_awready`` arcs from ``clk`` in the top's slow view (ns)
     - 3.60 and 5.36
     - 3.96 and 3.98
