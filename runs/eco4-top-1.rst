ECO 4, the 104 MHz top of release 1.6, run eco4-top-1
=====================================================

Release 1.4's top mended for four faults (doc/design_review.rst, F1 to F4) and laid out afresh over the low-power
tile, on release 1.4's outline, pins and pin order. The layout comes from the committed scripts::

   make layout-eco4

A new layout was chosen over an ECO on release 1.4's routed top, because the mends reach the feeder, setup, the
compounding unit, the register interface and the clock and reset unit, and move the clear of 580 configuration flops
to a network of their own. The flow is the top's, with the 120 MHz grade's antenna order and its reset stage
(constraints/mbf_top.resets.sdc holds ``scan_en`` at 0 for that stage, as the grade's does).

Attempts
--------

Eight layouts were made before the one kept. Each stopped, or was replaced, for the reason below.

.. list-table::
   :header-rows: 1

   * - layout
     - what happened
     - what followed
   * - 1
     - The reset stage stopped with a division by zero: its core network had one sink and no repeater. Synthesis had
       buffered the core synchronizer's output with two inverters, because the core-ready bypass's test arm took
       the synchronized core reset and put it on a path to the AXI ready outputs.
     - The test arm takes the ``rst_n`` pin, as in the 120 MHz grade, which removes that path.
   * - 2
     - Routed and closed (sign-off slack +0.358 ns, hold +0.070 ns), with the divider and the configuration cleared
       through an OR of their reset and ``reg_ready``. The register interface's proof then failed: the divider ran on
       for up to three ``clk`` edges after a fall, so a reset pin that rose soon after could release the register
       synchronizer before the divider's.
     - The divider takes its reset synchronously, at a ``clk`` edge.
   * - 3
     - Routed and closed. Its whole sign-off run stopped with ERROR in the ``rtl`` and ``mutants`` checks, whose
       RTL reader could not read the edge assertion (a string parameter, events and time functions). The OR clear of
       the configuration was also found open to a second register reset between the release (edge 6) and
       ``reg_ready``'s rise (edge 10).
     - The assertion samples the value at the falling ``clk`` edge and checks it at the rising one. The
       configuration takes its clear from a ``clk`` register.
   * - 4
     - The reset stage stopped with a division by zero again, now on the register network: the clear register took
       the register domain's reset as data, and synthesis buffered that network with two inverters.
     - The clear register takes the divider's reset, and the reset stage removes two inverters in series on a root.
   * - 5
     - The same stop. Synthesis still paired inverters on the register network, and the router's repair had put
       buffers between them, so the new step found no pair.
     - The reset stage moves every pin that a root reaches through buffers and inverters with even polarity onto the
       root before it rebuilds the networks, and removes the repeaters left without loads (1,227 pins and 317
       repeaters on this layout).
   * - 6
     - Routed and closed (sign-off slack +0.588 ns, hold +0.042 ns, 55.49 mW). Every bench test passed on its
       package with the SDF at both corners (32 of 32 runs). The reset assertion check on the 120 MHz grade's
       matching layout then found the configuration's 580 pins, which the test bypass reaches with ``test_mode``
       high, 5.288 ns after the fall of ``reg_rst_n``, over the limit: the repair had buffered their net without
       a tree.
     - The clear register and its bypass sit in a wrapper of their own (``u_clock_reset.u_config_reset``), whose
       output the reset stage builds a balanced tree for, as for the synchronizers.
   * - 7
     - Routed and closed (+0.423 ns, +0.027 ns, 55.33 mW). The configuration's pins came to 4.933 ns with
       ``test_mode`` high, because the test arm passed the divider's bypass and its root net first.
     - The clear's test arm takes the ``reg_rst_n`` pin, which the divider's bypass passes in test mode anyway.
   * - 8
     - The reset stage also moved the clear register and its bypass beside the ``reg_rst_n`` pin: 3.739 ns with
       ``test_mode`` high, but the wire from there gave one buffer 344 fF against the 300 fF limit.
     - That move was taken back.
   * - 9
     - Layout 7's netlist with the pin in the test arm, built twice, byte for byte alike (commit 7499e72). Its whole
       sign-off passed (+0.571 ns, +0.065 ns, 55.67 mW), and two of the project's checks failed. With ``test_mode``
       high the configuration's 362 latest pins asserted at up to 3.924 ns, over 3.5 ns. The fall took 1.93 ns
       from the pin to the bypass at the configuration and 2.0 ns in its tree, where the repair had left 168 of
       the 178 buffers at ``sg13g2_buf_1``, because the tree's paths had no bound. ``check-views`` found
       ``out_ready``'s setup arcs 14.0 ps (slow) and 10.1 ps (fast) under the netlist's, against 12.9 and 5.1 ps
       allowed. Placement had put the port's buffer 815 um from the pin, so the port drove that wire itself.
     - The reset stage bounds the configuration's deasserting paths at 1.6 ns for its repair, as the other domains'.
       A stage on the routed database (flow/mbf_top_eco4/port_buffers.tcl) moves ``out_ready``'s buffer to the
       free site nearest its pin, as ``sg13g2_buf_4``, and routes its two nets again.

Kept layout
-----------

The kept layout is layout 9 with the two fixes. The reset stage rebuilt the networks as before, and the
configuration's tree came out of the repair with 159 ``sg13g2_buf_8`` and 13 ``sg13g2_buf_16``::

   eco: config network after, 178 repeaters (sg13g2_buf_8 159 sg13g2_buf_16 13 sg13g2_buf_4 3 sg13g2_buf_2 3), at most 5 deep, and 580 sinks, 14145 um of wire
   eco: final setup -0.088 (tns -25.914) hold 0.067 (tns 0.000)
   eco: final core network, worst deasserting path 2.275 ns to u_out_queue.out_data[18]$_DFFE_PN0P_/RESET_B
   eco: final register network, worst deasserting path 1.767 ns to u_regs.status_overflow$_DFF_PN0_/RESET_B
   eco: final config network, worst deasserting path 1.447 ns to u_regs.patch_position[40]$_DFFE_PN0P_/RESET_B
   ports: out_ready buffer input4027 as sg13g2_buf_4, 815 um from its pin before and 195 um after
   ports: 2 nets to route again

The stage's setup figure is timed with its own constraints, in which the deasserting paths are bounded. The
east edge beside ``out_ready`` is full, so the buffer stands 195 um from the pin. ECO 3's layout, whose
design has no configuration tree, was built again with the changed reset stage and equals its earlier DEF
byte for byte.

The project's checks on this layout (``make checks-eco4``, with the parasitics of the sign-off run in the
working tree)::

   every reset pin asserts within 3.500 ns, and every output within 4.300 ns
   level    corner  arcs  largest  allowed  arc
   mbf_top  slow    2056   +12.8p   107.2p  scan_out[9] late rise at 0.1/0.5/0.060 (view 5.1225, netlist 5.1097 ns)
   mbf_top  fast    2056    -9.3p    17.2p  scan_en setup rise at 0.1/0.5/0.060 (view 0.6015, netlist 0.6108 ns)

With ``test_mode`` high the configuration's pins now assert within 2.884 ns at the slow corner and 1.196 ns at
the fast one. In the functional mode the core reset reaches its last pin in 2.912 ns and the register reset in
2.638 ns, and the configuration is cleared at a clock edge. The equivalence tool proved the final netlist equal
to the patched RTL, and the SDF runs of ``check-sdf`` stayed within the views' tolerance of sign-off. That
sign-off run in the working tree passed every check of the layout, with setup +0.571 ns and hold +0.065 ns, and
failed ``rebuilt``, ``levels``, ``lvs`` and ``record`` only because the commands before it had written the
low-power tile's GDS again (the same cells, new time stamps), which its own sign-off run had not judged, and
because the committed views were not yet renewed. The release run from a clean checkout judged both in order and
passed.

.. list-table:: Release 1.4's top (eco3-top-2) against ECO 4's
   :header-rows: 1

   * - figure
     - release 1.4
     - ECO 4
   * - cells after synthesis
     - 14,624
     - 14,742
   * - setup slack, slow corner
     - +0.404 ns
     - +0.571 ns
   * - hold slack, fast corner
     - +0.068 ns
     - +0.065 ns
   * - standard-cell area
     - 422,300 um2
     - 420,578 um2
   * - wire length
     - 2.693 m
     - 2.607 m
   * - power on the workload, typical corner
     - 55.30 mW
     - 55.67 mW

ECO 4's figures come from the release run of ``make signoff`` in a clean checkout of commit 6463e1e, which built
this layout byte for byte as the working tree had and passed all 33 checks of ``mbf_top_eco4`` (runs/signoff.rst).
The record in runs/signoff.csv is layout 9's, and every figure of the kept layout lies within the record check's
2% of it.
