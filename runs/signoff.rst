Sign-off of the routed levels
=============================

Both levels are judged whole, in both modes (``func`` and ``shift``) and at the slow, typical and fast corners,
one run at a time on 8 cores. The tile's run comes first, because the top takes the tile's GDS as clean only from
a run of its own on that same file. ``make signoff`` runs both at the release bars::

   signoff run signoff/mbf_tile.toml -j 8 --release --out build/signoff/mbf_tile
   signoff run signoff/mbf_top.toml -j 8 --release --out build/signoff/mbf_top

A release run compares its main figures with runs/signoff.csv and cannot write them, so ``make record`` (whole
runs with ``--record``) writes the file after a change that moves them.

Release runs from a clean checkout
----------------------------------

``make signoff`` ran in a fresh clone of commit 984a07a, inside the project's workspace so that ``lock`` compared
the limits, with an empty build folder and an empty ``HOME``, on 8 cores. It synthesized both levels, rebuilt both
layouts byte for byte as ``route-tile-3`` and ``route-top-9``, judged both levels whole at the release bars and ran
the project's own checks::

   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS mbf_top: 32 passed; not applicable: frozen, faults
   PASS  record       20 of 20 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s

Both runs passed ``lock``, ``rebuilt``, ``goals`` and ``record`` with nothing in signoff/pending, and the
project's checks that followed all passed. The whole ``make signoff`` took 57 minutes, and ``make handoff`` in the
same checkout then wrote the package and its manifest of 24 files in 21 seconds. The figures equal those of the
release runs on the working layouts below, to the last digit.

Release 1.1: runs from a clean checkout
---------------------------------------

``make signoff`` ran in a fresh clone of commit 362b73c in the same way. It rebuilt release 1.0's tile and top
with their final DEF byte for byte as before, judged them at the release bars, ran the project's checks on them,
then built ECO 1 on that top, with a final DEF equal to that of ``eco1-top-1`` in the working tree, and ran the
ECO's release run and the project's checks on its layout::

   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS mbf_top: 32 passed; not applicable: frozen, faults
   ERROR drc          0 of 1 items passed, 48 s
           error run: files.gds: there is no file build/flow/results/ihp-sg13g2/mbf_top/eco1/6_final.gds
   SIGNOFF FAIL mbf_top_eco1 (not signed off): 31 passed; failed: drc, lvs; not applicable: faults

``make layout-eco1`` had built the ECO's views, netlists and SDC, but not its GDS, which the working tree had built
by hand. Commit bfbddd0 adds it to the target. ``make signoff-eco1`` in the same checkout, updated to that
commit, built the GDS, ran the ECO's release run and the checks again in 36 minutes. From its log and, for the
slack and goal lines, its report::

   PASS  frozen       7 of 7 items passed, 377 s
   slack pass recovery/func/slow_1p08V_125C | 0.29294 ns (at least 0), u_clock_reset.u_core_reset.stage2$_DFF_PN0_/Q to u_out_queue.out_data[5]$_DFFE_PN0P_/RESET_B
   goals pass hold_slack_func_fast_1p32V_m40C_ns | 0.067087 (at least 0.02)
   goals pass nets_rerouted | 2556 (at most 3300)
   PASS  drc          3 of 3 items passed, 1803 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mbf_top_eco1: 33 passed; not applicable: faults

The project's checks passed on both releases' layouts, with the figures of runs/checks.rst. ``make handoff`` and
``make handoff-1.0`` then packed release 1.1 and release 1.0, 24 files each with their manifests, in 18 and 15
seconds. runs/eco1-top-1.rst records how the ECO's layout was made.

Release 1.6: release run from a clean checkout
----------------------------------------------

``make signoff`` ran in one piece in a fresh clone of commit 6463e1e (tag ``v1.6``) with an empty build folder and an
empty ``HOME``, on 8 cores. It built every layout from the checkout, judged all ten levels at the release bars and ran
the project's checks on each release's layouts. It took 8,114 s (2 hours 15 minutes) and ended with exit code 0.
From its log::

   SIGNOFF PASS mbf_tile_120: 31 passed; not applicable: macros, levels, faults
   SIGNOFF PASS mbf_top_120: 33 passed; not applicable: faults
   every reset pin asserts within 3.650 ns, and every output within 3.650 ns
   regs proof: PASS (prove, test_mode and cover)
   Verdict: EQUIVALENT (exit 0)
   Verdict: EQUIVALENT (exit 0)
   antenna check PASS (build/antenna/mbf_top_120/summary.json)
   SIGNOFF PASS mbf_tile_lp: 31 passed; not applicable: macros, levels, faults
   SIGNOFF PASS mbf_top_lp: 33 passed; not applicable: faults
   antenna check PASS (build/antenna/mbf_top_lp/summary.json)
   SIGNOFF PASS mbf_top_eco4: 33 passed; not applicable: faults
   every reset pin asserts within 3.500 ns, and every output within 4.300 ns
   Verdict: EQUIVALENT (exit 0)
   antenna check PASS (build/antenna/mbf_top_eco4/summary.json)
   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS mbf_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS mbf_top_eco1: 33 passed; not applicable: faults
   SIGNOFF PASS mbf_top_eco2: 33 passed; not applicable: faults
   antenna check PASS (build/antenna/mbf_top_eco2/summary.json)
   base-layer XOR PASS in 116 s (build/xor/top/summary.json)
   SIGNOFF PASS mbf_top_eco3: 33 passed; not applicable: faults
   every reset pin asserts within 3.500 ns, and every output within 4.300 ns
   Verdict: EQUIVALENT (exit 0)
   antenna check PASS (build/antenna/mbf_top_eco3/summary.json)

Every ``rebuilt`` and ``record`` check passed, so each committed view equals the one that the run built and each
level's main figures equal runs/signoff.csv. signoff/pending held two rows, for this run and for the runs with the
SDF. The figures of the two tops that release 1.6 lays out:

.. list-table::
   :header-rows: 1

   * - figure
     - ``mbf_top_eco4``
     - ``mbf_top_120``
   * - setup and hold slack
     - +0.571 ns, +0.065 ns
     - +0.281 ns, +0.063 ns
   * - power on the workload, typical corner
     - 55.668 mW
     - 64.56 mW
   * - flat timing, setup and hold
     - +0.492 ns, +0.054 ns
     - +0.278 ns, +0.063 ns
   * - idle power against the workload's (estimate)
     - 7.11%
     - 7.89%
   * - last core and register reset pin, func, slow
     - 2.912 ns, 2.638 ns
     - 2.952 ns, 2.523 ns
   * - last configuration pin with ``test_mode`` high
     - 2.884 ns
     - 2.544 ns

``make handoff``, ``handoff-120``, ``handoff-checks`` and ``handoff-checks-120`` then ran in the same checkout in
80 seconds and passed, with 68 files in the two packages. Every final DEF and database of the ten layouts equals the
working tree's byte for byte, and 48 of the 68 package files too. The other 20 are the four GDS and twelve SPEF
files, which differ only in their time stamps, and the four manifests, which hold those files' hashes, the commit
and the date. In the working tree, whose packages therefore have the same netlists and SDF, every bench test ran
with the SDF at the slow and fast corners, three runs side by side on 2 threads each: ``make handoff-sim-all``
passed 32 of 32 on the 104 MHz package and ``make handoff-sim-120`` 32 of 32 on the 120 MHz one. signoff/pending
was emptied after these runs. CI passed with an empty ``HOME`` on 4 cores in a fresh clone of commit 98ac201, which
holds the release and this record, in 2,229 s (37 minutes).

A first run of the same commit in another fresh clone, on 8 cores, had stopped with the machine after 1 hour
59 minutes, during ECO 1's checks. Eight levels had passed by then (``mbf_tile_120``, ``mbf_top_120``,
``mbf_tile_lp``, ``mbf_top_lp``, ``mbf_top_eco4``, ``mbf_tile``, ``mbf_top`` and ``mbf_top_eco1``) with the same
figures, together with the checks, proofs and antenna checks of the first five.

Release 1.6: runs in the working tree
-------------------------------------

These runs were made on the kept layouts of commit 7499e72's RTL and scripts in the working tree, one whole sign-off
at a time, and are not a release run.

``signoff run signoff/mbf_top_eco4.toml -j 8 --release`` ended in 15 minutes::

   PASS  frozen       4 of 4 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 748 s
   PASS  lvs          12 of 12 items passed, 873 s
   PASS  drc          3 of 3 items passed, 901 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mbf_top_eco4: 33 passed; not applicable: faults

The project's checks on the pair with the low-power tile (``make checks-eco4``) passed but two: flat timing
+0.492/+0.221 ns (slow) and +1.189/+0.054 ns (fast), utilization 52.2%, idle power 7.11% of the workload's (an
estimate), every root gate stopped in idle, no unknown control output after reset, the register file +5.976 ns, every
supply pin tied, the SDF within tolerance of sign-off in 12 of 12 runs, and the scan chains shifted. The two misses::

   FAIL: mbf_top slow: out_ready setup fall at 0.1/0.5/0.060: view 0.3801 ns, netlist 0.3941 ns, -14.0 ps against 12.9 ps allowed
   FAIL: mbf_top fast: out_ready setup rise at 0.1/0.5/0.060: view -0.0129 ns, netlist -0.0028 ns, -10.1 ps against 5.1 ps allowed
   FAIL: mbf_top shift slow: 362 pins assert later than 3.500 ns after the fall of reg_rst_n, the latest u_regs.source_position[186]$_DFFE_PN0P_/RESET_B at 3.924 ns

``make eqcheck-eco4`` proved the final netlist equal to the patched RTL (EQUIVALENT, exit 0).

A first whole run of ``mbf_top_120`` failed ``levels`` alone (32 passed), because the tile's run predated changes to
the grade's top RTL, which the tile's bench reads. The tile's run and the top's were made again::

   SIGNOFF PASS mbf_tile_120: 31 passed; not applicable: macros, levels, faults
   SIGNOFF PASS mbf_top_120: 33 passed; not applicable: faults

The project's checks on the 120 MHz pair (``make checks-120``) passed but the reset assertion with ``test_mode``
high: flat timing +0.284/+0.233 ns (slow) and +0.951/+0.063 ns (fast), utilization 53.4% and 52.4%, idle power
7.90% (an estimate), the timing views within tolerance, every supply pin tied, and the SDF within tolerance of
sign-off in 12 of 12 runs. ``check-sdf`` first could not read two of the tile's SDF files, which an earlier stopped
run had removed, and passed once they were written again::

   FAIL: mbf_top shift slow: 27 pins assert later than 3.650 ns after the fall of reg_rst_n, the latest u_regs.source_position[102]$_DFFE_PN0P_/RESET_B at 3.711 ns

``make eqcheck-g120-final`` proved both final netlists equal to the grade's RTL (EQUIVALENT twice, exit 0).

The layouts that release 1.6 keeps, built by commit 26a3cf8's reset stage and ECO 4's port stage, were then judged
in the working tree before their views were committed. ``make signoff-120`` passed at both levels (31 and 33
passed), with its checks, the register interface's proof and both proofs of equivalence. ``make signoff-eco4``
ended in SIGNOFF FAIL with 29 passed, on four checks that compare the level with files that were not yet current:

* ``rebuilt``: the committed views of ECO 4's top were still those of the layout before, so all six differed;
* ``levels`` and ``lvs``: make had written the low-power tile's GDS again (the same layout, new time stamps), and no
  run of the tile's own had judged that file, so the tile counted as unchecked inside the top;
* ``record``: the power came to 17.773 mW against the recorded 55.669 mW, because the four tiles' share
  (4 x 9.474 mW, from the tile's own run) was left out with the tile unchecked.

Its project's checks passed, the reset assertion with ``test_mode`` high and the timing views among them, and
``make eqcheck-eco4`` proved the final netlist (EQUIVALENT, exit 0). The views were committed in 6463e1e, and the
release run below judged every level from a clean checkout.

Release 1.6: a first run from a clean checkout, stopped
-------------------------------------------------------

``make signoff`` ran in a clean checkout of commit 58e6a85 with an empty ``HOME`` on 8 cores, release 1.6's levels
first. It was stopped after about 55 minutes, because the RTL and the layouts had to change for what it found:

* ``mbf_tile_120`` and ``mbf_top_120`` ended in SIGNOFF FAIL (29 and 30 passed) on ``frozen`` alone, whose start is
  ECO 3's final DEF, which make had not yet built at that point of the new order; ``levels`` failed at the top with
  the tile. The ``rtl`` and ``mutants`` checks passed at both levels.
* The project's checks on the 120 MHz pair failed three ways. The power check's bench runs in four states stopped on
  the edge assertion from the first edges (fixed in commit b73d537). The reset assertion check timed the
  configuration's 580 pins through their clear register's clock arc, 7.402 ns "after the fall" (fixed by counting
  such pins apart, commit c2fa01e), which also showed them 5.288 ns after the fall with ``test_mode`` high
  (brought to 3.711 ns since, still open). ``check-sdf`` found the SDF's worst setup slack at the fast corner
  25.1 ps from sign-off's against 23.1 ps allowed::

     FAIL: mbf_top func fast_1p32V_m40C: worst setup slack 0.9311 ns, sign-off 0.9060 ns, +25.1 ps against 23.1 ps allowed

* ``mbf_tile_lp`` and ``mbf_top_lp`` passed (30 and 32 passed). ECO 4's level and the earlier releases' were not
  reached.

Every bench test ran with the SDF at both corners on the 104 MHz package of ECO 4's layout 6 (runs/eco4-top-1.rst),
in the working tree, with ``make handoff-sim-all``: 32 of 32 runs passed, the four new tests among them
(``beat_hold`` 268 and 240 s, ``trigger_reg_reset`` 20 and 14 s, ``reg_clock_reset`` 6 and 4 s,
``coef_reset_edges`` 7 and 6 s at the slow and fast corners). They have not run on the last layout.

Release 1.5: release run from a clean checkout
----------------------------------------------

``make signoff`` ran once, in one piece, in a fresh clone of commit 2baf776 (tag ``v1.5``) with an empty ``HOME`` on
8 cores. It built every layout from the checkout, the 120 MHz grade's tile and top included, judged all nine levels at
the release bars and ran the project's checks on each release's layouts. It took 8,297 s (2 hours 18 minutes) and
ended with exit code 0. From its log::

   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS mbf_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS mbf_top_eco1: 33 passed; not applicable: faults
   SIGNOFF PASS mbf_top_eco2: 33 passed; not applicable: faults
   antenna check PASS (build/antenna/mbf_top_eco2/summary.json)
   base-layer XOR PASS in 148 s (build/xor/top/summary.json)
   SIGNOFF PASS mbf_tile_lp: 31 passed; not applicable: macros, levels, faults
   SIGNOFF PASS mbf_top_lp: 33 passed; not applicable: faults
   antenna check PASS (build/antenna/mbf_top_lp/summary.json)
   SIGNOFF PASS mbf_top_eco3: 33 passed; not applicable: faults
   every reset pin asserts within 3.500 ns, and every output within 4.300 ns
   every reset pin asserts within 20.000 ns, and every output within 20.000 ns
   Verdict: EQUIVALENT (exit 0)
   antenna check PASS (build/antenna/mbf_top_eco3/summary.json)
   SIGNOFF PASS mbf_tile_120: 31 passed; not applicable: macros, levels, faults
   SIGNOFF PASS mbf_top_120: 33 passed; not applicable: faults
   every reset pin asserts within 3.650 ns, and every output within 3.650 ns
   regs proof: PASS (prove, test_mode and cover)
   Verdict: EQUIVALENT (exit 0)
   Verdict: EQUIVALENT (exit 0)
   antenna check PASS (build/antenna/mbf_top_120/summary.json)

The last group is the grade's. Every ``record`` check passed, and the grade's figures equal the record runs' in
runs/checks.rst: tile +0.537 ns, hold +0.081 ns and 10.991 mW, top +0.233 ns, hold +0.072 ns in both modes and
65.007 mW, the register reset's last pin at 3.621 ns. Each committed view equals the one that the run built.
``make handoff-120``, ``make handoff`` and ``make handoff-1.3`` to ``handoff-1.0`` then packed 32, 32, 32, 32, 24 and
24 files with their manifests in 150 seconds, and ``make handoff-checks-120`` and ``make handoff-checks`` passed.

Beside it, a second fresh clone of the same commit with an empty ``HOME`` built the grade's layouts
(``make layout-120``, 349 s) and ran every test of the bench with the SDF at the slow and fast corners on the grade's
package (``make handoff-sim-120``, three side by side on 2 threads each). All 24 passed, in 3 s to 1,004 s each and
3,610 s in all (``coef_reset`` 56 s and 50 s). That clone's final DEFs of the grade's two levels and of release 1.0's,
its simulation netlists and its SDF files equal the release run's byte for byte; its GDS and SPEF differ only in
their time stamps. CI passed with an empty ``HOME`` on 4 cores in a third fresh clone of commit 2baf776 in 30 minutes
37 seconds, beside the release run, and again in a clean clone of commit ff3aca2, which holds the release and this
record, in 35 minutes 38 seconds.

An earlier run, in a fresh clone of commit ea87a69, also passed at all nine levels in 8,338 s, but on its package
``coef_reset`` failed at the fast corner with the SDF, through review G5 (runs/grade120-route-3.rst), so that commit
was not released.

Release 1.4: release run from a clean checkout
----------------------------------------------

``make signoff`` ran once, in one piece, in a fresh clone of commit 262f7b4 (tag ``v1.4``) with an empty ``HOME`` on
8 cores. It built every layout from the checkout, ECO 3's top included, judged all seven levels at the release bars
and ran the project's checks on each release's layouts. It took 5,771 s (1 hour 36 minutes) and ended with exit
code 0::

   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS mbf_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS mbf_top_eco1: 33 passed; not applicable: faults
   SIGNOFF PASS mbf_top_eco2: 33 passed; not applicable: faults
   antenna check PASS (build/antenna/mbf_top_eco2/summary.json)
   base-layer XOR PASS in 124 s (build/xor/top/summary.json)
   SIGNOFF PASS mbf_tile_lp: 31 passed; not applicable: macros, levels, faults
   SIGNOFF PASS mbf_top_lp: 33 passed; not applicable: faults
   antenna check PASS (build/antenna/mbf_top_lp/summary.json)
   SIGNOFF PASS mbf_top_eco3: 33 passed; not applicable: faults
   every reset pin asserts within 3.500 ns, and every output within 4.300 ns
   every reset pin asserts within 20.000 ns, and every output within 20.000 ns
   Verdict: EQUIVALENT (exit 0)
   antenna check PASS (build/antenna/mbf_top_eco3/summary.json)

The two assertion lines are ECO 3's top and release 1.3's, whose bound is lifted so that its 12.014 ns is reported.
Every ``record`` check passed, and ECO 3's figures equal the working run's: 55.30 mW, setup +0.404 ns and hold
+0.068 ns in both modes. The final DEF of every layout equals the working tree's, and each of the 41 files in
views/ equals the one that the run built. ``make handoff`` and ``make handoff-1.3`` to ``handoff-1.0`` then packed
32, 32, 32, 24 and 24 files with their manifests in 38 seconds. ``make handoff-checks`` tied every supply pin
(35,298 in the tile, 47,812 in the top) and passed ``check-sdf`` in all twelve runs, and ``make handoff-sim`` passed
``idle`` at both corners.

Every test of the bench ran with the SDF at the slow and fast corners (``make handoff-sim-all``) on the working
tree's package, whose DEF, simulation netlists and SDF equal the release run's byte for byte, and all 24 runs
passed, in 4 s to 761 s each, six side by side (the integration guide, Checks). CI passed with an empty ``HOME`` on 4 cores in a
clean clone of commit d82ae54, which holds the release and this record, in 18 minutes 24 seconds.

Release 1.3: release run from a clean checkout
----------------------------------------------

``make signoff`` ran once, in one piece, in a fresh clone of commit 3bf7a87 (tag ``v1.3``) with an empty ``HOME`` on
8 cores, beside CI on 4. It built every layout from the checkout, the low-power tile and the top over it included,
judged all six levels at the release bars and ran the project's checks on each release's layouts. It took 6,406 s
(1 hour 47 minutes) and ended with exit code 0::

   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS mbf_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS mbf_top_eco1: 33 passed; not applicable: faults
   SIGNOFF PASS mbf_top_eco2: 33 passed; not applicable: faults
   antenna check PASS (build/antenna/mbf_top_eco2/summary.json)
   base-layer XOR PASS in 170 s (build/xor/top/summary.json)
   SIGNOFF PASS mbf_tile_lp: 31 passed; not applicable: macros, levels, faults
   SIGNOFF PASS mbf_top_lp: 33 passed; not applicable: faults
   antenna check PASS (build/antenna/mbf_top_lp/summary.json)

Every ``record`` check passed, and the figures of the new levels equal those of the working runs: the low-power
tile at 9.474 mW, setup +1.422 ns and hold +0.054 ns, and the top over it at 55.23 mW, +0.293 ns and +0.067 ns. The
final DEF of every layout equals the working tree's, and release 1.0's tile equals release 1.2's release run byte
for byte. Each of the 35 files in views/ equals the one that the run built. The stricter antenna check found no
marker in the new top's GDS (1,287 s) and again only the 30 listed markers of release 1.0's tile beside ECO 2's run
(1,269 s). The project's checks passed on the layouts of all four releases. ``make handoff``, ``make handoff-1.2``,
``make handoff-1.1`` and ``make handoff-1.0`` then packed 32, 32, 24 and 24 files in 52 seconds, with manifests that
name the checkout ``v1.3``. ``make handoff-checks`` tied every supply pin (35,298 in the tile, 47,727 in the top)
and failed only on the top's func mode at the typical corner of ``check-sdf`` (39.5 ps against 22.9 ps allowed), and
``make handoff-sim`` passed ``idle`` at the slow and fast corners.

Release 1.2: release run from a clean checkout
----------------------------------------------

``make signoff`` ran once, in one piece, in a fresh clone of commit c899358 (tag ``v1.2``) inside the project's
workspace, with an empty build folder and an empty ``HOME``, on 8 cores. It synthesized both levels, rebuilt the
tile, the top of release 1.0 and both ECOs with final DEF files byte for byte equal to the working ones
(``route-tile-3``, ``route-top-9``, ``eco1-top-1`` and ``eco2-top-1``), judged all four at the release bars and ran
the project's checks on each release, with the stricter antenna check and the base-layer XOR of ECO 2::

   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS mbf_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS mbf_top_eco1: 33 passed; not applicable: faults
   PASS  frozen       8 of 8 items passed, 394 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mbf_top_eco2: 33 passed; not applicable: faults
   near the limit, listed: Ant.b_Metal3     ratio 180.1 of 200  mbf_tile (265.315, 184.185) at (2121.955, 206.865)
   antenna check PASS (build/antenna/mbf_top_eco2/summary.json)
   base-layer XOR PASS in 313 s (build/xor/top/summary.json)

The whole ``make signoff`` took 2 hours 14 minutes and ended with exit code 0, with nothing in signoff/pending.
Each run's figures equal those of the working runs. The antenna check took 1,992 s of KLayout beside ECO 2's run,
and its only markers are the 30 of the tile's three listed inputs. In the same checkout ``make handoff``,
``make handoff-1.1`` and ``make handoff-1.0`` then packed releases 1.2, 1.1 and 1.0 with 32, 24 and 24 files and
their manifests in 38 seconds, which name the checkout as ``v1.1-29-gc899358`` because the tag was set after the
run. ``make handoff-checks`` found every supply pin tied and every timing arc annotated, and failed on setup in the
same 5 of 24 SDF runs as in the working tree, and ``make handoff-sim`` passed ``idle`` at the slow and fast corners
in 15 seconds. CI (``.ci/run``) passed in another clone of the same commit in 30.5 minutes on 4 cores, beside that
run.

Release 1.2: the same run on a replaced machine
-----------------------------------------------

The machine was replaced after the release, with the same tool versions (tools/README.rst) and ``signoff`` 1.6d,
and every build folder was empty. ``make signoff`` ran again, in one piece, in a fresh clone of commit c741311
(tag ``v1.2`` and two commits of documents and records) with an empty ``HOME`` on 8 cores, beside CI on 4. It
took 67 minutes and ended with exit code 0::

   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS mbf_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS mbf_top_eco1: 33 passed; not applicable: faults
   SIGNOFF PASS mbf_top_eco2: 33 passed; not applicable: faults
   antenna check PASS (build/antenna/mbf_top_eco2/summary.json)
   base-layer XOR PASS in 134 s (build/xor/top/summary.json)

Every ``record`` check passed, so the main figures lie within its tolerance of runs/signoff.csv, and the
project's checks on ECO 2's layout gave the release run's figures (flat setup +0.291 ns, utilization 51.9% and
52.2%, idle power 6.18%, views within 9.8 and 39.7 ps). Each of the 23 files in views/ equals, byte for byte, the one that the run built
(the committed copies without their first line). The antenna check took 1,061 s and again found only the 30
markers of the tile's three listed inputs, the largest at 188.3. ``make handoff``, ``make handoff-1.1`` and
``make handoff-1.0`` packed 32, 24 and 24 files in 29 seconds, and the manifests name the checkout as
``v1.2-2-gc741311``. ``make handoff-checks`` failed on setup in the same 5 of 24 SDF runs with the same slacks,
and ``make handoff-sim`` passed ``idle`` at the slow and fast corners. CI passed at c741311 in 1,108 s and, after
its tool check moved into tools/ci.mk, at e9ade10 in 1,026 s.

In the same checkout the SDF was then written again with the rule of commit 277c690, which drops the header
entries that name the layout tool. The six files differ from the earlier ones in those two lines only, and
``make handoff``, ``make handoff-checks`` and ``make handoff-sim`` gave the same results on them.

Release 1.2: ECO 2's runs in the working tree
---------------------------------------------

ECO 2's whole sign-off ran twice in the working tree on the layout of ``eco2-top-1``, on 6 cores. The first run,
without ``--record``, passed every check but ``record``, which had no row for ``mbf_top_eco2`` yet. The second, with
``--record`` (commit afa3bd3), wrote its 18 main figures::

   signoff run signoff/mbf_top_eco2.toml -j 6 --record --out build/signoff/mbf_top_eco2
   PASS  frozen       8 of 8 items passed, 517 s
   PASS  lvs          12 of 12 items passed, 1946 s
   PASS  drc          3 of 3 items passed, 2165 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbf_top_eco2: 32 passed; not applicable: faults, record

The run took 37 minutes. Its figures equal release 1.1's where the ECO could not move them, and its frozen check
found no change to ports, netlist, pins, pin order, outline, placement, base layers or clock tree, with 49 nets
routed again. runs/eco2-top-1.rst records how the layout was made.

Release runs on the working layouts
-----------------------------------

Before it, the same release runs on the working tree of commits f46010a to cd9693f judged the same layouts. The
tile passed every check. The top failed only ``record``, because the layout had moved two main figures::

   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 4.1016e+05, recorded as 3.9934e+05 (within 7.99e+03)
           fail setup_slack_ns: 0.33907, recorded as 0.5403 (within 0.192)
   SIGNOFF FAIL mbf_top (not signed off): 31 passed; failed: record; not applicable: frozen, faults

A run of ``placement`` and ``slack`` with ``--record`` renewed those figures (commit 984a07a). The worst ends of
the top, the decks and the drop, from that release run::

   slack pass setup/func/slow_1p08V_125C | 0.34793 ns (at least 0), u_clock_reset.u_core_reset.stage2$_DFF_PN0_/Q to u_tile0/rst_n
   slack pass output_setup/func/slow_1p08V_125C | 0.65343 ns (at least 0), u_clock_reset.u_core_ready.q$_DFF_P_/Q to s_axi_awready
   slack pass hold/func/fast_1p32V_m40C | 0.066952 ns (at least 0), u_compound.read_address[3][7]$_DFFE_PP_/Q to u_compound.u_bank3.u_macro/A_ADDR[7]
   slack pass hold/shift/fast_1p32V_m40C | 0.066977 ns (at least 0), u_compound.read_address[3][7]$_DFFE_PP_/Q to u_compound.u_bank3.u_macro/A_ADDR[7]
   lvs pass top/mbf_top | compared 397312 instances, 23867 nets and 261 ports
   ir pass drop/VDD | 0.054583 % (at most 2), 0.655 mV at _16927_ (4402.08, 1841.28)
   mutants pass all | 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   mutants pass control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   goals pass die_area_um2 | 1.1837e+07 (at most 1.186e+07)
   PASS  rebuilt      6 of 6 items passed, 6 s

The worst setup end of the top is the synchronized core reset into the tile's ``rst_n``, whose setup in the tile's
views now includes the kit's via resistance. The surviving mutants of the top are 8, 13, 14 and 30, and 98 in
control logic. The release notes give the reason for each.

Earlier runs
------------

Clean checkout of commit 0ae59b4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run once more in a fresh clone of commit 0ae59b4, with an empty build folder and an empty
``HOME``, on 8 cores. It synthesized both levels, rebuilt both layouts, which came out identical to
``route-tile-3`` and ``route-top-8`` (the same figures to the last digit), judged both levels whole and ran the
project's own checks, all in 51 minutes::

   SIGNOFF PASS mbf_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN mbf_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

``lock`` has nothing to compare in a clone outside the project's workspace, and ``record`` wrote
runs/signoff.csv, which equals the committed file. The top's only open item is ``mutants:all`` (25 of 30, bar
26), listed in signoff/pending.

mbf_tile, run on route-tile-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check passed. The worst setup and hold ends, the decks and the drop::

   PASS  slack        42 of 42 items passed, 99 s
   slack pass setup/func/slow_1p08V_125C | 1.8251 ns (at least 0), u_ctrl.write_group[6]$_DFF_PN0_/Q to u_delay_state.g_group[6].entries[47]$_DFF_P_/D
   slack pass hold/func/fast_1p32V_m40C | 0.050298 ns (at least 0), wr_data[12] to u_regfile.write_data[12]$_DFF_P_/D
   drc pass deck | ran 862 KLayout rules; markers in build/signoff_flow/mbf_tile/drc
   lvs pass top/mbf_tile | compared 50700 instances, 16269 nets and 133 ports
   routing pass rules | 0 violations
   ir pass drop/VDD | 0.04125 % (at most 1), 0.495 mV at _08642_ (739.2, 884.026)
   SIGNOFF PASS mbf_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

An earlier whole run on the same layout failed ``bench``, ``coverage``, ``mutants`` and ``gatesim``, all on the
bench's own runs (``test=idle``, ``test=core_reset``), which failed on the RTL as well while the testbench was
being changed. The run above passed them. A whole run on ``route-tile-2`` failed only ``mutants`` (control 65%,
at least 70) and ``record``.

mbf_top, run on route-top-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check passed but ``mutants``, which belongs to the testbench. The worst ends are a handshake output at
setup and a bank address at hold, 9 ps above its limit at the fast corner::

   slack pass output_setup/func/slow_1p08V_125C | 0.5403 ns (at least 0), u_clock_reset.u_core_ready.q$_DFF_P_/Q to s_axi_awready
   slack pass hold/func/fast_1p32V_m40C | 0.008852 ns (at least 0), u_compound.write_address[2][8]$_DFFE_PP_/Q to u_compound.u_bank2.u_macro/B_ADDR[8]
   lvs pass top/mbf_top | compared 396858 instances, 22820 nets and 261 ports
   routing pass rules | 0 violations
   levels pass mbf_tile | build/signoff_flow/mbf_tile/report.json says PASS
   crossings pass reset/rst_n | 6 crossings
   FAIL  mutants      1 of 2 items passed, 1324 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent); see build/signoff_flow/mbf_top/mutants/mutants.csv
   SIGNOFF FAIL mbf_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record

The decks ran without the kit's extra rules, as at a release of a design over 10,000 cells, and the density
rules were not checked. The drop was read with ideal supplies over the 64 TopMetal1 pin shapes of each net
(0.042% on VDD), and each tile counts with the 12.53 mW of its own run.

The first whole run of the top, on ``route-top-6``, failed ``crossings`` on the merged register reset (see
``route-top-7``), ``lvs`` and ``levels``, because the tile's GDS had been streamed again after the tile's run::

   ERROR lvs          12 of 13 items passed, 1442 s
           error inside/mbf_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
           fail mbf_tile: no run of its own has judged this GDS; see 'signoff help levels'

The flow's own final stage streams the GDS anew on every call, with new dates in the file. The make targets now
stream it only when the DEF is newer, and the tile was judged again on the file that the top reads.

Not checked
-----------

Flat timing across the hierarchy is not part of either run, since the top is timed on the tile's Liberty views.
The project's own ``check-timing`` covers it (see the record of the project's checks). The decks ran without the
kit's extra rules, as at a release of a design over 10,000 cells, and the density rules were not checked. The
antennas of nets that cross the tile's edge are checked by the project's stricter antenna check, not by sign-off.

Layouts
-------

.. image:: ../doc/images/mbf_tile_routed.png

.. image:: ../doc/images/mbf_top_routed.png

The routed tile of ``route-tile-3`` and the routed top of ``route-top-9``, with the cells coloured by unit as in
the placement pictures and the signal and clock wires drawn on Metal2 to Metal4.
