Timisoara-MBF release notes
===========================

Release 1.1
-----------

Release 1.1 adds the register ``WORDS_DROPPED`` at 0x000C, which counts the output words that the output queue drops on overflow, so that the system behind the cable serializer can judge how much of a frame was lost.
Nothing else at the ports or in the register map changes, and 0x000C, unmapped in release 1.0, is the only address whose answer changes.
The release is the commit tagged ``v1.1``. Its design, patches, scripts, views and constraints are those of commit bfbddd0.
``make signoff`` in a clean checkout of commit 362b73c ended in SIGNOFF PASS for ``mbf_tile`` and ``mbf_top`` under the release bars, and the project's own checks passed on the layouts of both releases.
The ECO's release run there failed DRC and LVS only, because ``make layout-eco1`` did not build the ECO's GDS.
Commit bfbddd0 mends that target, and ``make signoff-eco1`` in the same checkout, updated to it, ended in SIGNOFF PASS for ``mbf_top_eco1`` with the project's checks on its layout passing.
The commits between add the equivalence target of the ECO, which ``make signoff`` does not run, and documents, and the commits after bfbddd0 change documents and records only.

How it was made
~~~~~~~~~~~~~~~

The change is ECO 1 on the routed top of release 1.0, whose RTL, constraints and scripts stay frozen, so that ``make`` still rebuilds release 1.0 byte for byte.
The RTL and testbench changes are patches in eco/eco1/, applied to a copy.
The fan-in cones of the 36 changed registers, taken from the patched RTL's synthesis, replace the old cones in the routed database, and only the new cells are placed and only the changed nets routed again.
The tile is release 1.0's.
The specification's section ECO 1 gives the method, and runs/eco1-top-1.rst the run.

Contents
~~~~~~~~

* eco/eco1/rtl.patch and eco/eco1/bench.patch, with the specification and interface of release 1.1;
* the ECO's scripts: scripts/eco_cones.py, flow/mbf_top_eco1/ and scripts/eco_frozen.py;
* the ECO's sign-off configuration, signoff/mbf_top_eco1.toml, with the top's limits, the frozen table against release 1.0's layout and the ECO's own goals;
* the top's views after the ECO in views/mbf_top_eco1/, held equal by the ECO's sign-off;
* ``make handoff``, which packs release 1.0's tile with the ECO's top and a manifest, and ``make handoff-1.0``, which still packs release 1.0.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, slow corner
     - hold, fast corner
     - cells added, removed
     - power, workload
   * - ``mbf_tile``
     - SIGNOFF PASS, release bars, release 1.0's layout
     - +1.825 ns
     - +0.050 ns
     -
     -
   * - ``mbf_top_eco1``
     - SIGNOFF PASS, release bars
     - +0.293 ns
     - +0.067 ns
     - 723, 465
     - 67.47 mW

``mbf_top``, the top of release 1.0, passed its release run in the same checkout as before.
The figures come from the release runs in the clean checkout, on the layouts of runs ``route-tile-3`` and ``eco1-top-1``, which it rebuilt identical to the working ones.

Known limits added by the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The cones are copied whole from the patched synthesis, so parts of the read mux and the decode stand twice.
* The ECO added 74 mm of wire (2.9%), and legalization moved 44 of its cells over 12 rows.
* The sign-off's draw of mutants put none into the new logic, so the count is tested by the bench's checks alone.
* The testbench's exact counts assume a push into the queue in every cycle late in a last emission, which the specification implies but does not state. The bench confirms it from the words that come out.

The limits of release 1.0 below hold for release 1.1 too.

Release 1.0
-----------

Release 1.0 is the first hand-off of the Timisoara-MBF micro-beamformer block to chip integration.
It is the commit tagged ``v1.0``. Its design, scripts, views and constraints are those of commit 984a07a, where ``make signoff`` in a clean checkout ended in SIGNOFF PASS at both levels under the release bars and the project's own checks passed. The commits after it change documents and records only.

Contents
~~~~~~~~

The release holds one design at full size, in IHP SG13G2:

* the RTL of ``mbf_tile`` and ``mbf_top`` with ``HISTORY_DEPTH`` 12, frozen at commit 4293301 but for one assertion added later in the tile's control;
* the specification, the interface and the design review table (doc/), and the integration guide;
* the reference model and the self-checking testbench of twelve runs, which also runs at gate level;
* constraints for the ``func`` and ``shift`` modes, and the synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts that rebuild both layouts from the checkout;
* the sign-off configurations with the specification's limits, and an empty list of open items;
* the committed views of both levels (views/): the LEF abstract, Liberty at the slow, typical and fast corners, and the hand-off SDC of each mode, which sign-off holds equal to the ones just built;
* ``make handoff`` (``make handoff-1.0`` from release 1.1 on), which packs the GDS, LEF, Liberty, SPEF at each corner, the final and simulation netlists and the SDC of both levels with a manifest.

GDS, netlists and SPEF are built, not committed.

Verdicts
~~~~~~~~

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
* Four mutants at the top survive the testbench, within the bar: a history count without reset, the tiles' clock enable held on, one register-file element written half a cycle early, and a step adder input during a later load of its group. None of them changes what the ports show within the specification. The root clock gates are checked by the project's gating check instead.
* The stricter antenna check found no marker, but the largest ratio is 198.7 against the limit of 200, and 19 nets at the tiles' edges carry no diode.
* The README lists every open weakness.
