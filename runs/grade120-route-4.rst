120 MHz grade, run grade120-route-4
===================================

The grade's top laid out again for release 1.6 with the mends of the four faults (doc/design_review.rst, F1 to F3;
F4 was mended in release 1.5). The tile is release 1.5's and was rebuilt byte for byte. Both levels come from the
committed scripts::

   make layout-120

Attempts
--------

.. list-table::
   :header-rows: 1

   * - layout
     - what happened
     - what followed
   * - 1
     - Global placement stopped in the scan stitch: ``FLW-0902 scan: u_clock_reset.u_core_ready.stage1$_DFF_P_
       drives no second synchronizer stage``. The placement's timing repair had put a buffer between the two
       stages of the core-ready synchronizer.
     - The stitch follows buffers from a first stage to its second.
   * - 2
     - Routed and closed (sign-off slack +0.233 ns, hold +0.067 ns), with the divider and the configuration cleared
       through an OR of their reset and ``reg_ready``.
     - Replaced for the reasons that runs/eco4-top-1.rst gives (layouts 2 and 3).
   * - 3
     - Routed and closed (+0.151 ns, +0.074 ns) with the divider's synchronous clear.
     - Replaced when the configuration's clear moved to a ``clk`` register.

Kept layout
-----------

The reset stage's new pass moved 1,376 pins to their roots and removed 361 repeaters that were left without loads,
and the stage then built the networks as before::

   eco: final setup -0.359 (tns -47.137) hold 0.071 (tns 0.000)
   eco: final core network, worst deasserting path 2.557 ns to tile_clk_en[3]$_DFF_PN1_/RESET_B
   eco: final divider network, worst deasserting path 2.257 ns to u_regs.trig_ignored_hold$_DFF_PN0_/RESET_B
   eco: final register network, worst deasserting path 1.559 ns to u_regs.beats_ignored[15]$_DFF_PN0_/RESET_B

Sign-off times the functional constraints (``signoff run signoff/mbf_top_120.toml --only slack,electrical``)::

   PASS  slack        48 of 48 items passed
   figures: period_ns=8.333 setup_slack_ns=0.25253 hold_slack_ns=0.068424

.. list-table:: Release 1.5's top (grade120-route-3) against release 1.6's
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - cells after synthesis
     - 15,052
     - 15,051
   * - setup slack, slow corner
     - +0.233 ns
     - +0.253 ns
   * - hold slack, fast corner
     - +0.072 ns
     - +0.068 ns
   * - standard-cell area
     - 434,429 um2
     - 434,449 um2
   * - wire length
     - 2.660 m
     - 2.657 m

Not judged here: the whole sign-off, the project's checks (the register reset's assertion against T_a among them)
and the equivalence of the final netlists, which ``make signoff-120`` runs and runs/signoff.rst records.
