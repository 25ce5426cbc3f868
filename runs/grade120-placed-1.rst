120 MHz grade, run grade120-placed-1
====================================

Release 1.4's RTL (release 1.3's tile and release 1.1's top) was synthesized against the grade's layout constraints
(constraints/mbf_tile_120.flow.sdc and mbf_top_120.flow.sdc, 8.333 ns) and placed on release 1.0's floorplans as the
flow variant ``r14``, with scan flops, clock gates, 5% OCV and the 0.3 ns setup uncertainty in. The top stood over
release 1.4's tile views. This is the grade before any RTL change::

   make -f tools/tools.mk g120-synth G120_RTL=r14
   make -f tools/pnr.mk g120-misses G120_RTL=r14

flow/report_misses.tcl lists every end under 1.5 ns in the grade's functional constraints, and scripts/miss_classes.py
groups them. The tile and the top are listed after placement, with ideal clocks, and the top again after its clock
tree and the repair that follows it, with propagated clocks.

Misses by class
---------------

.. list-table:: The top, ends under 1.5 ns of slack at the slow corner (placement parasitics)
   :header-rows: 1

   * - class
     - placed: ends, missed, worst (ns)
     - after the tree: ends, missed, worst (ns)
     - worst path after the tree
   * - SRAM reads, banks
     - 256, 256, -0.330
     - 256, 2, -0.079
     - ``u_bank0.u_macro/A_DOUT[23]`` to ``read_capture[0][23]``, 3 cells
   * - SRAM reads, coefficient memory
     - 64, 13, -0.264
     - 64, 0, +0.074
     - ``u_coef.u_macro/A_DOUT[46]`` to ``capture[46]``, 3 cells
   * - AXI ready outputs
     - 2, 0, +0.337
     - 2, 0, +0.179
     - ``u_core_ready.q`` to ``s_axi_awready``, 6 levels
   * - square root, squared distances
     - 26, 0, +0.438
     - 37, 0, +0.244
     - ``multiplicand[32]`` to ``square_sum[67]``, 44 levels
   * - square root, root steps
     - 57, 0, +0.718
     - 60, 0, +0.615
     - ``u_sqrt.step[0]`` to ``u_sqrt.remainder[18]``, 38 levels
   * - reset release
     - 69, 0, +0.031
     - 69, 8, -0.392
     - ``u_core_reset.stage2`` to ``u_out_queue.out_data[20]/RESET_B``
   * - register phase
     - 1, 0, +0.091
     - 1, 1, -0.284
     - ``reg_phase`` register to its port
   * - compounding
     - 54, 0, +0.812
     - 178, 0, +0.420
     - ``in_valid[3]`` to ``read_address[7][8]``, 28 levels
   * - others
     - 125, 0, +0.730
     - 189, 0, +0.280
     - ``u_compound.in_data[43]`` to ``scan_out[1]``, idle in func

The tile placed alone kept +1.225 ns (``u_beam_sum.partial_beam`` to ``product[21]``, 29 levels), with 75 ends under
1.5 ns and none missed. In the top, only the tiles' ``rst_n`` and ``scan_out`` ends come under 1.5 ns.

The SRAM reads are the one class that misses by the macros' own timing. Their read data is captured at the macro with
nothing between, and the access takes 7.41 to 7.71 ns at the slow corner, 8.1 ns with the 5% derate, against the
period less the uncertainty of 8.03 ns. The tree builder clocked the macros about 0.25 ns ahead of their capture
registers, which is why the banks miss by less after the tree than placed.

Fix planned for each class
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - expected gain
   * - SRAM reads
     - The banks' read ports and the coefficient memory get clock gates of their own, with the enables of the
       compounding and setup gates. After the tree the flow takes each of those gates' clock from a net 0.8 ns above
       its leaf (flow/mbf_top_120/post_cts.tcl), so the macros are clocked by a designed offset ahead of the
       registers that capture their data. Port B of the banks, which writes, stays on the compounding tree.
     - +0.8 ns on every read capture, less on the paths into the macros' port A, which kept about 5 ns
   * - AXI ready outputs
     - The register domain's terms of each ready output come from registers, so that the synchronized core state
       and the address bit reach the port through one gate.
     - two to four fewer levels after ``u_core_ready``, about 0.2 ns
   * - squared distances
     - Each shift-and-add step takes two cycles, the low 17 bits and then the high 17 bits with the low half's
       carry, which halves the adder on the path. The distances are ready about 48 cycles later, by cycle 120 after
       the trigger, before setup applies its results at cycle 131 at the earliest, so setup ends on the same cycle.
     - about half of the 44 levels
   * - root steps
     - The radicand is copied at start and shifted two bits a step in place of a pair selected by index, and the
       trial subtraction's borrow takes the place of a separate comparison, with the same cycles.
     - the 36-to-2 select, about a quarter of the levels
   * - tile
     - none: the tile keeps over 1.2 ns at placement
     -
   * - reset release, register phase
     - none in the RTL: the grade's flow builds the reset networks as ECO 3 built them (synchronizers beside the
       pins, balanced trees repaired under a bound), and the register phase keeps its register at the north pin
     - the reset release ends at about 2 ns from the synchronizers, as in release 1.4
   * - compounding
     - none: +0.42 ns after the tree
     -

What was not run
----------------

These figures rest on placement parasitics and the tree builder's first tree. No layout of release 1.4's RTL was
routed or signed off at 8.333 ns.
