ECO 3 on the routed top, run eco3-top-1
=======================================

Release 1.3's analysis traced the ``backpressure`` failure with the SDF to the core reset's asserting path, which
static timing does not follow through a synchronizer's clear. On ``lp-top-2`` the fall of ``rst_n`` passed 24
buffers to the core synchronizer at the north-west corner, 1.9 mm from the pin, and then one chain of up to 67
repeaters that the layout's repair had strung along a single net of 1,119 reset pins. The project's assertion check
(``make reset-assertion-1.3``) times it at 12.014 ns at the slow corner, to ``u_out_queue.out_data[10]``.

This run was the first of the ECO (flow/mbf_top_eco3/eco.tcl on ``lp-top-2``'s routed database) to reach
sign-off. It removed the old networks' repeaters, moved the core and divider synchronizers beside their pins and
built a balanced tree for each domain. Its layout failed sign-off, and the layout that followed passed every layout
check but left the assertion at 4.466 ns.

First sign-off
--------------

``signoff run signoff/mbf_top_eco3.toml --only`` with the layout checks failed six of them:

.. list-table::
   :header-rows: 1

   * - check
     - failure
     - cause and fix
   * - routing
     - 224 nets above Metal4, such as ``clknet_17_0__f_clk`` on Metal5
     - The top of release 1.3 was read from DEF, which carries no routing layers, so the ECO's router took every
       layer. The script now sets Metal2 to Metal4 for signals and clocks.
   * - grid
     - 746,686 supply pins of the fill on no net
     - The same: the DEF carries no supply connections. The script now adds the top's global connections before
       it connects the fill.
   * - electrical
     - ``rst_n`` and ``reg_rst_n`` meet logic with no buffer
     - The old repeaters had served as the pins' buffers. Each pin now drives an input buffer beside it.
   * - frozen
     - four exceptions match no change: ``tile_antenna_87`` and three more
     - The diodes beside the tiles' ``rst_n`` pins were removed with the old nets, because the script looked for
       the tile pin after it had taken the pins off. The diodes are now kept on the tiles' new nets, and the
       generated exceptions leave diodes out.
   * - drc, lvs
     - no GDS
     - the run was started before the GDS was written

Second sign-off, and the hold cells on the pins
-----------------------------------------------

After those fixes every layout check passed, DRC and LVS included (24 of 24, 900 s). The assertion check gave:

.. list-table::
   :header-rows: 1

   * - domain
     - slow corner
     - fast corner
   * - core (``rst_n``), worst at ``u_tile0``
     - 4.466 ns
     - 1.890 ns
   * - register (``reg_rst_n``)
     - 4.304 ns
     - 1.857 ns

The worst path spent 1.54 ns in three delay cells between the pin and the synchronizer::

   0.017    0.017 v rst_n (in)
   0.621    0.638 v hold165/X (sg13g2_dlygate4sd3_1)
   0.248    0.886 v hold169/X (sg13g2_dlygate4sd1_1)
   0.670    1.556 v hold166/X (sg13g2_dlygate4sd3_1)
   0.258    1.814 v u_clock_reset.u_core_reset.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

In the shift mode the pins drive the synchronizers' clear directly, and a pin's early side is timed from the
mean clock arrival at the port registers. The synchronizers' new leaf, hung one level up their old tree with a long
wire to the pins, clocked them about 0.3 ns later than before, so their removal checks missed by 0.38 ns at the
fast corner until the repair put 1.5 ns (slow corner) of delay cells on the pin's net, in the functional path
too. The old chain of 24 buffers had given that delay for free.

Fix
---

The synchronizers' leaf now hangs on a net of their old tree chosen by its clock arrival rather than its depth,
so that their clock comes earlier than before and their removal checks in the shift mode need no delay on the
pins' nets. Run ``eco3-top-2`` records the result. The test arm of each pin's bypasses keeps its own buffer after
the pin's input buffer, so that any delay that the shift mode asks of the bypasses stays off the synchronizers'
path.
