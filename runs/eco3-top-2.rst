ECO 3 on the routed top, run eco3-top-2
=======================================

This is the kept layout of release 1.4's top: ECO 3 (flow/mbf_top_eco3/eco.tcl) on the routed database of
``lp-top-2``, over release 1.3's tile ``route-tile-lp-2``. It follows ``eco3-top-1``, whose synchronizers' clock put
1.5 ns of hold cells into the assertion path. Every figure below comes from this layout's whole sign-off run
(``signoff run signoff/mbf_top_eco3.toml --record``, SIGNOFF PASS, 32 passed), the project's checks on it and the
reset assertion check (``make signoff-eco3`` runs all of them).

The synchronizers' clock
------------------------

The core and divider synchronizers share a new leaf beside the reset pins. Its parent is the net of their old tree
whose clock arrives closest to 0.7 ns before their old leaf's input at the slow corner (``clknet_leaf_5_clk``, at
1.178 ns, 2.0 mm from the pins), driven over the long wire by a new ``sg13g2_buf_16`` beside that net. A first try
at 0.9 ns left no hold cell on the pins, but clocked the synchronizers 1.31 ns before the mean of the shift mode's
port registers, over sign-off's bound of 1.2 ns::

   fail port_skew/shift/slow_1p08V_125C/clk: 1.3067 ns (at most 1.2), u_clock_reset.u_core_reset.stage1$_DFF_PN0_/CLK
        at 1.623, mean 2.93; 4 of 2061 port registers over

At 0.7 ns the clock check passes, and the shift mode's removal checks of the synchronizers still need no delay on
the pins' nets: the pins' networks hold their input buffer, the test arm's buffer and one repeater.

The networks before and after
-----------------------------

The ECO's own report, from the start database and its final one:

.. list-table::
   :header-rows: 1

   * - network
     - repeaters before
     - deepest path before
     - wire before
     - repeaters after
     - deepest path after
     - wire after
     - reset pins and other loads
   * - ``rst_n`` to its synchronizer and bypasses
     - 25
     - 24
     - 3,361 um
     - 3
     - 3
     - 1,725 um
     - 4
   * - ``reg_rst_n`` to its synchronizers and bypasses
     - 17
     - 14
     - 3,503 um
     - 13
     - 8
     - 3,508 um
     - 7
   * - core synchronizer to the core domain and the tiles
     - 346
     - 67
     - 30,249 um
     - 409
     - 14
     - 56,361 um
     - 1,119
   * - divider synchronizer to the divider and the register holds
     - 41
     - 39
     - 3,186 um
     - 14
     - 9
     - 5,094 um
     - 9
   * - register synchronizer to the register domain
     - 138
     - 18
     - 11,097 um
     - 177
     - 6
     - 17,574 um
     - 665

The core tree has five levels of 221, 64, 16, 4 and 1 buffers, the register tree 128, 32, 8, 2 and 1. The repair put
repeaters on the long wires of the upper levels, which is why the deepest path holds more repeaters than levels.
The trees use more wire than the old chains, because each branch runs straight to its part of the die, and they
switch only at a reset.

Assertion
---------

``make reset-assertion-1.3`` and ``check-reset-assertion`` on this layout, flat across the top and the four tiles,
with the sign-off derates:

.. list-table::
   :header-rows: 1

   * - from the fall of
     - to
     - release 1.3, slow
     - release 1.4, slow
     - release 1.4, fast
   * - ``rst_n``
     - every core reset pin, the tiles' included
     - 12.014 ns (``u_out_queue``)
     - 3.003 ns (``u_tile0``)
     - 1.319 ns
   * - ``rst_n``
     - ``out_valid``
     - 11.762 ns
     - 3.297 ns
     - 1.393 ns
   * - ``reg_rst_n``
     - every register domain and divider reset pin
     - 7.860 ns
     - 2.854 ns
     - 1.221 ns
   * - ``reg_rst_n``
     - AXI ready outputs and ``reg_phase``
     - 4.339 ns (``s_axi_wready``)
     - 3.615 ns (``s_axi_wready``)
     - 1.423 ns

With test_mode high the falls through the bypasses take 2.905 and 2.805 ns at the slow corner. The specification
sets T_a at 4.0 ns and T_o at 4.8 ns, and the check fails above each less 0.5 ns, so the layout keeps 0.997 ns at the
reset pins and 1.185 ns at the outputs.

Deasserting paths and timing
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lp-top-2``
     - ``eco3-top-2``
   * - setup slack, slow corner (sign-off)
     - +0.293 ns, the core reset into ``u_tile0``
     - +0.404 ns
   * - hold slack, fast corner, func and shift (sign-off)
     - +0.067 ns, +0.067 ns
     - +0.068 ns, +0.068 ns
   * - flat timing, setup and hold (``check-timing``)
     - +0.291 ns, +0.054 ns
     - +0.328 ns, +0.054 ns
   * - worst deasserting path from the core synchronizer's clock pin, slow corner (ECO session)
     - 6.7 ns to the tiles' ``rst_n``
     - 2.635 ns
   * - power on the workload, typical corner
     - 55.23 mW
     - 55.30 mW
   * - idle power ratio (estimate)
     - 7.12%
     - 7.24%
   * - static IR drop
     - 0.056%
     - 0.092%
   * - utilization
     - 52.2%
     - 52.3%
   * - gates at 0.9 of an antenna limit or more, stricter check
     - none
     - none

The recovery checks of the deasserting paths now keep 6.92 ns at the slow corner, and the worst setup path runs
from the core-ready synchronizer's output to ``s_axi_awready``, outside the reset networks. Power rose by 0.07 mW, within the goal of 56.0 mW.

What changed
------------

Sign-off counts 632 cells added, 572 removed, 2 resized (the two moved bypass multiplexers) and 8 moved (the
synchronizers with their tie cells and bypasses), and 1,798 nets routed again. Every removed or moved cell is in
the generated exceptions of the frozen table (signoff/mbf_top_eco3.frozen.toml, ``make eco3-frozen``), which keeps
the ports, pins, pin order, outline and every other cell's place. The equivalence tool proved the final netlist equal
to release 1.1's RTL (``make eqcheck-eco3``, EQUIVALENT in 73 s). doc/images/mbf_top_eco3_resets.png shows the nets
that the ECO routed again.

Not checked
-----------

The assertion check times falls only. The rises are sign-off's recovery and removal checks. The new trees were not
simulated with the SDF here; the release's simulation of every test with the SDF is recorded in runs/signoff.rst.
