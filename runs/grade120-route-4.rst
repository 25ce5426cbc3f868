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
   * - 6
     - Built twice, byte for byte alike (commit 7499e72). Its whole sign-off passed (+0.287 ns, +0.063 ns,
       64.56 mW), and with ``test_mode`` high 27 of the configuration's pins asserted later than 3.65 ns, the
       latest at 3.711 ns, because the repair had left the unbounded tree of small buffers.
     - The reset stage bounds the configuration's deasserting paths at 1.6 ns for its repair (runs/eco4-top-1.rst,
       layout 9).

Kept layout
-----------

The kept layout is layout 6 with the configuration's tree bounded in the reset stage::

   eco: config network after, 169 repeaters (sg13g2_buf_8 136 sg13g2_buf_16 16 sg13g2_buf_4 13 sg13g2_buf_2 4), at most 6 deep, and 580 sinks, 15445 um of wire
   eco: final core network, worst deasserting path 2.468 ns to u_out_queue.read_select[13]$_DFFE_PN0P_/RESET_B
   eco: final register network, worst deasserting path 1.683 ns to u_regs.words_dropped[14]$_DFF_PN0_/RESET_B
   eco: final config network, worst deasserting path 1.710 ns to u_regs.source_position[321]$_DFFE_PN0P_/RESET_B

Sign-off in the working tree (``signoff run signoff/mbf_top_120.toml --release``) gave SIGNOFF PASS with 33
checks passed, setup +0.281 ns and hold +0.063 ns, and the tile, rebuilt byte for byte, SIGNOFF PASS with 31.

The project's checks on this layout (``make checks-120``, with the sign-off run's parasitics) passed, the reset
assertion among them::

   every reset pin asserts within 3.650 ns, and every output within 3.650 ns

With ``test_mode`` high the configuration's pins now assert within 2.544 ns at the slow corner and 1.103 ns at the
fast one. In the functional mode the core reset reaches its last pin in 2.952 ns and the register reset in
2.523 ns, and ``out_valid`` takes its reset value in 3.040 ns. The register interface's proof passed, the
equivalence tool proved both final netlists equal to the grade's RTL, and the stricter antenna check found no
marker.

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
     - +0.281 ns
   * - hold slack, fast corner
     - +0.072 ns
     - +0.063 ns
   * - power on the workload, typical corner
     - 65.01 mW
     - 64.56 mW
   * - wire length
     - 2.660 m
     - 2.679 m

Release 1.6's figures come from the release run of ``make signoff`` in a clean checkout of commit 6463e1e, which
built both levels byte for byte as the working tree had and passed all 31 and 33 checks (runs/signoff.rst). The
record in runs/signoff.csv is layout 6's, and every figure of the kept layout lies within the record check's 2% of
it.
