Routing of mbf_top, runs route-top-7 and route-top-8
====================================================

The top was synthesized again after the reset bypass muxes were put into a wrapper around a kit mux cell and
kept through synthesis. The register reset then reaches the handshakes only through its synchronizer in func
mode, and the crossing check on ``route-top-6`` had failed on the merged form::

   FAIL  crossings    3 of 4 items passed, 87 s
           fail reset/rst_n: reg_rst_n to u_regs.armed: stage 1 of 2 (u_regs.armed) must feed one flip-flop of its own clock and nothing else, ...

``route-top-7`` took the new netlist through the flow with the fix of ``route-top-4`` still in place: the flow
constraints bounded the late side of both reset ports to one period, and ``reg_rst_n`` stood among the register
pins. It missed setup from placement on::

   slack    levels cells  startpoint                                                   endpoint
   -0.850   4      19     rst_n                                                        s_axi_awready
   -0.743   4      19     rst_n                                                        s_axi_arready
   -0.336   1      72     rst_n                                                        u_out_queue.out_data[2]$_DFFE_PN0P_/RESET_B

Cause and fix
-------------

These paths run from ``rst_n`` through the test-mode arm of the kept bypass mux. ``test_mode`` is free in the
flow constraints, so the bound meant for the merged register reset now also held the core reset's bypass to
the outputs and to every register of the output queue. In func mode the bypass is cut by ``test_mode = 0`` and
in shift mode the period is 40 ns, so neither sign-off mode has these paths at one period. With the mux kept,
the bound had no path left to serve, and it was taken out again, with ``reg_rst_n`` back beside ``clk`` and
``rst_n`` at the middle of the north edge, as the floorplan had them.

.. list-table::
   :header-rows: 1

   * - run
     - WNS placed (ns)
     - WNS final (ns)
     - TNS final (ns)
     - hold final (ns)
     - overflow
     - router violations
   * - ``route-top-7``
     - -0.850
     - -0.576
     - -1.091
     - +0.132
     - 3
     - 0
   * - ``route-top-8``
     - +0.189
     - +0.073
     - 0.000
     - +0.009
     - 0
     - 0

The worst path of ``route-top-8`` after placement runs from the core reset synchronizer's second stage to
``s_axi_awready`` (+0.189 ns at placement), a path that both sign-off modes time.
