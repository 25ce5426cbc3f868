Timisoara-MBF release 1.0
=========================

Release 1.0 is the first hand-off of the Timisoara-MBF micro-beamformer block to chip integration.
It is the commit tagged ``v1.0``. Its design, scripts, views and constraints are those of commit 984a07a, where ``make signoff`` in a clean checkout ended in SIGNOFF PASS at both levels under the release bars and the project's own checks passed. The commits after it change documents and records only.

Contents
--------

The release holds one design at full size, in IHP SG13G2:

* the RTL of ``mbf_tile`` and ``mbf_top`` with ``HISTORY_DEPTH`` 12, frozen at commit 4293301 but for one assertion added later in the tile's control;
* the specification, the interface and the design review table (doc/), and the integration guide;
* the reference model and the self-checking testbench of twelve runs, which also runs at gate level;
* constraints for the ``func`` and ``shift`` modes, and the synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts that rebuild both layouts from the checkout;
* the sign-off configurations with the specification's limits, and an empty list of open items;
* the committed views of both levels (views/): the LEF abstract, Liberty at the slow, typical and fast corners, and the hand-off SDC of each mode, which sign-off holds equal to the ones just built;
* ``make handoff``, which packs the GDS, LEF, Liberty, SPEF at each corner, the final and simulation netlists and the SDC of both levels with a manifest.

GDS, netlists and SPEF are built, not committed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, slow corner
     - hold, fast corner
     - utilization
     - die (um)
   * - ``mbf_tile``
     - SIGNOFF PASS, release bars
     - +1.825 ns
     - +0.050 ns
     - 51.9%
     - 895.20 x 899.64
   * - ``mbf_top``
     - SIGNOFF PASS, release bars
     - +0.339 ns
     - +0.067 ns
     - 52.2%
     - 4862.40 x 2434.32

The figures come from the release runs of ``make signoff`` in a clean checkout of the release commit, on the layouts of runs ``route-tile-3`` and ``route-top-9``, which the checkout rebuilt byte for byte.
The README gives the full table of targets against results, and runs/signoff.rst and runs/checks.rst the reports.

Changes since the layouts of route-top-8
----------------------------------------

* The ECO stage acts on any end under 35 ps of hold and repairs to that margin, which took the top's fast-corner hold from +0.009 ns to +0.067 ns in both modes.
* The feeder's input registers stand beside the sample pins, so that the top's timing views stay accurate at the input slopes that a driver gives.
* Each corner's timing view is written from that corner's own extraction, and the corner's SPEF is handed off beside it.
* The testbench gives both resets an edge from every start and checks the register port's cycles after each reset to the edge, which the specification now states. The top's mutants reach 26 of 30, and the last open item is closed.
* New project checks: the timing views against the netlists, the root clock gates in idle and under load, and the stricter antenna check on the top's GDS.

Not contained, and known limits
-------------------------------

* No metal fill and no density check. The decks ran without the kit's extra rules, as sign-off runs them at a release of a design over 10,000 cells.
* The idle-power ratio is an estimate from a zero-delay simulation at the typical corner.
* No netlist with supply pins, no SDF and no test patterns are delivered.
* The hand-off SDC places its port budgets against a register clock pin of the built tree, as read at the slow corner.
* Four mutants at the top survive the testbench, within the bar: a history count without reset, the tiles' clock enable held on, one register-file element written half a cycle early, and a step adder input during a later load of its group. None of them changes what the ports show within the specification. The root clock gates are checked by the project's gating check instead.
* The stricter antenna check found no marker, but the largest ratio is 198.7 against the limit of 200, and 19 nets at the tiles' edges carry no diode.
* The README lists every open weakness.
