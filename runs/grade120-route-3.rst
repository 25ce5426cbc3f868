120 MHz grade, run grade120-route-3
===================================

The top of the grade laid out again after two faults of the coefficient memory's input path were fixed in the RTL
(doc/design_review.rst, G2 and G5). The tile is unchanged, and its record run gave the same figures as in
grade120-route-2. Both levels come from the committed scripts::

   make layout-120

The failing test
----------------

On grade120-route-2's package, ``coef_reset`` failed with the SDF at the fast corner, and the failure had been put
down to G2, a core reset that reaches setup's issue and grant terms between edges. The first fix removed that path,
and the layout built from it happened to pass the test. The second layout, which only added the follow-ups of the
fix's review, failed it again in exactly the old way::

   808687522 ns mismatch: coefficient word 10 half 0 reads c7038015, expected 98366bde

A monitor on the macro's pins and the register interface's flops, compiled beside the bench for this run only, showed
the write that hit word 10 and its cause::

   602100000  rstpin 0 regrst 1 divrst 0 ww 1 rw 0 req 0 caddr 582
   602101000  rstpin 0 regrst 0 divrst 0 ww 0 rw 0 req 0 caddr 582   (reg_clk rises, write_wait clears)
   602102000  rstpin 0 regrst 0 divrst 0 ww 0 rw 0 req 1 caddr 10
   PROBE 602118000 write addr 10 din c7038015c7038015 bm 00000000ffffffff

``reg_rst_n`` fell together with a ``reg_clk`` edge that still passed. The register reset cleared the write channel's
waiting flag while the window registers loaded, so the request rose for the write of word 586's low half while some
address bits loaded from the held read address, and the write landed on word 10. This is G5, which the second review
had just found by reasoning, and not G2. The core-reset case of G2 is real too, but this test does not show it.

Fixes
-----

* Setup's request and the AXI grant come from copies of WAIT and LOAD and of the drain flag without an asynchronous
  reset (G2). Setup's gate stays open while a copy is set, and the emission index has no reset.
* The register interface chooses the window's direction, address and data by copies of its waiting flags without an
  asynchronous reset, and raises the request only where a flag and its copy are both set (G5).
* Assertions in rtl_120/mbf_grade_checks.sv hold each of setup's copies equal to its original from the second edge
  after a reset. The proof of the register interface (``make regs-proof``) compares the window's direction and address
  with release 1.4's only with the request and its data only with a write request, and holds the copies equal to their
  flags wherever a flag is set.

The top's timing view
---------------------

On the first layout of the fixed RTL, ``check-views`` failed at the slow corner: the view's single arc of each AXI ready
output lay up to 160 ps after the netlist's earliest fall, against 80 ps allowed::

   FAIL: mbf_top slow: s_axi_awready early fall at 0/0/0.020: view 3.9328 ns, netlist 3.7730 ns, +159.7 ps against 80.5 ps allowed

The two drivers of each output differ by about 0.4 ns from their clocks to the pin: the core-ready register passes
its test bypass, an inverter and the ready gate (1.16 ns from its clock), the ready register the gate alone (0.73 ns).
Taking the register's clock from the first net above its leaf had balanced them to 39 ps in grade120-route-2, but over
this layout's tree it left 190 ps between them at fall and 130 ps at rise. The post-tree step now takes that clock from
the nearest net of the same tree that arrives ``READY_CLOCK_ADVANCE`` (0.33 ns) earlier than the leaf, which found the
net two levels up, 0.21 ns earlier by the estimate at that point::

   post_cts: u_clock_reset.u_core_ready.q$_DFF_P_ takes its clock from clknet_18_4_0_clk (3.337 ns, leaf at 3.551 ns), 192 um away

The ready outputs then passed, but the same run failed on ``scan_in[7]``'s setup arc at the fast corner, by 22.9 ps
against 18.5 ps. The scan inputs into the tiles had their port buffers about 0.9 mm north of the ports, beside the
tiles' pins, so each port carried about 0.19 pF of wire that the view gives only as a pin capacitance. The post-tree
step now moves those eight buffers beside their pins, where the ports into the top's own chains already had theirs,
and the largest difference of the top's views fell to 12.2 ps of 28.2 at the slow corner and 9.8 ps of 15.4 at the
fast one, both on ``scan_en``.

The register reset's assertion
------------------------------

With the views mended, ``check-reset-assertion`` failed on the register reset at the slow corner::

   FAIL: mbf_top func slow: 644 pins assert later than 3.100 ns after the fall of reg_rst_n, the latest u_regs.read_stage$_DFF_PN0_/RESET_B at 3.621 ns

It had been 2.899 ns in grade120-route-2. The register synchronizer stays with its domain, as in ECO 3, and the placer
now put it at (664, 1788) um, beside the ``reg_clk`` gate, where it had been at (770, 2217) um. The pin's clear wire,
which the reset stage buffers for slew alone, then ran about 2.4 mm through ten repeaters, and the clear reached the
synchronizer 1.766 ns after the fall of ``reg_rst_n``, against 1.136 ns before. The network behind it took 1.855 ns,
about as before. Two fixes were tried and dropped:

* A bound of 1.0 ns on that wire in the reset stage's constraints, which needed a late side on ``reg_rst_n``. The
  stage's repair then padded the wire with 19 delay cells and left the core network at 3.971 ns.
* The synchronizer's flops clocked 0.7 ns earlier, from the root net of the ``reg_clk`` tree, on the view that the
  removal check at the clear had padded the wire. The clear arrived only 0.09 ns earlier, the last pin asserted at
  3.241 ns, still over 3.100 ns, and most of the gain came from a different repair of the network, so the change was
  not kept.

T_a of the grade is therefore 4.15 ns, set from the timed 3.621 ns with 0.529 ns of margin and still under half the
period, as the specification's Speed grades section allows. The bench takes it as ``+assertion_bound_ns=4.15``.

Results
-------

.. list-table:: The top in sign-off (record runs)
   :header-rows: 1

   * - figure
     - grade120-route-2
     - grade120-route-3
   * - cells after synthesis
     - 15,042
     - 15,052
   * - setup, slow corner
     - +0.367 ns (a bank's read capture)
     - +0.233 ns (a coefficient read capture)
   * - hold, fast corner, func and shift
     - +0.072 ns, +0.072 ns
     - +0.072 ns, +0.072 ns
   * - power on the workload, typical corner
     - 64.867 mW
     - 65.007 mW
   * - largest difference of the top's views, slow and fast
     - 38.9 of 80.3 ps, under 37.8 ps
     - 12.2 of 28.2 ps, 9.8 of 15.4 ps
   * - ``coef_reset`` with the SDF, slow and fast
     - passed, FAILED
     - passed, passed

The project's checks, the stricter antenna check, the equivalence of the final netlists and the other 22 runs of the
bench with the SDF are in runs/checks.rst.

What was not checked
--------------------

The register-side race was traced in one run at one corner. No run places a reset fall at every offset from a
``reg_clk`` edge, so the fix rests on the structure (every input of the window registers and of the memory's input
registers comes from registers that change only at clock edges, or from ``core_ready`` and ``reg_ready``, which are
synchronous) and on the tests' resets, which fall at the places that the bench chooses. With ``test_mode`` high the
rule does not hold (G6).
