Timisoara-MBF release notes
===========================

Release 1.6
-----------

Release 1.6 mends four faults of the top in both speed grades (doc/design_review.rst, F1 to F4), with the same ports, pins, budgets and register map as releases 1.4 and 1.5.
Its 104 MHz grade is release 1.3's low-power tile under ECO 4's top, signed off as ``mbf_tile_lp`` and ``mbf_top_eco4``, and its 120 MHz grade is release 1.5's tile under the grade's top laid out again, signed off as ``mbf_tile_120`` and ``mbf_top_120``.
Releases 1.4 and 1.5 stay as tagged, and both have the faults below.

* A valid beat that the feeder's input register took at the last edge before its gate closed stayed there, and was counted in ``BEATS_IGNORED`` or taken as beat 0 once the gate opened again (F1). The register now takes a beat only while the feeder can use it, and the gate stays open while it holds one.
* A register reset cleared ``CTRL`` and the configuration between ``clk`` edges, while setup could copy them at a trigger, so an emission could run with a mix of old and default values (F2). They now take their clear from a ``clk`` register that follows the divider's reset, so they change just after the first edge that sees the reset, edge 1 at the latest. A trigger that the port samples before the fall is set up with the configuration from before the reset, and one from edge 1 on is refused.
* The divider, which enables ``reg_clk``'s gate, was cleared asynchronously, and a clear at the rising edge at which ``reg_clk`` would pulse could shorten or move that pulse (F3). It is now cleared at a ``clk`` edge, so every ``reg_clk`` pulse is whole, and ``reg_clk`` gives no pulse after the edge at which the reset acts. Review E3 had named the falling edge, which is harmless.
* Release 1.4 kept reviews G2 and G5, which release 1.5 mended in the 120 MHz grade (F4). The 104 MHz top now has the same copies on the coefficient memory's input path, and the chip need not hold off either reset while a ``COEF`` access is outstanding.

How it was made
~~~~~~~~~~~~~~~

The mends of the 104 MHz grade are a patch (eco/eco4/rtl.patch) on ECO 1's copy of release 1.0's RTL, which stays frozen, and the 120 MHz grade's are in rtl_120/.
The 104 MHz top is laid out afresh by the top's flow over the low-power tile, on release 1.4's outline, pins and pin order, rather than changed as an ECO on release 1.4's routed top, because the mends reach five units and move the clear of 580 configuration flops (runs/eco4-top-1.rst).
The 120 MHz top is laid out again by its grade's flow (runs/grade120-route-4.rst).
Both use the 120 MHz grade's reset stage, which now first moves every pin that a reset root reaches through buffers and inverters with even polarity onto that root, because synthesis had buffered two of the synchronizers' outputs with pairs of inverters that the stage took as logic.
The stage also gives the configuration's clear its own balanced tree, which its repair sizes to a bound of 1.6 ns from the clear register's clock, so that with ``test_mode`` high the fall of ``reg_rst_n`` reaches the configuration within the assertion check's limit.
On ECO 4's top a last stage on the routed database moves ``out_ready``'s port buffer from 815 um to 195 um of its pin, so that the timing view follows the port's setup arcs.
ECO 3's layout, whose design has no configuration tree, is built byte for byte as before.

The bench of both grades is release 1.4's with eco/eco4/bench.patch, which adds a test of each fault: ``beat_hold``, ``trigger_reg_reset``, ``reg_clock_reset`` and ``coef_reset_edges``.
The sign-off bench takes twelve runs at most, so three runs each hold several tests.
``beat_hold`` and ``trigger_reg_reset`` fail on the RTL of releases 1.4 and 1.5.
A simulation without delays clears every register at one instant, so the RTL also carries an assertion (``mbf_edge_check``) that a watched value does not change while ``clk`` is low: the configuration and the divider in both grades, and the memory path's and register window's copies in the 104 MHz grade.
``make mends-case`` takes each mend back in a copy of each grade's RTL and requires its test to fail, with the assertion's message where it has one.
The register interface's proof (``make regs-proof``) now compares the 120 MHz grade's module with the 104 MHz grade's of release 1.6.

State
~~~~~

Release 1.6 is signed off at every level, and the commit tagged ``v1.6`` (6463e1e) holds it.
The commits after it change documents, run records, pictures, the tools' notes and signoff/pending, which they empty, and not the design, the layouts, the views or sign-off's configuration.

``make signoff`` ran in one piece in a clean checkout of that commit with an empty ``HOME``, on 8 cores, in 8,114 s (2 hours 15 minutes).
It built every layout, judged all ten levels and ended in SIGNOFF PASS under the release bars at each of them, with ``mbf_top_eco4`` at 33 passed, ``mbf_tile_120`` at 31 and ``mbf_top_120`` at 33.
An earlier run of the same commit had stopped with the machine after eight levels, all of which had passed (runs/signoff.rst).
signoff/pending then held two rows of the project's own, for this release run and for the runs with the SDF, and it is empty now that both have passed.
The project's checks passed on the layouts of every release with each grade's bounds, the register interface's proof passed, the equivalence tool proved ECO 4's final netlist and both of the 120 MHz grade's, and the stricter antenna check found no marker in either top's GDS.
Every test of the bench passed with the SDF at the slow and the fast corner on both packages (``make handoff-sim-all`` and ``make handoff-sim-120``, 32 of 32 each), in the working tree, whose final DEFs, simulation netlists and SDF of both tops and both tiles equal the clean run's byte for byte (runs/signoff.rst).
CI passed on 4 cores in 46 minutes on commit 5dabb4a, whose only change after the tag is in the tools' notes, and in 37 minutes on commit 98ac201, which adds the release run's records.

.. list-table::
   :header-rows: 1

   * - target
     - ECO 4's top, 104 MHz
     - 120 MHz top
   * - setup and hold slack
     - +0.571 ns, +0.065 ns
     - +0.281 ns, +0.063 ns
   * - power on the workload, typical corner
     - 55.67 mW against 56.0 mW
     - 64.56 mW against 66.0 mW
   * - fall of ``rst_n`` to the last core reset pin, func, slow
     - 2.912 ns against 3.5 ns
     - 2.952 ns against 3.65 ns
   * - fall of ``reg_rst_n`` to the last register reset pin, func, slow
     - 2.638 ns, with the configuration's 580 pins cleared at a clock edge
     - 2.523 ns, likewise
   * - the same with ``test_mode`` high (shift, slow)
     - 2.884 ns against 3.5 ns
     - 2.544 ns against 3.65 ns
   * - fall to the outputs, slow
     - 3.355 ns against 4.3 ns
     - 3.040 ns against 3.65 ns
   * - idle standard-cell power, against the workload's
     - 7.11% (estimate)
     - 7.89% (estimate)

``make handoff`` packs the 104 MHz grade in build/handoff/release-1.6 and ``make handoff-120`` the 120 MHz grade in build/handoff/release-1.6-120, and ``make handoff-checks`` and ``handoff-checks-120`` passed on them.

Release 1.5
-----------

Release 1.5 is a 120 MHz grade of the block for a front end that digitizes at 15 MS/s, on release 1.0's outlines with release 1.4's pins, signed off as ``mbf_tile_120`` and ``mbf_top_120`` (the specification's Speed grades).
``clk`` runs at 8.333 ns at the slow corner, ``reg_clk`` at 16.667 ns and scan shift at 40 ns, and the port budgets keep the 104 MHz grade's share of the period.
T_a and T_o are both 4.15 ns, under half the period, and they lie 0.529 and 0.969 ns above the timed figures of the grade's layout at the slow corner (3.621 ns to the last register reset pin and 3.181 ns to ``out_valid``).
Every port behaviour in cycles is release 1.4's, and release 1.4 stays released as the 104 MHz grade.
Both levels pass sign-off at the release bars, the project's checks pass, and every test of the bench passes on the grade's package with the SDF at the slow and the fast corner.
The release is the commit tagged ``v1.5`` (2baf776).
The commits after it change documents and run records, and not the design, the layouts, the views or sign-off.

``make signoff`` ran once, in one piece, in a clean checkout of that commit with an empty ``HOME``, on 8 cores, in 2 hours 18 minutes.
It built every layout, judged all nine levels and ended in SIGNOFF PASS under the release bars for the seven levels of releases 1.0 to 1.4 and for ``mbf_tile_120`` (31 passed) and ``mbf_top_120`` (33), with signoff/pending empty.
The project's checks passed on the layouts of every release with each grade's bounds, the register interface's proof passed, the equivalence tool proved both of the grade's final netlists and release 1.4's top, and the stricter antenna check found no marker in the grade's GDS.
Every committed view equals the one that the run built (sign-off's ``rebuilt`` check).
``make handoff-120``, ``make handoff`` and ``handoff-1.3`` to ``handoff-1.0`` then packed the six releases there, and ``make handoff-checks-120`` and ``handoff-checks`` passed.
Every test of the bench passed with the SDF at both corners (``make handoff-sim-120``, 24 of 24) in a second clean checkout of the same commit, whose final DEFs of the grade's and release 1.0's levels, simulation netlists and SDF equal the release run's byte for byte (runs/signoff.rst).
CI passed on commit 2baf776 in 31 minutes on 4 cores.
An earlier state of the grade, commit ea87a69, also passed ``make signoff`` in a clean checkout, but ``coef_reset`` failed on its package at the fast corner through G5, which is fixed in the release with G2 (runs/grade120-route-3.rst).

How it was made
~~~~~~~~~~~~~~~

Release 1.4's RTL was first synthesized and placed at 8.333 ns with the grade's constraints (runs/grade120-placed-1.rst).
Every bank read and 13 coefficient reads missed there, by up to 0.330 ns, because the memories' clock-to-output takes most of the period with nothing after it; the squared distances had 44 levels and +0.244 ns after the tree, the AXI ready outputs +0.179 ns and the tile +1.225 ns.
The grade's RTL (rtl_120/) answers each class: the banks' read ports and the coefficient memory get clock gates of their own, whose clock the layout takes 0.8 ns up the tree; the squared distances take two cycles a step; the square root shifts its radicand and compares by the borrow; the AXI ready outputs come from registers; and the core-ready bypass takes the reset pin in its test arm.
Setup ends on the same cycle as before, which an assertion of the grade holds in every run, and a k-induction proof holds the new register interface equal to release 1.4's at every port (``make regs-proof``).
The tile's RTL is release 1.3's.

Both levels are laid out by the grade's own flow variants from the committed scripts (``make layout-120``), with scan, root clock gates, clock trees, routing, antenna repair in release 1.3's order and an ECO stage on the routed database.
The top's reset networks are built by ECO 3's script as a stage of the flow, from a database that lets its repair close every end within reach and with ``scan_en`` held in its constraints (runs/grade120-route-2.rst).
The tile is repaired with its reset arriving late, which keeps its own reset distribution at 0.37 ns (runs/grade120-route-1.rst).
A review that had no part in the grade read the changed sections and RTL against the requirements and worked its hazards cycle by cycle, and a second review worked the fix of G2; doc/design_review.rst holds the findings G1 to G6.

A reset that falls just before an edge while a ``COEF`` access is outstanding could write one access's data to another word, through setup's state and the drain flag for a core reset (G2) and through the register window's waiting flags for a register reset (G5).
In the grade both paths take copies without an asynchronous reset, so the memory's input registers and the window's registers change only at clock edges, and assertions and the register interface's proof hold the copies to their originals.
The top was laid out again with these changes (runs/grade120-route-3.rst).
Its core-ready register takes its clock 0.33 ns up the tree and the scan inputs' port buffers sit beside their pins, which keeps the timing views within ``check-views``' tolerance.
The register reset's synchronizer now lies 0.43 mm further from its pin, so the register reset reaches its last pin in 3.621 ns, and T_a was raised from 3.6 to 4.15 ns; two layout fixes that were tried did not keep it under 3.1 ns and were dropped.

Sign-off
~~~~~~~~

signoff/mbf_tile_120.toml and signoff/mbf_top_120.toml include the grade's limits, with the tile's port budgets at the same share of the period.
Their ``[frozen]`` tables hold the tile's ports, pins, pin order and outline against release 1.4's tile and the top's against release 1.4's top.
The goals are 11.3 mW for the tile and 66.0 mW for the top on the workload at the typical corner, setup of 0 or more, hold of 0 or more in the tile and of +20 ps or more at the top's fast corner in both modes, and the throughput.
``make signoff`` builds and judges all nine levels; for the grade it runs the project's checks with the grade's period, constraints and bounds, the equivalence of both final netlists with the grade's RTL and the stricter antenna check (``make signoff-120``).

Contents
~~~~~~~~

* rtl_120/ (the changed modules and the grade's assertions), constraints/mbf_tile_120.*.sdc and mbf_top_120.*.sdc, flow/mbf_tile_120/ and flow/mbf_top_120/;
* the grade's sign-off configurations, designs, views in views/mbf_tile_120/ and views/mbf_top_120/, and the proof of its register interface in tests/cases/regs_120/;
* ``make handoff-120``, which packs the grade in build/handoff/release-1.5, and ``handoff-checks-120`` and ``handoff-sim-120``; ``make handoff`` still packs release 1.4.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the release run of ``make signoff`` in the clean checkout of commit 2baf776 on the grade's layouts (the tile of ``grade120-route-2`` and the top of ``grade120-route-3``), the project's checks there and the package built there. The record runs in the working tree gave the same figures.

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - tile
     - top
     - source
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS (31 passed)
     - PASS (33 passed)
     - sign-off
   * - setup at the slow corner (8.333 ns)
     - slack 0 or more
     - +0.537 ns
     - +0.233 ns
     - sign-off ``slack``
   * - hold at the fast corner, func and shift
     - 0 or more, top +20 ps or more
     - +0.081 ns
     - +0.072 ns, +0.072 ns
     - sign-off goals
   * - power on the workload, typical corner
     - 11.3 mW tile, 66.0 mW top
     - 10.99 mW
     - 65.01 mW
     - sign-off goals
   * - die area
     - release 1.0's
     - 805,358 um2
     - 11,836,638 um2
     - sign-off goals
   * - frozen ports, pins, pin order and outline
     - unchanged
     - unchanged against release 1.4's tile
     - unchanged against release 1.4's top
     - sign-off ``frozen``
   * - throughput, cycles per sample period
     - 8.0 at most
     - 8.0
     - 8.0
     - bench
   * - fall of ``rst_n`` to the last core reset pin, slow and fast corner
     - T_a 4.15 ns less 0.5 ns
     - 
     - 2.640 ns, 1.117 ns
     - ``check-reset-assertion``
   * - fall of ``reg_rst_n`` to the last register reset pin, slow and fast corner
     - T_a 4.15 ns less 0.5 ns
     - 
     - 3.621 ns, 1.511 ns
     - ``check-reset-assertion``
   * - fall of either pin to its domain's outputs, slow corner
     - T_o 4.15 ns less 0.5 ns
     - 
     - ``out_valid`` 3.181 ns, AXI ready and ``reg_phase`` 2.391 ns
     - ``check-reset-assertion``
   * - flat timing across the hierarchy
     - slack 0 or more
     - 
     - setup +0.232, hold +0.072 ns
     - ``check-timing``
   * - utilization on the final layout
     - 52%, band 50% to 54%
     - 53.4%
     - 52.4%
     - ``check-utilization``
   * - idle standard-cell power
     - 15% of the workload's at most
     - 
     - 7.84% (estimate)
     - ``check-power``
   * - root clock gating in idle
     - every root gate stopped
     - 
     - all eight stopped
     - ``check-gating``
   * - register file: read setup and share of the tile
     - closed with the tile
     - +4.44 ns, 42.1%
     - 
     - ``check-regfile``
   * - static IR drop
     - 1% tile, 2% top
     - 0.052%
     - 0.059%
     - sign-off ``ir``
   * - timing views against their netlists
     - within 5 ps + 2%
     - within 13.0 of 21.6 ps
     - within 12.2 of 28.2 ps
     - ``check-views``
   * - supply pins tied in the netlists with supplies
     - all
     - 35,612
     - 48,187
     - ``check-supply``
   * - worst slack on the SDF against sign-off
     - within 5 ps + 2%
     - 6 of 6 runs
     - 6 of 6 runs
     - ``check-sdf``
   * - every bench test on the netlists with the SDF, slow and fast
     - passes
     - 
     - 24 of 24
     - ``handoff-sim-120``
   * - gates at 0.9 of an antenna limit or more
     - none
     - none, in the top's GDS
     - none
     - ``antenna-120``
   * - equivalence of each final netlist with the grade's RTL
     - proved
     - EQUIVALENT
     - EQUIVALENT
     - ``eqcheck-g120-final``
   * - testbench coverage, lines and branches
     - 90%
     - 100%, 100%
     - 100%, 99.7%
     - sign-off ``coverage``
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29, 16
     - 28, 19
     - sign-off ``mutants``
   * - cells after synthesis, placed
     - 
     - 14,547, 17,806
     - 15,052, 24,076
     - sign-off

Known limits
~~~~~~~~~~~~

* The rule that a ``COEF`` write in progress at a reset lands whole on its word or not at all holds with ``test_mode`` low only (review G6). Releases 1.0 to 1.4 keep G2 and G5, and with them the chip should assert neither reset while software has a ``COEF`` access outstanding.
* No run places a reset's fall at every offset from a clock edge. The fixes of G2 and G5 rest on the structure of the memory's input path, the grade's assertions, the register interface's proof and the bench's resets, which fall where the bench puts them.
* E3 and E6 of the reset review remain as in release 1.4.
* With ``test_mode`` high the AXI ready outputs rise at the first ``reg_clk`` edge after a register reset's release, not with the release.
* The top's timing view has one arc an edge for the AXI ready outputs, which two registers drive. The core-ready register's clock is taken 0.33 ns up the tree to bring the two within ``check-views``' tolerance, and a later layout of the top must keep that balance.
* The coverage point left open is the last ``else`` of the register read decode in rtl_120/mbf_regs.sv, and the three mutants that survive in the top stand in lines that the grade copies unchanged from release 1.4, where they survive too.
* The top's reset stage ends within its repair-only bounds on all three networks (core 2.362 of 2.4 ns, divider 2.165 of 2.4 ns, register 1.896 of 2.0 ns). The assertion check meets T_a with only 0.029 ns to spare under its limit of 3.65 ns, on the register reset, and T_o with 0.469 ns.
* The scan chains of both levels are stitched afresh, so the chip's scan patterns must be generated again, and release 1.3's known limits remain (the tile's utilization, release 1.3's tile RTL proved against its netlist but not against release 1.0's, no extra or density rules in the decks, no metal fill, the idle-power ratio an estimate).

Release 1.4
-----------

Release 1.4 states when each reset acts, and rebuilds the reset networks of release 1.3's top to keep it.
A fall of ``rst_n`` or ``reg_rst_n`` reaches every register of its domain within T_a of 4.0 ns and brings the domain's outputs to their reset values within T_o of 4.8 ns, at every corner, and a fall at least T_a before a ``clk`` edge has acted at that edge (the specification's Reset timing).
On release 1.3's top the core reset's fall took 12.014 ns to its last register at the slow corner, untimed, and the bench's ``backpressure`` test failed with the SDF. On release 1.4's top it takes 3.003 ns, and the register reset's 2.854 ns against 7.860 ns.
The function, ports, register map, tile and the release cycle of each reset are release 1.3's.
The release is the commit tagged ``v1.4`` (262f7b4).
The commits after it change documents and run records, and not the design, the layouts, the views or sign-off.

``make signoff`` ran once, in one piece, in a clean checkout of that commit with an empty ``HOME``, on 8 cores, in 1 hour 36 minutes.
It built every layout, judged all seven levels and ended in SIGNOFF PASS under the release bars for ``mbf_tile`` (30 passed), ``mbf_top`` (32), ``mbf_top_eco1`` (33), ``mbf_top_eco2`` (33), ``mbf_tile_lp`` (31), ``mbf_top_lp`` (33) and ``mbf_top_eco3`` (33), with signoff/pending empty.
The project's checks passed on the layouts of every release, the reset assertion check passed on the new top (3.003 ns against a limit of 3.5 ns), the equivalence tool proved the new top's netlist, and the stricter antenna check found no marker in the new top's GDS.
Every committed view (41 files) and every final DEF was rebuilt byte for byte.
``make handoff`` and ``handoff-1.3`` to ``handoff-1.0`` then packed the five releases there, and ``make handoff-checks`` and ``handoff-sim`` passed on release 1.4's package. Every test of the bench passed with the SDF at both corners on the working tree's files, which equal the package's (runs/signoff.rst).
CI passed on commit d82ae54 in 18 minutes on 4 cores.

How it was made
~~~~~~~~~~~~~~~

The asserting paths were found by a new check, ``check-reset-assertion`` (scripts/reset_assertion.tcl and scripts/check_reset_assertion.py).
It times the fall of each reset pin through the synchronizers' asynchronous clear, and through the test bypass in the shift mode, to every asynchronous reset pin of the flat design, the top's netlist with the tiles' and each level's parasitics, at the slow and fast corners with the sign-off derates, and to the outputs that must take their reset values.
It fails on a pin later than T_a less 0.5 ns, an output later than T_o less 0.5 ns, a reset pin that is neither timed nor tied, or a missing or unreadable input, and on its bad inputs in ``make checks-cases``.
On release 1.3 (``make reset-assertion-1.3``) it showed the core reset passing 24 buffers to its synchronizer at the north-west corner and then a chain of up to 67 repeaters that the layout's repair had strung along one net of 1,119 reset pins.

ECO 3 (flow/mbf_top_eco3/eco.tcl) rebuilds both networks on the routed database of release 1.3's top.
It removes the old repeaters, moves the core and divider synchronizers beside their pins with a clock leaf of their own, gives each pin an input buffer, and builds a balanced tree for each domain, five levels of buffers with leaves of at most eight reset pins.
The router's repair sizes the trees and buffers their long wires under a bound on the deasserting paths that holds for the repair alone.
The first layout that passed every layout check still took 4.466 ns, because the shift mode's removal checks at the synchronizers had put 1.5 ns of hold cells on the pins' nets (runs/eco3-top-1.rst).
The synchronizers' leaf now hangs 0.7 ns (slow corner) higher up their old tree, which needs no such delay and keeps the shift mode's skew at port registers inside its 1.2 ns (runs/eco3-top-2.rst).
No RTL or constraint changed, and the equivalence tool proves the final netlist equal to release 1.1's RTL (``make eqcheck-eco3``).

The specification's Resets section now gives both bounds, the edge at which a fall acts, what the ports may show before it, the transfers that the chip must not take, the shortest pulse of one period, the rise and the pins' drive, and the integration guide gives the chip the same rules.
A reviewer who had no part in the change read that section against the requirements, and doc/design_review.rst holds the findings E1 to E7 with their fixes.
The bench follows the rule: each reset acts at the first edge at least T_a after its fall, the outputs must hold their reset values from T_o on, and an edge in between may or may not take effect (T1 to T8 in the review).
It still passes all twelve tests on the RTL of every level, with the mutant and coverage figures of release 1.3.

Sign-off
~~~~~~~~

signoff/mbf_top_eco3.toml (``mbf_top_eco3``) includes the top's limits, with the function of release 1.1 over the low-power tile.
Its ``[frozen]`` table against release 1.3's final DEF keeps the ports, pins, pin order, outline and the place of every cell, with the old repeaters and the moved synchronizers in generated exceptions (signoff/mbf_top_eco3.frozen.toml, ``make eco3-frozen``).
Its goals are 56.0 mW or less on the workload, setup of 0 or more, and hold of +20 ps or more at the fast corner in both modes.
``make signoff`` builds and judges all seven levels, and for the new top runs the project's checks, the assertion check on it and on release 1.3's top, the equivalence check and the stricter antenna check at 0.9 of the limits.
``check-sdf`` now times the SDF in OpenSTA, the timer that sign-off uses, where release 1.3's package passes all twelve runs; it had missed by 39.5 ps at the top's typical corner in the layout tool.

Contents
~~~~~~~~

* flow/mbf_top_eco3/ (the ECO's script, its flow configuration and its picture), scripts/reset_assertion.tcl, scripts/check_reset_assertion.py, scripts/sdf_violations.py and their bad inputs in tests/cases/;
* the sign-off configuration of ``mbf_top_eco3``, its limits from the specification, its frozen exceptions and its views in views/mbf_top_eco3/;
* the bench's reset rule in tb/, and ``make handoff-sim-all``, which runs every test with the SDF;
* ``make handoff``, which now packs release 1.4, and ``make handoff-1.3`` to ``handoff-1.0``, which still pack the earlier releases.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the release run of ``make signoff`` in the clean checkout of commit 262f7b4, the project's checks and the stricter antenna check there, and the package built there. The working run of ``eco3-top-2`` gave the same figures, and its DEF, netlists and SDF equal the release run's.

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - top (``eco3-top-2``)
     - release 1.3 (``lp-top-2``)
     - source
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS
     - sign-off
   * - fall of ``rst_n`` to the last core reset pin, slow and fast corner
     - T_a 4.0 ns less 0.5 ns
     - 3.003 ns, 1.319 ns
     - 12.014 ns, 5.026 ns
     - ``check-reset-assertion``
   * - fall of ``reg_rst_n`` to the last register reset pin, slow and fast corner
     - T_a 4.0 ns less 0.5 ns
     - 2.854 ns, 1.221 ns
     - 7.860 ns, 3.096 ns
     - ``check-reset-assertion``
   * - fall of either pin to its domain's outputs, slow corner
     - T_o 4.8 ns less 0.5 ns
     - 3.615 ns
     - 11.762 ns (``out_valid``)
     - ``check-reset-assertion``
   * - power on the workload, typical corner
     - 56.0 mW
     - 55.30 mW
     - 55.23 mW
     - sign-off goals
   * - frozen against release 1.3's top: ports, pins, pin order, outline, placement
     - unchanged but for the listed network
     - 572 removed and 8 moved, all listed
     - 
     - sign-off ``frozen``
   * - die area
     - release 1.0's
     - 11,836,638 um2
     - 11,836,638 um2
     - sign-off goals
   * - throughput, cycles per sample period
     - 8.0 at most
     - 8.0
     - 8.0
     - bench
   * - setup at the slow corner
     - slack 0 or more
     - +0.404 ns
     - +0.293 ns
     - sign-off ``slack``
   * - hold at the fast corner, func and shift
     - +20 ps or more
     - +0.068 ns, +0.068 ns
     - +0.067 ns, +0.067 ns
     - sign-off goals
   * - flat timing across the hierarchy
     - slack 0 or more
     - setup +0.328, hold +0.054 ns
     - setup +0.291, hold +0.054 ns
     - ``check-timing``
   * - gates at 0.9 of an antenna limit or more
     - none
     - none
     - none
     - ``antenna-eco3``
   * - equivalence of the final netlist with release 1.1's RTL
     - proved
     - EQUIVALENT
     - 
     - ``eqcheck-eco3``
   * - utilization on the final layout
     - 52%, band 50% to 54%
     - 52.3%
     - 52.2%
     - ``check-utilization``
   * - idle standard-cell power
     - 15% of the workload's at most
     - 7.24% (estimate)
     - 7.12% (estimate)
     - ``check-power``
   * - root clock gating in idle
     - every root gate stopped
     - all stopped
     - all stopped
     - ``check-gating``
   * - static IR drop
     - 2% top
     - 0.092%
     - 0.056%
     - sign-off ``ir``
   * - supply pins tied in the netlists with supplies
     - all
     - 47,812
     - 47,727
     - ``check-supply``
   * - worst slack on the SDF against sign-off
     - within 5 ps + 2%
     - 6 of 6 runs (12 of 12 with the tile)
     - 5 of 6 in the layout tool, 6 of 6 in OpenSTA
     - ``check-sdf``
   * - every bench test on the netlists with the SDF, slow and fast
     - passes
     - 12 of 12 at both corners
     - ``backpressure`` failed at both
     - ``handoff-sim-all``
   * - testbench coverage, lines and branches
     - 90%
     - 100%, 99.7%
     - 100%, 99.7%
     - sign-off ``coverage``
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28, 19
     - 28, 19
     - sign-off ``mutants``
   * - cells after synthesis, placed
     - 
     - 14,624, 23,906
     - 14,624, 23,846
     - sign-off

Known limits
~~~~~~~~~~~~

* A register reset whose fall meets the falling ``clk`` edge can leave the latch of ``reg_clk``'s clock gate metastable for its resolution time, while the register domain is being cleared and its ready outputs are low (review E3).
* A ``COEF`` read held off during a core reset keeps the read channel busy until the core leaves reset, as in every release (review E6).
* The hand-off SDC fixes the ``reg_clk`` pin that the AXI budgets stand against at one pin for every corner, where sign-off picks the mean pin at each corner, so ``check-sdf`` can differ from sign-off by up to 12 ps from that alone.
* The assertion check times the falls. The rises rest on sign-off's recovery and removal checks, which pass in both modes.
* The ECO's repair bounded the deasserting paths at 2.4 ns from the core synchronizer's clock pin and reached 2.635 ns. The bound served the repair alone, and the assertion it stood for met T_a with 0.997 ns to spare under the check's limit.
* The locked patch of ECO 1's bench still describes the drop rule before release 1.4 in one comment.
* Release 1.3's known limits that this release does not mend remain: the tile's utilization of 53.3%, the new scan order of its chains and no test patterns, release 1.3's tile RTL proved against its netlist but not against release 1.0's, no extra or density rules in the decks, no metal fill, and the idle-power ratio is an estimate.

Release 1.3
-----------

Release 1.3 replaces the patch tile with a low-power tile and keeps everything else of release 1.2.
The tile's ports, pins, outline and macro name are release 1.0's, and it behaves at its ports in every cycle of the functional mode as release 1.0's tile does, so the routed top of release 1.2 takes it without change.
On the bench's workload at the typical corner the tile draws 9.47 mW against 12.53 mW, 24% less, and the top 55.23 mW against 67.47 mW.
The release is the commit tagged ``v1.3`` (3bf7a87).
The commits after it change documents, run records and tool excerpts, and not the design, the layouts, the views or sign-off.

``make signoff`` ran once, in one piece, in a clean checkout of that commit with an empty ``HOME``, on 8 cores, in 1 hour 47 minutes.
It built every layout, judged all six levels and ended in SIGNOFF PASS under the release bars for ``mbf_tile`` (30 passed), ``mbf_top`` (32), ``mbf_top_eco1`` (33), ``mbf_top_eco2`` (33), ``mbf_tile_lp`` (31) and ``mbf_top_lp`` (33), with signoff/pending empty.
The project's checks passed on the layouts of every release, and the stricter antenna check found no marker in the new top, which holds the new tile.
Every committed view and every final DEF was rebuilt byte for byte, release 1.0's tile included.
``make handoff``, ``handoff-1.2``, ``handoff-1.1`` and ``handoff-1.0`` then packed the four releases there, and CI passed on the same commit in 25 minutes on 4 cores (runs/signoff.rst).

How it was made
~~~~~~~~~~~~~~~

A breakdown of release 1.0's tile, from the power check of its sign-off run, put half of its power in the delay state, whose 2,128 registers drew twice as much each as those of the register file (runs/route-tile-lp-1.rst).
Their data inputs changed in nearly every cycle under closed clock gates, because each lane's one write path serves a different group in every cycle, and the second-order steps were rewritten at every step.
The new delay state keeps each second-order step in a register clocked only by its load, and holds the write path at zero on the d and v inputs of every group that is not written (rtl_lp/mbf_delay_state.sv, and the Low-power tile section of the specification).
The two measures saved 1.42 and 1.65 mW, against 0.97 and 1.26 mW predicted from the breakdown.
A reviewer who had no part in the change read the changed specification section against the requirements, and doc/design_review.rst holds the findings with their tests and runs.
Two more places were tried in scratch layouts and not taken: a clock tree of smaller buffers saved 0.17 mW and power recovery 0.04 mW.
A circular write of the register file is predicted to save about 1.2 mW and is left for a later release, because it reorganizes the register file that the plan describes.

The tile is laid out with the tile's flow as the flow variant ``lp``, on release 1.0's floorplan, with the antenna repairs after global and detailed routing run 10% below the limits.
Its layout constraints (constraints/mbf_tile_lp.flow.sdc) take the core reset as late as the top of release 1.2 delivers it, because over the first layout (``route-tile-lp-1``) the top kept only +0.054 ns on the path from the core reset synchronizer into the tiles (runs/route-tile-lp-2.rst).
The top is release 1.2's routed top (``eco2-top-1``), read again from its DEF over the new tile's abstract, with the flow's own fill, reports, GDS merge, views, netlists and SDC (run ``lp-top-1``).
Its DEF keeps every cell, wire and fill, and its LEF holds release 1.2's lines in another order.
The views, SPEF and SDF of both levels read a SPEF extracted from the DEF by OpenROAD, which equals sign-off's, where the layout tool's extraction of release 1.0's tile held 3.7% more wire capacitance.

Sign-off
~~~~~~~~

signoff/mbf_tile_lp.toml (``mbf_tile_lp``) includes the tile's limits, and its ``[frozen]`` table against release 1.0's final DEF keeps the ports, pins, pin order and outline.
Its goals are 10.65 mW or less on the workload, release 1.0's die area, 8.0 cycles per sample period, and setup and hold of 0 or more.
signoff/mbf_top_lp.toml (``mbf_top_lp``) has the function of release 1.1 over the new tile, and its ``[frozen]`` table against release 1.2's final DEF keeps every key with no exception.
Its goals are 60 mW or less, setup of 0 or more and hold of +20 ps or more at the fast corner in both modes.
``make signoff`` builds and judges all six levels, and runs the project's checks and the stricter antenna check at 0.9 of the limits on the new pair.

Contents
~~~~~~~~

* rtl_lp/mbf_delay_state.sv and the design files designs/mbf_tile_lp.json and designs/mbf_top_lp.json;
* flow/mbf_tile_lp/, flow/mbf_top_lp/, flow/antenna_margin.tcl, flow/antenna_margin_route.tcl, flow/extract_spef.tcl and constraints/mbf_tile_lp.flow.sdc;
* the sign-off configurations of both new levels, their limits from the specification, and their views in views/mbf_tile_lp/ and views/mbf_top_lp/;
* scripts/power_breakdown.py (``make power-breakdown``), which breaks a tile's sign-off power down by cell group and unit;
* ``make handoff``, which now packs release 1.3, and ``make handoff-1.2``, ``handoff-1.1`` and ``handoff-1.0``, which still pack the earlier releases.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the release run of ``make signoff`` in the clean checkout of commit 3bf7a87, the project's checks and the stricter antenna check there, and the package built there. The working runs of ``route-tile-lp-2`` and ``lp-top-2`` gave the same figures.

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - tile (``route-tile-lp-2``)
     - top (``lp-top-2``)
     - source
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS
     - sign-off
   * - power on the workload, typical corner
     - tile 10.65 mW, top 60.0 mW
     - 9.47 mW (12.53 mW in release 1.2)
     - 55.23 mW (67.47 mW)
     - sign-off goals
   * - frozen against release 1.0's tile: ports, pins, pin order, outline
     - unchanged
     - unchanged
     - 
     - sign-off ``frozen``
   * - frozen against release 1.2's top: every key
     - unchanged
     - 
     - unchanged, no cell or net changed
     - sign-off ``frozen``
   * - die area
     - release 1.0's
     - 805,358 um2
     - 11,836,638 um2
     - sign-off goals
   * - throughput, cycles per sample period
     - 8.0 at most
     - 8.0
     - 8.0
     - bench
   * - setup at the slow corner
     - slack 0 or more
     - +1.422 ns
     - +0.293 ns
     - sign-off ``slack``
   * - hold at the fast corner, func and shift
     - slack 0 or more, top +20 ps
     - +0.054 ns
     - +0.067 ns
     - sign-off goals
   * - flat timing across the hierarchy
     - slack 0 or more
     - 
     - setup +0.291, hold +0.054 ns
     - ``check-timing``
   * - gates at 0.9 of an antenna limit or more
     - none
     - none
     - none
     - ``antenna-lp``
   * - utilization on the final layout
     - 52%, band 50% to 54%
     - 53.3%
     - 52.2%
     - ``check-utilization``
   * - idle standard-cell power
     - 15% of the workload's at most
     - 
     - 7.12% (estimate)
     - ``check-power``
   * - root clock gating in idle
     - every root gate stopped
     - 
     - all stopped
     - ``check-gating``
   * - register-file read setup and share of the tile
     - closed with the tile
     - +5.976 ns, 42.1%
     - 
     - ``check-regfile``
   * - timing views against netlists
     - within 5 ps + 2%
     - within
     - within
     - ``check-views``
   * - static IR drop
     - 1% tile, 2% top
     - 0.041%
     - 0.056%
     - sign-off ``ir``
   * - supply pins tied in the netlists with supplies
     - all
     - 35,298
     - 47,727
     - ``check-supply``
   * - worst slack on the SDF against sign-off
     - within 5 ps + 2%
     - 6 of 6 runs
     - 5 of 6 runs, 39.5 ps at typical
     - ``check-sdf``
   * - bench test on the netlists with the SDF, slow and fast
     - passes
     - 
     - ``idle`` passes, ``backpressure`` see Known limits
     - ``handoff-sim``
   * - testbench coverage, lines and branches
     - 90%
     - 100%, 100%
     - 100%, 99.7%
     - sign-off ``coverage``
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29, 16
     - 28, 19
     - sign-off ``mutants``
   * - cells after synthesis, placed
     - 
     - 14,458, 17,649
     - 14,624, 23,846
     - sign-off

Known limits
~~~~~~~~~~~~

* The tile's utilization is 53.3%, above the 52% target and inside the project's band, because the hold at zero adds 1,568 gates and the outline of release 1.0 is kept.
* ``check-sdf`` misses in the top's func mode at the typical corner by 39.5 ps, on the output ``s_axi_awready``. OpenSTA reads the same SDF as sign-off does, and the difference lies in how the check's timer carries ``reg_clk``'s latency through its clock gate on an SDF (the integration guide, Checks). The tile meets the tolerance in every run.
* The bench's ``backpressure`` test fails on the netlists with the SDF at both corners, in the first of its last two core resets, as in release 1.2. Release 1.4 mends it. The cause is a fault of the design and not of the bench. The specification sets no minimum time between the fall of ``rst_n`` and a clock edge, and this reset falls 1.25 ns before an edge. In the layout the fall of ``rst_n`` passes 24 buffers to the core reset synchronizer and, through its asynchronous clear, 55 more to the output queue at the east edge, which takes 10.28 ns at the slow corner and 4.28 ns at the fast one. At the slow corner ``out_valid`` is still high when the bench first samples it after the edge, and at the fast corner one drop that the interface says is lost is counted in ``WORDS_DROPPED``. The constraints time ``rst_n`` only up to the synchronizers, and static timing does not follow an asynchronous clear, so no timing run covered this path. A later release needs the asserting path of the core reset timed and bounded, a shorter and balanced reset tree from a synchronizer beside the ``rst_n`` pin, and a stated time before a clock edge by which ``rst_n`` must fall to act at that edge. The delays are those of release 1.2's package, whose top and reset tree release 1.3 keeps.
* The new RTL is proved equal to its netlist, but not to release 1.0's RTL. The locked bench, its coverage and its mutants judge the change against the reference model.
* The tile's scan chains are stitched in a new order, so the chip's scan patterns must be made again. The package still holds no test patterns.
* The top keeps the known limits of release 1.2 that this release does not mend: no extra or density rules in the decks, no metal fill, and the idle-power ratio is an estimate.
* The register file's circular write, predicted to save about 1.2 mW, is left for a later release.

Release 1.2
-----------

Release 1.2 widens the antenna margin of the top and adds the views that a chip integrator still lacked.
The function, the ports, the register map and the tile are those of release 1.1.
The release is the commit tagged ``v1.2`` (c899358).
The commits after it change documents, records, CI's check for the flow's tools and the SDF's header, which no longer names the layout tool; the design, the layouts, the views and sign-off are unchanged.

``make signoff`` ran once, in one piece, in a clean checkout of that commit with an empty ``HOME``, on 8 cores, in 2 hours 14 minutes.
It rebuilt the tile, the top of release 1.0 and both ECOs with their final DEF byte for byte, and ended in SIGNOFF PASS under the release bars for ``mbf_tile`` (30 passed), ``mbf_top`` (32), ``mbf_top_eco1`` (33) and ``mbf_top_eco2`` (33).
The project's checks passed on every release's layout, and on ECO 2's the stricter antenna check at 0.9 of the limits and the XOR below Metal1 against release 1.1 passed.
signoff/pending is empty.
``make handoff``, ``make handoff-1.1`` and ``make handoff-1.0`` then packed the three releases there, and CI passed on the same commit in 30.5 minutes on 4 cores.
On a replaced machine the same run at commit c741311 passed again in 67 minutes and rebuilt every committed view byte for byte (runs/signoff.rst).

How it was made
~~~~~~~~~~~~~~~

The change is ECO 2 on the routed top of release 1.1 (``eco1-top-1``), in metal alone.
The stricter antenna check, run at 0.9 of its limits on release 1.1's GDS, found 125 gates on 54 cell inputs between 180 and 200, of which 51 in the top and 3 inside the tile.
flow/mbf_top_eco2/eco.tcl puts a bridge on each of the top's 49 nets, so that its long run reaches the gate through a jump to the next layer close to it, and routes the changed pieces again.
No cell is added, removed, moved or resized, and an XOR of every layer below Metal1 between the GDS of releases 1.1 and 1.2 is empty.
The RTL, patches, constraints and scripts of releases 1.0 and 1.1 stay frozen, so ``make`` still rebuilds both, and the tile is release 1.0's.
ECO 2 on the routed top (runs/eco2-top-1.rst) gives the gates, the cause and the figures.

``make layout-eco2`` builds the ECO's layout with its views, netlists and SDC, and fails unless exactly the 49 listed nets changed.
``make eco2-nets`` writes the list from the check on release 1.1's GDS, and ``make views-eco2`` copies the views that changed into views/mbf_top_eco2/.
``make signoff-eco2`` runs the ECO's whole sign-off at the release bars and the project's checks on its layout, with the stricter antenna check at 0.9 of the limits and the base-layer XOR beside them, and ``make signoff`` runs it last.

The ECO has its own sign-off configuration, signoff/mbf_top_eco2.toml (``mbf_top_eco2``), with the top's limits and the resynthesized patched RTL of release 1.1 as ``files.synth``.
Its ``[frozen]`` table against release 1.1's final layout keeps the ports, netlist, pins, pin order, outline, placement, base layers and clock tree, with no exception.
Its goals allow no cell change and at most the 49 listed nets routed again, and hold setup at 0 or more and hold at +20 ps or more at the fast corner in both modes.

The top's LEF changes in the antenna areas of the ports that were routed again, the Liberty views in their timing and the func SDC in the register clock pin that its budgets stand against.
These are committed in views/mbf_top_eco2/ and held equal by the ECO's sign-off, and the shift SDC is held equal to release 1.1's.

The package adds to each level a netlist with supply pins and SDF at the slow, typical and fast corners, described in the integration guide under Netlists with supplies and SDF.

Contents
~~~~~~~~

* flow/mbf_top_eco2/ (the ECO's script, its list of nets and its picture), scripts/metal_changes.py and scripts/base_xor.py;
* the stricter antenna check's headroom (``--headroom``, ``--fail-near`` and ``--near-allow``), signoff/antenna_near.txt and scripts/antenna_gates.py;
* the ECO's sign-off configuration, signoff/mbf_top_eco2.toml, and the top's views after the ECO in views/mbf_top_eco2/;
* flow/write_sdf.tcl, the netlist with supplies in flow/write_netlists.tcl, and the checks of both (scripts/check_supply.py, scripts/check_sdf.py);
* ``make handoff``, which packs release 1.2, and ``make handoff-1.1`` and ``make handoff-1.0``, which still pack the earlier releases.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures of ``eco2-top-1`` come from the release run of ``make signoff`` in the clean checkout of commit c899358 and the project's checks there, and those of the new views from the package built in that checkout. The working runs gave the same figures.
Those of release 1.1's top are from run ``eco1-top-1``.

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - release 1.1 top (``eco1-top-1``)
     - release 1.2 top (``eco2-top-1``)
     - source
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS
     - sign-off
   * - equivalence with the resynthesized patched RTL of release 1.1
     - proved
     - proved
     - proved
     - sign-off ``equiv``
   * - frozen against release 1.1: ports, netlist, pins, pin order, outline, placement, base layers, clock tree
     - unchanged
     -
     - unchanged
     - sign-off ``frozen``
   * - cells added, removed, resized, moved
     - 0
     -
     - 0, 0, 0, 0
     - sign-off goals
   * - nets rerouted
     - at most 49, the listed nets
     -
     - 49
     - sign-off goals
   * - layers below Metal1 against release 1.1
     - equal
     -
     - equal
     - ``base-xor``
   * - gates at 0.9 of an antenna limit or more, top
     - none
     - 119 gates on 51 inputs, largest 198.7
     - none, largest 179.9 in the router's model
     - ``antenna-eco2``
   * - gates at 0.9 of an antenna limit or more, tile
     - listed
     - 3 inputs, largest 188.3
     - 3 inputs, largest 188.3, listed
     - ``antenna-eco2``
   * - setup at the slow corner
     - slack 0 or more
     - +0.293 ns
     - +0.293 ns
     - sign-off ``slack``
   * - hold at the fast corner, func and shift
     - +20 ps or more
     - +0.067 ns
     - +0.067 ns
     - sign-off goals
   * - flat timing across the hierarchy
     - slack 0 or more
     - setup +0.291, hold +0.067 ns
     - setup +0.291, hold +0.067 ns
     - ``check-timing``
   * - utilization on the final layout
     - 52%
     - 52.2%
     - 52.2%
     - ``check-utilization``
   * - power on the workload, typical corner
     -
     - 67.47 mW
     - 67.47 mW
     - sign-off ``power``
   * - static IR drop
     - 2% top
     - 0.056%
     - 0.056%
     - sign-off ``ir``
   * - supply pins tied in the netlists with supplies
     - all
     -
     - tile 32,344, top 47,727, none untied
     - ``check-supply``
   * - timing arcs annotated from the SDF
     - all
     -
     - all, at every corner
     - ``check-sdf``
   * - worst slack on the SDF against sign-off
     - within 5 ps + 2%
     -
     - hold within; setup up to 77.7 ps under in 5 of 24 runs
     - ``check-sdf``
   * - bench test on the netlists with the SDF, slow and fast
     - passes
     -
     - ``idle`` passes; ``backpressure`` fails in its last core resets
     - ``handoff-sim``
   * - testbench coverage, lines and branches
     - 90%
     - 100%, 99.7%
     - 100%, 99.7%
     - sign-off ``coverage``
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26, 19
     - 26, 19
     - sign-off ``mutants``

Known limits added by the ECO and the new views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Three gates inside the tile stay between 180 and 200 (188.3, 182.8 and 180.1), because the tile is release 1.0's. Mending them needs the same bridges on the tile's routed database, and with them a new tile release and a new top over it.
* The largest ratio left in the top is 179.9, just under the target, because the ECO bridged only the nets at 0.9 of a limit or more.
* The SDF, the Liberty views and the SPEF of the package share the layout's extraction, which holds 3.7% more wire capacitance than sign-off's. On the SDF the worst setup slack lies up to 77.7 ps under sign-off's (the tile's func mode at the slow corner), outside the views check's tolerance in 5 of 24 runs, so ``check-sdf`` fails. Hold lies within the tolerance everywhere. The views check never saw this, because it times the views and the netlists on the same extraction, and it holds for the views of releases 1.0 and 1.1 too.
* The bench's ``backpressure`` test fails on the netlists with the SDF at both corners, in the core resets of its last part, which it expects to act at once. The short ``idle`` test passes at both corners. The typical corner was not simulated, and the netlists with supplies were not run through LVS.
* The netlists and SPEF of every package name the layout tool in their first line, and the SPEF also in its ``*PROGRAM`` and ``*VERSION`` fields. They are left so, because the packages of releases 1.0 and 1.1 share those rules. Since commit 277c690 the SDF's header no longer names the tool.
* A new full build of the top would need its own flow to place the tile diodes after the repair that follows global routing and to repair antennas with a ratio margin of 10%. The frozen scripts of releases 1.0 and 1.1 do neither.

The limits of releases 1.1 and 1.0 below hold for release 1.2 too.

Release 1.1
-----------

Release 1.1 adds the register ``WORDS_DROPPED`` at 0x000C, which counts the output words that the output queue drops on overflow, so that the system behind the cable serializer can judge how much of a frame was lost.
Nothing else at the ports or in the register map changes, and 0x000C, unmapped in release 1.0, is the only address whose answer changes.
The release is the commit tagged ``v1.1``. Its design, patches, scripts, views and constraints are those of commit bfbddd0.

``make signoff`` in a clean checkout of commit 362b73c, with an empty ``HOME``, rebuilt release 1.0's tile and top byte for byte.
It ended in SIGNOFF PASS for ``mbf_tile`` (30 passed) and ``mbf_top`` (32 passed) under the release bars (``--release``), and the project's own checks passed on the layouts of both releases.
The ECO's release run there failed DRC and LVS only, because ``make layout-eco1`` did not build the ECO's GDS.
Commit bfbddd0 mends that target, and ``make signoff-eco1`` in the same checkout, updated to it, ended in SIGNOFF PASS for ``mbf_top_eco1`` (33 passed) with the project's checks on its layout passing again.
The list of open items, signoff/pending, is empty.
The commits between add the equivalence target of the ECO, which ``make signoff`` does not run, and documents, and the commits after bfbddd0 change documents and records only.

CI (``.ci/run``) passes in 30 minutes on 4 cores from a clean clone of commit 362b73c with an empty ``HOME``.
That is 10 minutes more than at release 1.0, because of the ECO's bench and mutants.
CI runs the ECO's lock, design, bench, coverage and mutants on the patched copy.
It leaves the ECO's layout, its whole sign-off and the project's checks on its layout to ``make signoff``, and the stricter antenna check to ``make antenna-eco1``.

How it was made
~~~~~~~~~~~~~~~

The change is ECO 1 on the routed top of release 1.0, made the way a block is changed once its layout is out.
The RTL, constraints and scripts of release 1.0 stay frozen, so that ``make`` still rebuilds release 1.0's tile and top byte for byte.
The RTL and testbench changes are patches in eco/eco1/, which ``make eco1-source`` applies to a copy in build/eco1/source/.
flow/mbf_top_eco1/eco.tcl takes the fan-in cones of the 36 changed registers from the patched RTL's synthesis into the routed database and sweeps the old cones.
Only the new cells are placed, and only the changed nets are routed again and repaired.
The tile is release 1.0's.
The specification's section ECO 1 gives the method, and ECO 1 on the routed top the run.

``make layout-eco1`` builds the ECO's layout with its views, netlists and SDC.
``make views-eco1`` copies its views into views/mbf_top_eco1/, and ``make eco1-frozen`` writes the frozen exceptions from its list of changes, both to be committed.
``make signoff-eco1`` runs the ECO's whole sign-off at the release bars and the project's checks on its layout, and ``make signoff`` runs it last.
``make record`` writes the ECO's main figures to runs/signoff.csv with those of both levels.

The ECO has its own sign-off configuration, signoff/mbf_top_eco1.toml (``mbf_top_eco1``), with the top's limits, the resynthesized patched RTL as ``files.synth`` and goals of its own.
Its ``[frozen]`` table against release 1.0's final layout keeps the ports, pins, pin order, outline, placement and clock tree, except for the cells listed in signoff/mbf_top_eco1.frozen.toml.
scripts/eco_frozen.py generates that list from the ECO's list of changes.

Every view of the top changes with the ECO: the LEF in the antenna areas of the AXI input pins, the Liberty views in their timing, and the hand-off SDC in the register clock pin that its budgets stand against.
All six are committed in views/mbf_top_eco1/ and held equal by the ECO's sign-off.

Contents
~~~~~~~~

* eco/eco1/rtl.patch and eco/eco1/bench.patch, with the specification and interface of release 1.1;
* the ECO's scripts: scripts/eco_cones.py, flow/mbf_top_eco1/ and scripts/eco_frozen.py;
* the ECO's sign-off configuration, signoff/mbf_top_eco1.toml, with the top's limits, the frozen table against release 1.0's layout and the ECO's own goals;
* the top's views after the ECO in views/mbf_top_eco1/, held equal by the ECO's sign-off;
* ``make handoff``, which packs release 1.0's tile with the ECO's top and a manifest, and ``make handoff-1.0``, which still packs release 1.0.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures of ``eco1-top-1`` come from the release run of ``make signoff-eco1`` in the clean checkout of commit 362b73c updated to bfbddd0, and from the project's checks there, recorded in Sign-off of the routed levels and in Project checks on the final layouts.
Those of release 1.0's top are from run ``route-top-9``.

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - release 1.0 top (``route-top-9``)
     - release 1.1 top (``eco1-top-1``)
     - source
   * - sign-off verdict, release bars
     - SIGNOFF PASS
     - PASS
     - PASS
     - sign-off
   * - equivalence with the resynthesized patched RTL
     - proved
     -
     - proved
     - sign-off ``equiv``
   * - frozen: ports, pins, pin order, outline
     - unchanged
     -
     - unchanged
     - sign-off ``frozen``
   * - frozen: placement and clock tree
     - unchanged but the listed cells
     -
     - 465 removed and 20 added clock-tree cells listed, no other change
     - sign-off ``frozen``
   * - cells added, removed, resized, moved
     - at most 900, 510, 0, 0
     -
     - 723, 465, 0, 0
     - sign-off goals
   * - nets rerouted
     - at most 3,300
     -
     - 2,556
     - sign-off goals
   * - setup at the slow corner
     - slack 0 or more
     - +0.339 ns
     - +0.293 ns
     - sign-off ``slack``
   * - hold at the fast corner, func and shift
     - +20 ps or more
     - +0.067 ns
     - +0.067 ns
     - sign-off goals
   * - flat timing across the hierarchy
     - slack 0 or more
     - setup +0.337, hold +0.067 ns
     - setup +0.291, hold +0.067 ns
     - ``check-timing``
   * - throughput, cycles per sample period
     - 8.0 at most
     - 8.0
     - 8.0
     - bench ``+test=workload``
   * - utilization on the final layout
     - 52%
     - 52.2%
     - 52.2%
     - ``check-utilization``
   * - static IR drop
     - 2% top
     - 0.055%
     - 0.056%
     - sign-off ``ir``
   * - power on the workload, typical corner
     -
     - 67.38 mW
     - 67.47 mW
     - sign-off ``power``
   * - idle standard-cell power
     - 15% of the workload's at most
     - 6.04% (estimate)
     - 6.18% (estimate)
     - ``check-power``
   * - root clock gates in idle
     - stopped
     - stopped
     - stopped
     - ``check-gating``
   * - scan shift, chains 0 and 1 of the top
     - every bit through
     - 1,784 and 1,783 flops
     - 1,802 and 1,783 flops
     - ``check-scan``
   * - antennas, stricter deck
     - no marker
     - none
     - none
     - ``make antenna-eco1``, working tree
   * - timing views against the netlists
     - within 5 ps + 2%
     - 39.7 ps of 45.7
     - 39.7 ps of 45.2
     - ``check-views``
   * - cells after synthesis, placed
     -
     - 14,514, 23,588
     - 14,624, 23,846
     - sign-off
   * - testbench coverage, lines and branches
     - 90%
     - 100%, 99.7%
     - 100%, 99.7%
     - sign-off ``coverage``
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26, 19
     - 26, 19
     - sign-off ``mutants``

The tile, release 1.0's layout of run ``route-tile-3``, passed its release run in the same checkout with SIGNOFF PASS under the release bars, +1.825 ns of setup at the slow corner and +0.050 ns of hold at the fast corner.
``mbf_top``, the top of release 1.0, passed its release run there as before.
The checkout rebuilt both layouts, ``route-tile-3`` and ``eco1-top-1``, identical to the working ones.

Known limits added by the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The cones are copied whole from the patched synthesis, so parts of the read mux and the decode stand twice (624 cone cells).
* The ECO added 74 mm of wire (2.9%), and legalization moved 44 of its cells over 12 rows.
* The round before the ECO's repair read -3.4 ns of setup, which was not analysed (ECO 1 on the routed top, Not checked, and weaknesses).
* The sign-off's draw of mutants put none into the new logic, so the count is tested by the bench's own checks alone.
* The testbench's exact counts assume a push into the queue in every cycle late in a last emission, which the specification implies but does not state. The bench confirms it from the words that come out.
* The bench does not test that ``STATUS.overflow`` loses the same drop as the count at a core reset's assertion.

The limits of release 1.0 below hold for release 1.1 too.

Release 1.0
-----------

Release 1.0 is the first hand-off of the Timisoara-MBF micro-beamformer block to chip integration.
It is the commit tagged ``v1.0``. Its design, scripts, views and constraints are those of commit 984a07a, where ``make signoff`` in a clean checkout ended in SIGNOFF PASS at both levels under the release bars and the project's own checks passed.
``make handoff`` in that checkout packed both levels with their manifest.
The commits after it change documents and records only.
Nothing is open under sign-off.
The integration guide describes the block for the chip.

Contents
~~~~~~~~

The release holds one design at full size, in IHP SG13G2:

* the RTL of ``mbf_tile`` and ``mbf_top`` with ``HISTORY_DEPTH`` 12, frozen at commit 4293301 but for one assertion added later in the tile's control;
* the specification, the interface and the design review table (doc/), with the register port's cycles after each reset given to the edge, and the integration guide;
* the bit-exact reference model and its vectors (model/, tests/cases/vectors/);
* the self-checking testbench of twelve runs, which passes at both levels on the RTL and at gate level from every start and judges every port from the first reset assertion;
* constraints for the ``func`` and ``shift`` modes at both levels, the early sign-off runs in CI, and the synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts that rebuild both layouts from the checkout;
* the sign-off configurations with the specification's limits, and an empty list of open items;
* the committed views of both levels (views/): the LEF abstract, Liberty at the slow, typical and fast corners, and the hand-off SDC of each mode, which sign-off holds equal to the ones just built;
* ``make handoff`` (``make handoff-1.0`` from release 1.1 on), which packs the GDS, LEF, Liberty, SPEF at each corner, the final and simulation netlists and the SDC of both levels with a manifest;
* the project's own checks: scan shift through all ten chains, no unknown control output after reset, flat timing, utilization, clock skew and insertion delay, idle power, the root clock gates, the register-file report, the timing views against the netlists, and the stricter antenna check on the top's GDS.

GDS, netlists and SPEF are built, not committed.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the release runs of ``make signoff`` in a clean checkout of commit 984a07a.
It rebuilt both layouts byte for byte as runs ``route-tile-3`` and ``route-top-9``, judged them by the whole sign-off runs recorded in Sign-off of the routed levels and ran the project's own checks recorded in Project checks on the final layouts.
Both levels hold at least +50 ps at every end at the fast corner in both modes.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - tile
     - top
     - source
   * - sign-off verdict, release bars
     - SIGNOFF PASS
     - PASS
     - PASS
     - Sign-off of the routed levels
   * - core clock, setup at the slow corner
     - 9.615 ns, slack 0 or more
     - +1.825 ns
     - +0.339 ns
     - release runs
   * - hold, fast corner, func and shift
     - slack 0 or more
     - +0.050 ns
     - +0.067 ns
     - release runs
   * - flat timing across the hierarchy
     - slack 0 or more
     -
     - setup +0.337 ns, hold +0.067 ns
     - ``check-timing``
   * - throughput, cycles per sample period
     - 8.0 at most
     - 8.0
     - 8.0
     - bench ``+test=workload``
   * - die area (goal at RTL freeze)
     - 806,000 um2 tile, 11,860,000 um2 top
     - 805,358 um2
     - 11,836,638 um2
     - release runs
   * - utilization on the final layout
     - 52%
     - 51.9%
     - 52.2%
     - ``check-utilization``
   * - static IR drop
     - 1% tile, 2% top
     - 0.041%
     - 0.055%
     - release runs
   * - idle standard-cell power
     - 15% of the workload's at most
     -
     - 6.04% (estimate)
     - ``check-power``
   * - root clock gates in idle
     - stopped
     - 4 tile gates stopped
     - compounding, feeder, queue stopped
     - ``check-gating``
   * - register-file read paths
     - closed with the tile
     - setup +5.652 ns, 43.4% of tile cell area
     -
     - ``check-regfile``
   * - DRC, LVS, router violations
     - none
     - 0, clean, 0
     - 0, clean, 0
     - release runs
   * - antennas, stricter deck on the top's GDS
     - no marker
     -
     - none (largest ratio 198.7 of 200)
     - ``make antenna`` on route-top-9's GDS in the working tree
   * - timing views against the netlists
     - within 5 ps + 2%
     - 9.8 ps of 21.4
     - 39.7 ps of 45.7
     - ``check-views``
   * - cells after synthesis (estimate)
     - 17,000 tile, 13,000 top
     - 12,986
     - 14,514
     - Synthesis and sizing
   * - cells placed, with tree and repair
     -
     - 16,172 each
     - 23,588
     - release runs
   * - testbench coverage, lines and branches
     - 90%
     - 100%, 100%
     - 100%, 99.7%
     - sign-off ``coverage``
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28, 15
     - 26, 19
     - sign-off ``mutants``

The SRAM timing is from the kit's slow, typical and fast Liberty views.
The decks ran without the kit's extra rules, as sign-off runs them at a release of a design over 10,000 cells, and the density rules were not checked.

Idle power
~~~~~~~~~~

Idle means that no emission is armed while the register port stays alive.
The ratio compares the standard-cell power of the bench's ``+test=idle`` run with that of its sustained ``+test=workload`` run (``out_ready`` high, every beat valid).
Both are simulated on the final netlists of the top with the tile's netlist in all four places, with zero delay, from the first cycle that the run marks to its end.
The activity of each net goes into a power session at the typical corner (1.2 V, 25 C) with the sign-off run's extracted parasitics.
Memories are left out of the ratio.

.. list-table::
   :header-rows: 1

   * - run
     - standard cells
     - memories
   * - idle
     - 3.658 mW
     - 0.006 mW
   * - workload
     - 60.541 mW
     - 2.013 mW
   * - ratio
     - 6.04% (limit 15%)
     -

The figure is an estimate.
A zero-delay simulation has no glitches, the typical corner has the least leakage of the three, and the bench's workload is one traffic pattern.
``check-gating`` reads the same two runs and shows the gating behind the figure.
The four tiles' root clock gates and those of the compounding, feeder and output queue pass no clock edge in idle.
Setup's gate passes only the edges of register accesses to the coefficient memory (0.07% of ``clk``), and all of them run under the workload.

Register file
~~~~~~~~~~~~~

The sample register file of each tile holds 16 elements of 12 ten-bit entries, with one two-element write port and four pair-read ports.
``check-regfile`` times the routed tile at the slow corner in func with the sign-off run's parasitics.
It takes as the file's cells its history, port and pair registers and every cell of their read logic, found by name and by tracing the cones between them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst read-path setup slack, history to pair registers
     - +5.652 ns
   * - worst read-path hold slack
     - +0.734 ns
   * - worst interpolator setup slack, pair registers onward
     - +3.890 ns
   * - cells of the file
     - 2,310 registers and named cells, 4,157 further cells
   * - share of the tile's cell area
     - 172,940 of 398,154 um2, 43.4%

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4293301.
One change came later, with its reason: an assertion in the tile's control that a coefficient load never meets the read schedule, which the specification now states.
Synthesis gives the same netlist with it.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (mm2)
     - core area (mm2)
     - utilization
     - goal (mm2)
   * - ``mbf_tile``
     - 895.20 x 899.64
     - 0.805
     - 0.767
     - 51.9%
     - 0.806
   * - ``mbf_top``
     - 4862.40 x 2434.32
     - 11.837
     - 11.520
     - 52.2%
     - 11.860

Changes since the layouts of route-top-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ECO stage acts on any end under 35 ps of hold and repairs to that margin, which took the top's fast-corner hold from +0.009 ns to +0.067 ns in both modes.
* The feeder's input registers stand beside the sample pins, so that the top's timing views stay accurate at the input slopes that a driver gives.
* Each corner's timing view is written from that corner's own extraction, and the corner's SPEF is handed off beside it.
* The testbench gives both resets an edge from every start and checks the register port's cycles after each reset to the edge, which the specification now states. The top's mutants reach 26 of 30, and the last open item is closed.
* New project checks: the timing views against the netlists, the root clock gates in idle and under load, and the stricter antenna check on the top's GDS.

Not contained, and known limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No metal fill and no density check. The decks ran without the kit's extra rules, as sign-off runs them at a release of a design over 10,000 cells.
* The idle-power ratio is an estimate from a zero-delay simulation at the typical corner.
* No netlist with supply pins, no SDF and no test patterns are delivered.
* The hand-off SDC places its port budgets against a register clock pin of the built tree, as read at the slow corner.
* Four mutants at the top survive the testbench, within the bar of 26 of 30. None of them changes what the ports show within the specification:

  * mutant 8, a tile's history count without reset, which the first beat of an emission restarts before any sum;
  * mutant 13, the tiles' clock enable held on, which costs power only, and the project's gating check tests the root clock gates instead;
  * mutant 14, one register-file element written half a cycle early, but after its last read;
  * mutant 30, lane 3's step adder during a later load of its group, whereas no load follows lane 3's before the group is loaded again.

* Control mutant 98 survives, because setup's AXI handshake stages keep a clear that no port shows.
* The stricter antenna check found no marker, but the largest ratio is 198.7 against the limit of 200, and 19 nets at the tiles' edges carry no diode, because the diodes are placed before the repair that follows global routing.
* A crosstalk warning of the router names ``test_mode``, which feeds the reset bypass muxes. In operation both inputs of each mux are high, so a glitch on the select does not reach a reset. Only the two cycles of a reset's release are exposed.
* The views check times the final netlist (``6_final.v``), which leaves out the antenna diodes that the SPEF names, so their small pin loads are not counted there. The timer warns of them in the check's logs.
