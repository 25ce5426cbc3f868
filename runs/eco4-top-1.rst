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
     - That move was taken back, and the layout before it kept.

Kept layout
-----------

The kept layout is layout 7's netlist with the pin in the test arm; it was built twice, byte for byte alike. The
reset stage built balanced trees of five levels for the core, register and configuration networks and two for the
divider's::

   eco: final setup -0.290 (tns -86.730) hold 0.067 (tns 0.000)
   eco: final core network, worst deasserting path 2.690 ns to tile_antenna_87/A
   eco: final divider network, worst deasserting path 2.075 ns to u_regs.range_hold$_DFF_PN0_/RESET_B
   eco: final register network, worst deasserting path 1.629 ns to u_regs.beats_ignored[10]$_DFF_PN0_/RESET_B

The stage's setup figure is timed with its own constraints, in which the deasserting paths are bounded at 2.4 and
2.0 ns. Sign-off times the functional constraints (``signoff run signoff/mbf_top_eco4.toml --only
parasitics,slack,electrical``)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   figures: period_ns=9.615 setup_slack_ns=0.57071 hold_slack_ns=0.064608

The reset assertion check (``check-reset-assertion``) on this layout, with the sign-off run's parasitics::

   mbf_top func slow: 21211 reset pins, 19308 tied, 1323 timed, 580 cleared at a clock edge, 0 untimed
   FAIL: mbf_top shift slow: 362 pins assert later than 3.500 ns after the fall of reg_rst_n, the latest
         u_regs.source_position[186]$_DFFE_PN0P_/RESET_B at 3.924 ns

In the functional mode the core reset reaches its last pin in 2.869 ns and the register reset in 2.497 ns, the
outputs take their reset values within 3.741 ns, and the configuration is cleared at a clock edge. With
``test_mode`` high the configuration's pins stay over the limit of 3.5 ns, which stands open in signoff/pending.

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
     - 417,258 um2
   * - wire length
     - 2.693 m
     - 2.611 m
   * - power on the workload, typical corner
     - 55.30 mW
     - 55.67 mW

The figures in the table come from the kept layout's record run (``signoff run signoff/mbf_top_eco4.toml --record``
on bench, size, placement, routing, exceptions, constraints, slack and power), which wrote runs/signoff.csv. Not run on the kept layout: its whole sign-off, the project's checks other than
the reset assertion, the equivalence of its final netlist and the runs with the SDF, which ``make signoff-eco4`` and
``make handoff-sim-all`` run.
