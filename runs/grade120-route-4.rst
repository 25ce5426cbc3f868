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
   * - 4
     - Routed and closed (+0.253 ns, +0.068 ns, 65.30 mW). The reset assertion check passed in the functional mode
       (the register reset at its last pin in 2.548 ns, the configuration's 580 pins cleared at a clock edge) and
       failed in the shift mode: with ``test_mode`` high the test bypass reaches those pins in up to 5.288 ns,
       over the limit of 3.65 ns.
     - The clear register gets a balanced tree from the reset stage (runs/eco4-top-1.rst, layout 6).

Last layout
-----------

The reset stage built the configuration a tree of five levels, and the shift mode's worst configuration pin came
down to 4.019 ns, still over the limit (95 pins)::

   mbf_top func slow: 21364 reset pins, 19308 tied, 1476 timed, 580 cleared at a clock edge, 0 untimed
   FAIL: mbf_top shift slow: 95 pins assert later than 3.650 ns after the fall of reg_rst_n, the latest
         u_regs.source_position[156]$_DFFE_PN0P_/RESET_B at 4.019 ns

This layout misses setup at sign-off, which layout 4 had met (``signoff run signoff/mbf_top_120.toml --only
parasitics,slack,electrical``)::

   setup/func/slow_1p08V_125C -0.001002 ns (at least 0), u_setup.u_coef.u_macro/A_DOUT[39] to u_setup.capture[39]$_DFF_P_/D
   output_setup/func/slow_1p08V_125C -0.14239 ns (at least 0), u_clock_reset.reg_phase$_DFF_PN0_/Q to reg_phase

The ``reg_phase`` register drives 168 fF, its output buffer and the next flop of its scan chain, which now lies
far from the pin. The committed views are this layout's, runs/signoff.csv still holds layout 4's record, and the
grade's top of release 1.6 is not signed off: both misses stand in signoff/pending.

.. list-table:: Release 1.5's top (grade120-route-3) against layout 4
   :header-rows: 1

   * - figure
     - release 1.5
     - layout 4
   * - cells after synthesis
     - 15,052
     - 15,051
   * - setup slack, slow corner
     - +0.233 ns
     - +0.253 ns
   * - hold slack, fast corner
     - +0.072 ns
     - +0.068 ns
   * - power on the workload, typical corner
     - 65.01 mW
     - 65.30 mW
   * - wire length
     - 2.660 m
     - 2.657 m
