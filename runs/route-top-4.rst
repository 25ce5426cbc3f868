Routing of mbf_top, runs route-top-4 and route-top-5
====================================================

``route-top-4`` reached GDS with no router violation, a flow slack of +0.426 ns and a hold slack of
+0.009 ns. The quick sign-off (``--only slack,electrical,clocks``) failed setup in func mode::

   FAIL  slack        46 of 48 items passed, 81 s
           fail output_setup/func/slow_1p08V_125C: -2.5364 ns (at least 0), reg_rst_n to s_axi_wready; 3 of 85 endpoints miss, by 5.999 ns in all
           fail output_setup/func/typ_1p20V_25C: -0.81943 ns (at least 0), reg_rst_n to s_axi_awready; 2 of 85 endpoints miss, by 1.63 ns in all

Cause
-----

Synthesis merged the register reset's mux (``test_mode ? reg_rst_n : stage2``) into the handshake logic. A NAND
of ``stage2`` and the ``reg_rst_n`` port (``_11714_`` in the netlist) feeds ``s_axi_awready`` and
``s_axi_wready``, which is equal to the RTL only because the port clears ``stage2`` asynchronously. The port
therefore reaches both handshakes through a few gates in func mode as well, where ``test_mode`` is low. The func constraints bound every path from the
reset ports to one clk period, so these paths had 9.615 ns less the output budget of 7.7 ns, or 1.9 ns. The flow
constraints timed only the early side of the reset ports, and the ``reg_rst_n`` pin stood at the middle of the
north edge, about 1.7 mm from the register logic. The path took 2.1 ns in port buffers alone::

     1   15.6152    0.0499    0.0216    0.0216 ^ reg_rst_n (in)
     ...
     6   36.1514    0.0797    0.1780    2.1358 ^ rebuffer4288/X (sg13g2_buf_4)
     1    2.9516    0.0521    0.0975    2.2333 v _11714_/Y (sg13g2_nand2_1)
     ...
                    0.1839    0.0032    4.4514 ^ s_axi_wready (out)
                              9.6150    9.6150   max_delay
                             -7.7000    1.9150   output external delay

Fix
---

``reg_rst_n`` now stands among the register pins on the north edge, between ``s_axi_aw*`` and ``s_axi_w*``, and
the flow constraints give the late side of both reset ports the func mode's bound of one period, so that repair
sees these paths. ``route-top-5`` passed slack at every corner (setup +0.363 ns, hold +0.021 ns) and failed one
electrical item::

   FAIL  electrical   18 of 19 items passed, 86 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_data[78]

Repair had removed that input buffer after placement. ``route-tile-3`` describes the fix, and ``route-top-6``
passed slack, electrical and clocks.

.. list-table::
   :header-rows: 1

   * - run
     - setup, sign-off slow (ns)
     - hold, sign-off (ns)
     - failed items
   * - ``route-top-4``
     - -2.536
     - +0.008
     - output_setup at slow and typical
   * - ``route-top-5``
     - +0.363
     - +0.021
     - port_buffers
   * - ``route-top-6``
     - +0.225
     - +0.130
     - none

Once synthesis kept the reset bypass muxes, the merged path was gone, and ``route-top-7`` took this fix out
again.
