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

   * - 5
     - The configuration got a balanced tree from the reset stage: 4.019 ns with ``test_mode`` high, still over,
       and setup missed at sign-off, at ``reg_phase``'s output by 0.142 ns (its register drove 168 fF towards its
       scan successor) and at a coefficient memory read by 0.001 ns.
     - The clear's test arm takes the ``reg_rst_n`` pin (runs/eco4-top-1.rst, layout 7).

Kept layout
-----------

The kept layout was built twice, byte for byte alike. Sign-off times it (``signoff run signoff/mbf_top_120.toml
--only parasitics,slack,electrical``)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   figures: period_ns=8.333 setup_slack_ns=0.28724 hold_slack_ns=0.062827

The reset assertion check, with the sign-off run's parasitics::

   mbf_top func slow: 21364 reset pins, 19308 tied, 1476 timed, 580 cleared at a clock edge, 0 untimed
   FAIL: mbf_top shift slow: 27 pins assert later than 3.650 ns after the fall of reg_rst_n, the latest
         u_regs.source_position[102]$_DFFE_PN0P_/RESET_B at 3.711 ns

In the functional mode the core reset reaches its last pin in 3.043 ns and the register reset in 2.551 ns, and
``out_valid`` takes its reset value in 3.319 ns. With ``test_mode`` high the configuration's pins stay 0.061 ns over
the limit, which stands open in signoff/pending.

.. list-table:: Release 1.5's top (grade120-route-3) against release 1.6's
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - cells after synthesis
     - 15,052
     - 15,024
   * - setup slack, slow corner
     - +0.233 ns
     - +0.287 ns
   * - hold slack, fast corner
     - +0.072 ns
     - +0.063 ns
   * - power on the workload, typical corner
     - 65.01 mW
     - 64.56 mW
   * - wire length
     - 2.660 m
     - 2.670 m

The figures come from the kept layout's record run, which wrote runs/signoff.csv. Not run on it: the whole
sign-off, the project's other checks, the equivalence of its final netlists and the runs with the SDF.
