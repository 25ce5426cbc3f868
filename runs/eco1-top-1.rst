ECO 1 on the routed top, run eco1-top-1
=======================================

Release 1.1 adds ``WORDS_DROPPED`` at 0x000C. The change was made on the routed database of ``route-top-9``, the
top of release 1.0, whose RTL and constraints stay frozen. The patched RTL (eco/eco1/rtl.patch) was synthesized
as the top is, and flow/mbf_top_eco1/eco.tcl took the changed registers' fan-in cones into the database.

Cones taken in
--------------

flow/mbf_top_eco1/registers.txt lists 36 registers of ``u_regs``. scripts/eco_cones.py traced the D input of
each back to register outputs and inputs in the patched synthesis, with buffers taken as wires.

.. list-table::
   :header-rows: 1

   * - registers
     - kind
     - cone
   * - ``words_dropped[15:0]``, ``drop_hold[1:0]``
     - new, scan flops beside ``beats_ignored`` and ``beat_hold``
     - 624 cells for all 36 registers, reading 521 register outputs and 21 inputs
   * - ``s_axi_rdata[15:0]``
     - changed, the read mux gains the count
     -
   * - ``s_axi_rresp[1]``, ``s_axi_bresp[1]``
     - changed, the decode maps 0x000C
     -

The old cones of the 18 changed registers were swept as dead gates: 465 cells, of which 419 from synthesis,
37 rebuffers and 9 fanout buffers of release 1.0's repair. The 16 count flops hang on two new leaf buffers on the
``reg_clk`` tree, ``eco1_clkbuf_0`` on ``clknet_4_10__f__00651_`` and ``eco1_clkbuf_1`` on
``clknet_4_11__f__00651_``, because their counterparts' leaves already drove eight sinks. The two hold flops
joined their counterparts' leaf. The 18 flops joined the top's chain 0 between ``u_setup.state[0]`` and
``u_setup.state[2]``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - count
     - of which
   * - cells added
     - 723
     - 624 cone cells, 21 input buffers, 18 flops, 2 clock leaves, 55 repair buffers (37 for fanout, 12 for
       slew, 6 for capacitance), 3 hold buffers
   * - cells removed
     - 465
     - the old cones
   * - cells resized or moved
     - 0
     - the repair held every other cell of the start
   * - nets routed again, by the script
     - 1,346
     - 1,288 after the cones went in, 111 after the repair, some of them twice
   * - nets rerouted, as sign-off counts them
     - 2,556
     - every net whose wires changed, the neighbours that the router moved aside included

From the ECO's whole sign-off run (``signoff run signoff/mbf_top_eco1.toml -j 8 --record``)::

   PASS  frozen       7 of 7 items passed, 453 s
           note: placement: frozen.except allows 465 changes
           note: clock_tree: frozen.except allows 20 changes
   frozen pass ports | 0 changes
   frozen pass pins | 0 changes
   frozen pass pin_order | 0 changes
   frozen pass outline | 0 changes
   frozen pass placement | 0 changes
   frozen pass clock_tree | 0 changes
   frozen pass listed | 0 frozen.except names that match no change
   PASS  equiv        6 of 6 items passed, 49 s
   goals pass nets_rerouted | 2556 (at most 3300)
   slack pass recovery/func/slow_1p08V_125C | 0.29294 ns (at least 0), u_clock_reset.u_core_reset.stage2$_DFF_PN0_/Q to u_out_queue.out_data[5]$_DFFE_PN0P_/RESET_B
   goals pass hold_slack_func_fast_1p32V_m40C_ns | 0.067087 (at least 0.02)
   goals pass hold_slack_shift_fast_1p32V_m40C_ns | 0.067112 (at least 0.02)

The run failed only ``design``: the bench had 13 runs, one more than sign-off allows, until the count's test was
folded into the ``backpressure`` run.

Cause and fix
-------------

The first rounds showed three faults, each mended in the script before the run above:

* Repaired on the flow's extraction, the layout read +0.032 ns of setup there and -0.869 ns at sign-off, from
  ``u_setup.coef_ack`` to ``s_axi_rdata[2]``, through a ``nand2_1`` and an ``o21ai_1`` that each drove about
  180 fF of wire. The repair now reads sign-off's parasitics: the kit's rules and cut resistances with the
  capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. With them, one slew of 2.514 ns
  (limit 2.507) was left at ``s_axi_rdata[0]``, so the design repair works with 20% of margin on slew and
  capacitance.
* Free to act anywhere, the repair resized 34 cells of release 1.0 and moved two of them. The repair now holds
  every cell and net of the start that the ECO did not change. Then ``s_axi_awready`` and ``s_axi_arready`` missed
  by 0.37 ns, because the cones loaded the AXI address inputs that those outputs read. The cones now take each
  input through a buffer of their own.
* Placed at the means of their connections, the cones legalized up to 176 um away, and the new nets were 125 mm
  long. Global placement now spreads the new cells over the free sites with every other cell locked: the new
  nets are 78 mm, and 44 cells still moved over 12 rows in legalization, by up to 182 um.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-top-9`` (release 1.0)
     - ``eco1-top-1``
   * - setup slack, slow corner
     - +0.339 ns
     - +0.293 ns
   * - hold slack, fast corner, func and shift
     - +0.067 ns
     - +0.067 ns
   * - power on the workload, typical corner
     - 67.38 mW
     - 67.47 mW
   * - cells after synthesis
     - 14,514
     - 14,624
   * - cells placed
     - 23,588
     - 23,846
   * - cell area
     - 410,156 um2
     - 413,444 um2
   * - wire length
     - 2,563 mm
     - 2,637 mm
   * - die
     - 4862.40 x 2434.32 um
     - unchanged
   * - static IR drop, VDD
     - 0.055%
     - 0.056%

Release 1.0's figures are from the whole sign-off runs of ``route-top-9`` (runs/signoff.rst), the ECO's from its
whole sign-off run above. The worst setup end is now the core reset's recovery at the output queue, 46 ps less
than release 1.0's worst end. Its cells are those of release 1.0, and why it moved was not analysed. The stricter
antenna deck (``make antenna-eco1``) found no marker on the ECO's GDS in 2,071 s.

Not checked, and weaknesses
---------------------------

* The cones are copied whole from the patched synthesis and reuse no gate of release 1.0, so the read mux and the
  decode stand twice where release 1.0 already had parts of them: 624 cells where the change itself needs far
  fewer.
* 44 cells were legalized more than 12 rows from where global placement put them, and the ECO added 74 mm of wire
  (2.9%), 62 mm of it on the new nets.
* The functional round before the repair read -3.4 ns at the slow corner, which was not analysed. The repair
  mended it, and only the final layout was judged.
