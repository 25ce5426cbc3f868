Project checks on the final layouts
===================================

Sign-off judges most of the block. Nine checks of the project's own cover what it leaves out: the scan chains,
unknown control outputs after reset, timing across the hierarchy, utilization, clock figures, the idle-power ratio,
the root clock gates, the sample register file and the timing views of both levels. They run on the final layouts
with ``make -f tools/checks.mk checks``, once both levels are routed and both sign-off runs have finished, because
timing, power and the clock gates read the netlists and the parasitics that those runs export. ``make signoff`` runs
them after the two sign-off runs. ``make -f tools/checks.mk checks-cases`` runs each check on its bad input and
passes only when every one of them fails. Which tool runs each step is given in the tools folder.

A stricter antenna check on the top's GDS stands outside ``checks``, because KLayout needs about half an hour for
it. It runs with ``make antenna``, and ``make antenna-case`` runs it on its bad inputs. ``make antenna-headroom``
runs it at 0.9 of the limits, and ``make antenna-gates`` names the gates that it reports. ``make base-xor`` compares
two GDS of the top below Metal1, and ``make xor-case`` runs it on its bad inputs.

A check fails when a file is missing, a report lacks a section or a figure, a line cannot be read, a run ends early
or a warning comes up while the constraints are read. Before timing and power, the placement and connections of
each level's final DEF are compared with those of the DEF that its sign-off run exported, and a sign-off run of
another layout fails the check. A target that is missed is printed with its figure, and the check fails.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - input
     - source
   * - final DEF and netlist of each level
     - the flow's results (``6_final.def``, ``6_final.v``)
   * - netlist and parasitics for timing and power
     - the sign-off run of each level (``layout/final.v``, ``parasitics/CORNER.spef``)
   * - tile views for the top alone
     - the flow's abstract LEF and the tile's Liberty for each corner
   * - timing views against their netlist
     - the flow's Liberty views of each level (``LEVEL_CORNER.lib``) with the final netlist, the parasitics
       extracted for each corner (``LEVEL_CORNER.spef``) and the constraints that the views were written from
       (``6_final_views.sdc``)
   * - constraints
     - the committed func and shift constraints of each level
   * - activity
     - the bench's ``+test=idle`` and ``+test=workload`` runs on sign-off's netlists, recorded once and read by
       both the power and the clock-gate check
   * - GDS for the antenna check
     - the flow's final GDS of the top (``6_final.gds``), which holds the tile

The corners are slow (cells and memories at 1.08 V and 125 C, maximum RC), fast (cells at 1.32 V and -40 C, memories
at 1.32 V and -55 C, minimum RC) and typical (1.2 V and 25 C, nominal RC), with the same parasitic files as sign-off.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - make target
     - runs on
     - fails when
   * - ``check-scan``
     - each final DEF and netlist, the top with the tile's netlist in all four places
     - a chain breaks, loops or leaves a scan flop out, or a bit leaves a chain other than exactly its length after it
       entered
   * - ``check-xprop``
     - the RTL of ``mbf_top``, then its final netlists
     - a control output is X or Z after both resets
   * - ``check-timing``
     - the top's netlist with the tile's in all four places, each with its own parasitics, func and shift, slow
       and fast
     - any setup or hold slack is negative, or a driver of a loaded net has no parasitics
   * - ``check-utilization``
     - the final DEF of each level
     - the utilization lies more than 2 points from the 52% target
   * - ``check-clocks``
     - the tile, the top with the tile's views, and flat, in func at the slow and fast corners
     - only when a figure cannot be measured
   * - ``check-power``
     - the final netlists with typical parasitics and the activity of the bench's two runs
     - the idle-power ratio is over 15%, or less than 95% of the driving pins get activity from the simulation
   * - ``check-gating``
     - the activity of the bench's two runs at the outputs of the eight root clock gates
     - a gate other than setup's passes any edge in idle, setup's gate passes more than 1% of the clock's edges, or
       a gate passes no edge under the workload
   * - ``check-regfile``
     - the routed tile at the slow corner in func
     - a read path of the register file has negative slack
   * - ``check-views``
     - each level's Liberty views against its final netlist, slow and fast, under two input conditions
     - an arc differs from the netlist by more than 5 ps plus 2%, or a port or arc is found on one side only
   * - ``antenna`` (in the main Makefile, not in ``checks``)
     - the top's final GDS
     - a gate's ratio is over 200 on a metal or 20 on a via, and no listed exception covers it
   * - ``antenna-headroom`` (in the main Makefile)
     - a GDS of the top, with the deck at 0.9 of the limits
     - as ``antenna``, and with ``--fail-near`` also a ratio over 180 on a metal or 18 on a via
   * - ``base-xor`` (in the main Makefile)
     - two GDS of the top
     - a shape of a layer below Metal1 differs, outside the instances that an allow list names

Scan
~~~~

A chain is traced in the final DEF from ``scan_in[k]`` to ``scan_out[k]`` through buffers, delay cells and
inverters, and its length is the number of scan flops on it. At the top a chain that enters a tile counts that
tile's chain, traced in the tile's DEF. Every scan flop of the level must lie on a chain.

The shift bench holds ``scan_en`` and ``test_mode`` high and both resets inactive, and clocks at 25 MHz. It sends
random bits into every chain at once and, on each falling edge after a chain has filled, compares ``scan_out[k]``
with the bit sent exactly the chain's length earlier. Each chain is compared for at least 96 cycles. The netlist
starts from X, so a bit that comes out early or late, or unknown, fails.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench starts with both resets low, releases them together after 12 cycles, and waits 40 cycles. It then samples
the control outputs at every falling edge of ``clk`` for 300 cycles, with one register write and one read on the
port. It applies the core reset alone, then the register reset alone, and samples 150 more cycles after the second
release. The control outputs are ``out_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp`` and ``reg_phase``. Samples are not taken while
the register reset is held. The data outputs are not judged. The run must also see at least one response on the
port.

Timing and clocks
~~~~~~~~~~~~~~~~~

The netlists are linked with their hierarchy kept, and each tile instance reads the tile's parasitics under its own
path. The clocks are propagated, and the constraints see a built tree, so their port budgets follow the mean clock
arrival as in sign-off. At the top level this mean also counts the tiles' registers, which sign-off does not see.

The clock figures count the rising-edge registers of each clock. Clock gates and the divider drive clocks and are
left out, and the pins of macros and of the tile's views are listed apart. The insertion delay of a register is the
midpoint of its early and late arrival. The table gives the mean insertion delay, the skew as the spread of the
midpoints, and the derated spread from the earliest early to the latest late arrival.

Utilization
~~~~~~~~~~~

Utilization is the area of the placed standard cells, macros and tiles over the core area, which is the outline of
the rows. Fill cells without decap are left out, and every other cell is counted.

Idle power
~~~~~~~~~~

The bench's idle and workload runs are simulated on the final netlists, starting from X and without delays. Activity
is recorded from the run's own start figure (``idle_start_ns``, ``workload_start_ns``) to the end of the run, so
each window also holds the run's closing register checks. The start is taken from a run on the RTL, and the netlist
run must print the same figure and pass. Each net's activity is set on its driver, and power is read at the
typical corner with typical parasitics and the func constraints. Standard-cell power is the power of the sequential,
combinational and clock groups, without the memories. The ratio is an estimate, because glitches are not counted.

Root clock gates
~~~~~~~~~~~~~~~~

The check reads the same two activity files as the power check. The root gates are the clock-gate cells
``u_root_gate.u_gate`` of each tile and ``u_compound_gate``, ``u_feeder_gate``, ``u_queue_gate`` and
``u_setup_gate`` at the top. Their output nets are found in sign-off's netlists, and the toggles of each are taken
as a share of those of ``clk``. In idle the gates of the four tiles, the compounding unit, the feeder and the output
queue must pass no edge. Setup's gate opens for the register accesses to the coefficient memory, so it may pass up
to 1% of the edges. Under the workload every gate must pass at least one edge.

Register file
~~~~~~~~~~~~~

The read paths run from the history registers (``u_regfile.g_element*.history*``) to the data pins of the port
registers at the interpolator inputs (``u_regfile.pair_newer*``, ``u_regfile.pair_older*``). The paths from the port
registers into the interpolators (``g_port*.u_interp.value*``) are reported too. The file's cells are those named
``u_regfile.*`` and every cell whose whole fanout ends in the file, such as the read select, hold buffers and the
clock buffers behind its gates. Its share is taken of the tile's cell area without fill and decap.

Timing views
~~~~~~~~~~~~

Each level's final netlist is timed with the parasitics of the corner and the constraints that its views were
written from, and the figures at its ports are compared with the tables of its Liberty view. For each data input
the setup and hold at the port are taken from the worst path to a register, for a rising and a falling input. For
each output the late and early clock-to-output delays are taken from the worst path from a register. Clock
uncertainty is set to zero, as the views leave it to the top. The output delays are read without derating,
because the top derates them itself, while the checks at the inputs keep it. An input that the constraints time on one side only, such as a reset, is given the other side against the
same clock, because the views have both.

Each run covers two input conditions, given as clock slew, data slew and output load:

* 0/0/0.020, the views' own, with undriven inputs and the constraints' 20 fF on every output
* 0.1/0.5/0.060, inside the tables and near what the levels meet, with 0.1 ns at the clock pin, 0.5 ns at the other
  inputs and 60 fF on every output

The view's table is read at the clock slew and at the netlist's slew or load at the pin, linearly between the
points as the timer reads it. An arc may differ from the netlist by 5 ps plus 2% of the netlist's figure. At the
tables' points a view and its netlist agree within a few ps, but between the points the tables are linear while
delays bend with slew and load, which costs up to 10 ps on arcs of 0.3 to 0.8 ns. ``test_mode`` at the top only
selects between the reset paths and is a false path, so it must have neither a path nor an arc. A port without a
pin in the view, a pin of the view that is no port, and an arc that only one side times fail the check.

Antenna
~~~~~~~

The kit's antenna deck judges a gate whose net reaches any diffusion by the limit for protected gates (20,000), even
when the diode joins the net only on a metal above the one being etched. The stricter deck is written at run time
from the kit's own. It counts a diode of more than 0.16 um2 only from the layer that joins it, counts the layers
below in full, and judges every gate by the limit without a diode (200 on metal, 20 on vias). It runs on the top's
GDS with the tile inside, so the nets that cross the tile's edge are judged whole, which sign-off does not do.

A ratio of up to 220 may stand only when ``signoff/antenna_allow.txt`` lists the gate with its ratio and a reason.
Markers without a ratio never stand. A missing or incomplete report, a failed or timed-out KLayout run and an
unreadable line end the check with exit code 2, and markers that fail with exit code 1.

With ``--headroom 0.9`` the deck runs with the limits of Ant.b and Ant.d at 180 and 18, read from a copy of the kit's
rule values in the output folder. The deck reads its values from two files and lets the default one override the
other, so the copy is given as both. Every marker is still judged against 200 and 20. A gate below them is near the
limit. It is printed with its ratio, rule and place and kept in summary.json, and it fails the check only with
``--fail-near``. A report whose categories do not carry the lowered limits is refused with exit code 2. A near gate
that ``--near-allow`` names, in the allow list's format and with a ratio below the limit, does not fail the check.
ECO 2's check lists in signoff/antenna_near.txt the three gates inside the tile, which the ECO does not change.

``scripts/antenna_gates.py`` names each gate of a summary. The instance comes from the instance names in the GDS,
the pin from the cell's Metal1 label reached from the gate's poly through its contacts, and the net from the DEF of
the gate's level. The driver is followed across the tile's ports in both directions. For a gate in the tile the
tile pin and the top's net at each tile instance are given, and a gate inside an SRAM is traced through the SRAM's
own layers to its pin label. A gate that cannot be placed ends the script with exit code 2.

Base layers
~~~~~~~~~~~

A metal-only ECO must leave every layer below Metal1 as it was. ``scripts/base_xor.py`` flattens the top cells of
two GDS and XORs them in tiles of 250 um, on every layer of the kit's layer table that is drawn below Metal1, with
all its datatypes: wells, buried layers, active, poly, contacts, implants, thick gate oxide, salicide blocks,
bipolar windows and the recognition layers, the antenna diode's included. A layer that the table does not name
stops the check with exit code 2. For an ECO that does change the base layers, an allow list names instances by
name or by placement, and the XOR must then lie within their own shapes, each of them taking part.

Results
-------

The figures come from ``make signoff`` in a clean clone of commit 984a07a. It rebuilt the final layouts identical
to runs ``route-tile-3`` and ``route-top-9``, and both whole sign-off runs passed at the release bars. The checks
read the netlists and parasitics of those runs. The layout comparison confirmed both runs against the flow's final
DEF, and every check passed, in 7 minutes. An earlier run of ``checks`` on the same layouts, with release sign-off
runs of the working tree, gave the same figures to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - check
     - figure
     - result
   * - scan, tile
     - chains of 2,203 and 2,202 flops, all 4,405 scan flops, 96 and 97 bits compared, none wrong
     - pass
   * - scan, top
     - top chains of 1,784 and 1,783 flops (all 3,567), tile chains of 2,203 and 2,202 in each of the four tiles,
       96 to 516 bits compared on each, none wrong
     - pass
   * - unknown outputs
     - RTL: 572 samples, none unknown, 12 with a response. Final netlists: 576 samples, none unknown, 12 with a
       response
     - pass
   * - flat timing
     - worst setup +0.337 ns (func, slow), worst hold +0.067 ns (func and shift, fast), no negative slack (table
       below)
     - pass
   * - utilization, tile
     - 398,154 um2 of cells in a core of 875.04 x 876.96 um (767,375 um2), no decap: 51.9%
     - pass
   * - utilization, top
     - 410,156 um2 of cells and 5,598,715 um2 of memories and tiles in a core of 4,822.08 x 2,388.96 um
       (11,519,756 um2): 52.2%
     - pass
   * - idle power
     - 3.658 mW in idle against 60.541 mW in the workload: 6.04%
     - pass
   * - root clock gates
     - seven gates pass no edge in idle and setup's passes 0.07% of them, all eight pass edges under the workload
       (table below)
     - pass
   * - register file
     - read setup slack +5.652 ns, read hold +0.734 ns, interpolator setup +3.890 ns and hold +0.882 ns. The file
       has 6,467 cells of 172,940 um2, 43.4% of the tile's 398,154 um2
     - pass
   * - clocks
     - measured at all three views (table below)
     - measured
   * - timing views
     - largest difference -9.8 ps at the tile (21.4 ps allowed) and +39.7 ps at the top (45.7 ps allowed), no arc
       outside its tolerance (table below)
     - pass
   * - antenna
     - no marker on the top's GDS, from ``make antenna`` apart from this run
     - pass

Flat timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - func
     - slow
     - +0.337
     - 0.000
     - +0.227
     - 0.000
   * - func
     - fast
     - +1.193
     - 0.000
     - +0.067
     - 0.000
   * - shift
     - slow
     - +14.596
     - 0.000
     - +0.227
     - 0.000
   * - shift
     - fast
     - +17.712
     - 0.000
     - +0.067
     - 0.000

The top's sign-off on the tile's views reads +0.339 ns of setup and +0.067 ns of hold, so the flat view is 2 ps
lower in setup and equal in hold. The flat view's worst setup end is the reset recovery of the output queue's data
registers, while sign-off's is the synchronized core reset at the tile's ``rst_n`` pin. Across the tile boundary the
worst setup at the slow corner is +0.364 ns into the tiles (the same reset to ``u_ctrl.write_valid``) and +1.977 ns
out of them, and the worst hold at the fast corner is +0.147 ns into the tiles (a scan input) and +0.324 ns out of
them (``sum_data`` into the compounding unit).

Clocks
~~~~~~

The tile view is the tile alone, the top view the top with the tile's Liberty views, and the flat view the top with
the tile's netlist. All figures are in ns, in func.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - clock
     - sinks
     - mean insertion
     - skew
     - derated spread
   * - tile
     - slow
     - ``clk``
     - 4,405 registers
     - 1.551
     - 0.125
     - 0.281
   * - tile
     - fast
     - ``clk``
     - 4,405 registers
     - 0.648
     - 0.043
     - 0.107
   * - top
     - slow
     - ``clk``
     - 3,567 registers
     - 2.921
     - 0.262
     - 0.551
   * - top
     - slow
     - ``clk``
     - 21 memory and tile clock pins
     - 2.182
     - 1.155
     - 1.347
   * - top
     - slow
     - ``reg_clk``
     - 762 registers
     - 2.964
     - 0.081
     - 0.376
   * - top
     - fast
     - ``clk``
     - 3,567 registers
     - 1.251
     - 0.101
     - 0.225
   * - top
     - fast
     - ``clk``
     - 21 memory and tile clock pins
     - 0.950
     - 0.463
     - 0.547
   * - top
     - fast
     - ``reg_clk``
     - 762 registers
     - 1.252
     - 0.045
     - 0.170
   * - flat
     - slow
     - ``clk``
     - 21,187 registers
     - 2.924
     - 0.309
     - 0.600
   * - flat
     - slow
     - ``clk``
     - 17 memory clock pins
     - 2.365
     - 0.202
     - 0.442
   * - flat
     - slow
     - ``reg_clk``
     - 762 registers
     - 2.964
     - 0.081
     - 0.376
   * - flat
     - fast
     - ``clk``
     - 21,187 registers
     - 1.258
     - 0.113
     - 0.238
   * - flat
     - fast
     - ``clk``
     - 17 memory clock pins
     - 1.027
     - 0.072
     - 0.175
   * - flat
     - fast
     - ``reg_clk``
     - 762 registers
     - 1.252
     - 0.045
     - 0.170

In the flat view the registers arrive at 2.756 to 3.065 ns at the slow corner, and the memory clock pins at 2.292 to
2.494 ns, ahead of the registers that feed them.

In an earlier run of the checks on the same tile layout, the tile alone was also timed by the same scripts
(``TIMING_VIEW=tile``). They agree with sign-off's slack within 1 ps, except setup in func at the fast corner, which
they read 43 ps lower (+3.948 against +3.991 ns). The clock figures agree with sign-off's latency and skew at the
tile (1.551 and 0.125 ns for ``clk`` at the slow corner). At the top sign-off reads 2.909 and 0.262 ns for ``clk``,
and this script 2.921 and 0.262 ns.

Idle power
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - standard cells (mW)
     - of which leakage (mW)
     - memories (mW)
     - drivers with simulated activity
   * - idle
     - 12,121.7 to the end of the run
     - 3.658
     - 0.024
     - 0.006
     - 88,033 of 88,235
   * - workload
     - 65,302.3 to the end of the run
     - 60.541
     - 0.025
     - 2.013
     - 88,033 of 88,235

In idle the clock group draws 1.96 mW and the sequential group 1.48 mW. These are the clock tree above the root
gates and the registers that stay clocked, which are the register domain, the divider and the trigger and arm
logic. The drivers without simulated activity are the ungated ``clk`` tree, which is given the clock's own activity,
and the renamed scan output nets.

Root clock gates
~~~~~~~~~~~~~~~~

Each figure is the gate's output toggles as a share of those of ``clk`` in the same window.

.. list-table::
   :header-rows: 1

   * - gate
     - idle (%)
     - workload (%)
   * - ``u_root_gate.u_gate`` in each of the four tiles
     - 0
     - 99.78
   * - ``u_compound_gate.u_gate``
     - 0
     - 99.39
   * - ``u_feeder_gate.u_gate``
     - 0
     - 100.00
   * - ``u_queue_gate.u_gate``
     - 0
     - 49.46
   * - ``u_setup_gate.u_gate``
     - 0.072
     - 0.468

Timing views
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - arcs
     - largest difference (ps)
     - allowed (ps)
     - arc, view against netlist
   * - ``mbf_tile``
     - slow
     - 1,036
     - -9.8
     - 21.4
     - ``coef_apod[1]`` setup, falling, at 0.1/0.5/0.060 (-0.829 against -0.820 ns)
   * - ``mbf_tile``
     - fast
     - 1,036
     - -7.1
     - 11.8
     - ``coef_apod[1]`` setup, rising, at 0.1/0.5/0.060 (-0.346 against -0.339 ns)
   * - ``mbf_top``
     - slow
     - 2,056
     - +39.7
     - 45.7
     - ``s_axi_wvalid`` hold, falling, at 0.1/0.5/0.060 (2.073 against 2.033 ns)
   * - ``mbf_top``
     - fast
     - 2,056
     - +16.0
     - 23.2
     - ``s_axi_wvalid`` hold, falling, at 0.1/0.5/0.060 (0.928 against 0.912 ns)

Every largest difference lies at the second condition, between the tables' points. The tile's views ask up to
9.8 ps less setup than the netlist needs, within the tolerance, and the top's views ask up to 39.7 ps more hold on ``s_axi_wvalid``,
which is on the safe side. The top's resets (``rst_n``, ``reg_rst_n``) are timed by the constraints on their early
side only, and were given a late side against ``clk``.

Antenna
~~~~~~~

``make antenna`` found no marker on the GDS of ``route-top-9``. KLayout ran the deck in 31 min on 4 threads, and
the summary is kept in build/antenna/mbf_top/summary.json. A second run with the limit lowered to 100 showed how
close the layout comes to 200. Its largest ratio was 198.7, and 58 gates lay between 195 and 200. Of the nets that
cross the tiles' edges, 19 have no diode.

Bad inputs
----------

Each check was seen to fail on the input below. ``checks-cases`` runs them again, and ``make antenna-case`` runs
the antenna check on its own.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - bad input
     - failure
   * - scan, trace
     - ``scan_chain_broken.def``, whose second flop drives the third one's data pin in place of its scan pin
     - chain 0 breaks after 2 flops: net history1 reaches nothing
   * - scan, simulation
     - the routed tile, with every chain taken one flop longer (``SCAN_SIM_ARGS=+offset=1``)
     - 51 and 44 bits wrong, SCAN FAIL
   * - unknown outputs
     - ``out_queue_held_no_reset.sv``, the output queue with its fill count left out of the reset
     - ``out_valid`` unknown in 563 of 572 samples, XCHECK FAIL
   * - timing
     - ``timing_negative_slack.log``, a report with a setup WNS of -0.142 ns
     - func slow: setup WNS -0.142 ns, TNS -3.871 ns
   * - utilization
     - ``utilization_sparse.def``, five cells in a core of 2,903 um2
     - utilization 9.1% is off the 52% target
   * - clocks
     - ``clocks_no_arrival.log``, a report with a register clock pin that has no arrival
     - 1 clock pins have no arrival
   * - idle power
     - ``power_idle_busy.log`` with ``power_workload.log``, power reports whose idle run keeps 8.4 of 48.6 mW
     - idle power ratio 17.28% is over 15%
   * - root clock gates
     - ``gating_idle_running.tcl`` with ``gating_workload.tcl``, ``gating_top.v`` and ``gating_tile.v``, two tiles
       of which the second one's root gate runs in idle
     - u_tile1/u_root_gate.u_gate passes 100.0000% of clk's edges in idle, more than 0.0%
   * - register file
     - ``regfile_negative_slack.log`` with ``utilization_sparse.def``, a read setup slack of -0.215 ns
     - register file paths with negative slack: read setup
   * - same layout
     - ``utilization_sparse.def`` against ``scan_chain_broken.def``
     - they differ in their COMPONENTS, so they are not the same layout
   * - timing views
     - ``tile_hold_lowered.lib`` against ``tile_paths.log``, a tile view whose hold table for ``clk_en`` is 0.5 ns
       lower at its first point
     - clk_en hold rise at 0/0/0.020: view -0.9895 ns, netlist -0.4895 ns, -500.0 ps against 14.8 ps allowed
   * - antenna
     - ``antenna_case``, written by ``make_case.py``, kit inverters whose inputs carry long wires. One net is bare,
       one is joined by its driver only on Metal4, one is a block's input without a diode and one lies inside the
       block, and two more nets have a diode on Metal2
     - 40 markers on the 8 gates of the four bad nets, antenna check FAIL, and the two nets with a diode pass
   * - antenna, margin
     - ``antenna_near``, one input at a ratio of 210.1, first unlisted and then listed in ``near_allow.txt``
     - 10 markers within the margin but not listed, antenna check FAIL, and PASS once listed
   * - antenna, headroom
     - ``antenna_headroom``, one input at a ratio of 189.9, at 0.9 of the limits, and the report of ``antenna_near``,
       which was made at the full limits
     - 10 markers near the limit and PASS, FAIL with ``--fail-near``, PASS again once ``headroom_allow.txt`` lists
       the gate, and the full-limit report refused
   * - metal-only change (``make eco2-case``)
     - ``tests/cases/eco2``: a small layout whose listed net gains a bridge, a copy with a cell moved and a copy with
       an unlisted net routed again
     - FAIL on the moved cell (not in metal alone) and on the unlisted net, and PASS on the listed net
   * - base layers
     - a row of kit cells written by ``tests/cases/xor/make_case.py``, against copies with one more Activ shape, one
       more Cont shape and an antenna diode in place of two fillers
     - XOR FAIL on the Activ shape, the Cont shape and the unlisted diode, and PASS on a metal change and on the
       diode once listed
   * - CI's tool check (``ci-tools``)
     - ``EQCHECK`` set to a path that holds no tool
     - missing tool, and the target fails
   * - SDF header (the SDF rule's last step)
     - a short SDF file whose ``VERSION`` entry names the layout tool, run once by hand through the same two
       commands, not kept as a case
     - the name is found after the ``VENDOR`` and ``PROGRAM`` entries are dropped, and the step fails
   * - power breakdown (``scripts/power_breakdown.py``)
     - ``tests/cases/power_breakdown``: a small tile netlist with instance tables that lack a column, name an instance
       that the netlist lacks, hold a word in place of a number and give a total 5 nW off its parts, and a netlist
       path that does not exist
     - exit 1 with its own message on each, and the good table passes

The reports among these inputs are made up for the test. Their figures are no results of the design.

Results on the ECO's layout
---------------------------

``make signoff`` runs the same checks on the top after ECO 1 (``make signoff-eco1``), with the patched RTL and
testbench, the ECO's final layout and the netlists and parasitics of its whole sign-off run, and the tile of
release 1.0. The figures come from that run in a clean checkout of commit 362b73c, which rebuilt the ECO's layout
identical to run ``eco1-top-1``, and again from ``make signoff-eco1`` there at commit bfbddd0, with the same figures.
The stricter antenna check ran in the working tree, on the GDS of the same layout.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - check
     - figure on ``eco1-top-1``
     - result
   * - scan, top
     - top chains of 1,802 and 1,783 flops (all 3,585, the 18 new flops in chain 0), tile chains as in release
       1.0, 96 to 516 bits compared on each, none wrong
     - pass
   * - unknown outputs
     - patched RTL: 572 samples, none unknown. Final netlists: 576 samples, none unknown
     - pass
   * - flat timing
     - worst setup +0.291 ns (func, slow), worst hold +0.067 ns (func and shift, fast)
     - pass
   * - utilization, top
     - 413,444 um2 of cells and 5,598,715 um2 of memories and tiles in the same core: 52.2%
     - pass
   * - clocks
     - top, slow corner: ``clk`` registers from 2.756 to 3.022 ns (0.266 ns), ``reg_clk`` registers 0.082 ns
       apart at 2.979 ns on average
     - pass
   * - idle power
     - 3.745 mW in idle against 60.624 mW in the workload: 6.18% (estimate)
     - pass
   * - root clock gates
     - the tiles', the compounding's, the feeder's and the queue's pass no edge in idle; setup's passes 0.07%;
       all run in the workload
     - pass
   * - timing views, top
     - largest difference 39.7 ps of 45.2 ps allowed (slow, ``s_axi_wvalid`` hold), 16.0 ps of 23.0 ps (fast)
     - pass
   * - antenna, stricter deck
     - no marker on the ECO's GDS (``make antenna-eco1``, 2,071 s of KLayout)
     - pass
   * - antenna, at 0.9 of the limits
     - 597 markers on 125 gates, each near the limit and none on a via, largest ratio 198.7 on Metal3
       (``make antenna-headroom``, 2,040 s of KLayout)
     - pass
   * - base layers against release 1.0
     - Activ, GatPoly, Cont, pSD and NWell differ, every difference within the 6,575 instances whose master or
       placement differs between the two tops (``make base-xor``, 383 s, and 436 s with the list)
     - fail, as expected

``make antenna-gates`` placed the 125 gates on 54 cell inputs in 20 s. Their largest ratio lies on Metal3 for 42
inputs and on Metal4 for 12, and 26 inputs lie at 195 or more. Three are data inputs of the coefficient SRAM
(``A_DIN[11]``, ``A_DIN[20]`` and ``A_DIN[63]``, up to 196.6), and twelve are input buffers of the top's ports
(``scan_en``, ``scan_in[2]`` to ``scan_in[9]``, ``smp_valid``, ``test_mode`` and ``s_axi_wstrb[2]``). Three inputs
lie on nets inside the tile and so appear in all four tiles, the largest at 188.3 on a clock gate of the register
file. Two inputs of the top lie on nets that cross a tile's edge, ``rebuffer5035/A`` on the net to ``coef_data[47]``
of ``u_tile0`` and ``u_tile1`` (198.4) and ``hold12482/A`` on ``sum_data[7]`` of ``u_tile0`` (195.8). No gate
inside a tile lies near the limit on such a net.

ECO 1 added and removed cells, so the layers below Metal1 of the two tops differ: 5,890 Activ, 5,361 GatPoly and
22,460 Cont shapes, and 18 slivers each of pSD and NWell. DigiBnd, SRAM and the diode recognition layer are
unchanged. The list of the instances whose master or placement differs between the two GDS, most of them fillers,
was made for this run and not committed. With it the XOR passed, so no shape below Metal1 changed outside those
instances.

Results on ECO 2's layout
-------------------------

``make signoff-eco2`` runs the same checks on the top after ECO 2, with release 1.1's patched RTL and testbench,
the ECO's final layout and the netlists and parasitics of its whole sign-off run, and the tile of release 1.0. In
the working tree at commit afa3bd3 they all passed in 6 minutes, with release 1.1's figures: scan through all ten
chains with the top's chain 0 at 1,802 flops, no unknown control output after reset on the RTL or the netlists,
flat timing of +0.291 ns setup and +0.067 ns hold, utilization 52.2%, a clock spread of 0.266 ns over the top's
registers at the slow corner, an idle power ratio of 6.18% (estimate), every root gate stopped in idle, and the
views within 39.7 of 45.2 ps. Beside them, the stricter antenna check at 0.9 of the limits found no gate of the
top near a limit and listed the tile's three (2,175 s of KLayout), and the XOR below Metal1 against release 1.1's
top was empty (436 s). ``make signoff`` in a clean checkout of commit c899358 ran them again, with the same
figures, and the antenna check (1,992 s) and the XOR (313 s) passed there too.


Results on the low-power pair
-----------------------------

``make signoff-lp`` runs the same checks on release 1.3's pair, the low-power tile (``route-tile-lp-2``) and the top
of release 1.2 over it (``lp-top-2``), with release 1.1's patched testbench and the netlists and parasitics of both
whole sign-off runs. In the working tree at commit 3a0bb3e they all passed in 4 minutes: scan through all ten
chains with the tiles' chains at 2,203 and 2,202 flops, no unknown control output after reset on the RTL or the
netlists, flat timing of +0.291 ns setup and +0.054 ns hold (the hold inside a tile), utilization 53.3% in the tile
and 52.2% in the top, a clock spread of 0.209 ns over the tile's registers and 0.266 ns over the top's at the slow
corner, an idle power ratio of 7.12% (estimate), every root gate stopped in idle, the register file's read setup at
+5.976 ns with 42.1% of the tile's cell area, and the views within 7.1 of 21.9 ps in the tile and 40.0 of 45.4 ps
in the top. Beside them, the stricter antenna check at 0.9 of the limits found no marker in the new top's GDS,
which holds the new tile (1,213 s of KLayout on ``route-tile-lp-1``'s pair and 1,201 s on ``route-tile-lp-2``'s).

Results on ECO 3's top
----------------------

``make signoff-eco3`` runs the same checks on release 1.4's pair, the low-power tile (``route-tile-lp-2``) and ECO 3's
top (``eco3-top-2``), with release 1.1's patched testbench and the netlists and parasitics of both whole sign-off
runs. In the working tree they all passed in 92 s: scan through all ten chains (the top's at 1,802 and 1,783 flops),
no unknown control output after reset on the RTL or the netlists, flat timing of +0.328 ns setup and +0.054 ns hold
(the hold inside a tile), utilization 53.3% in the tile and 52.3% in the top, an idle power ratio of 7.24%
(estimate), every root gate stopped in idle, the register file's read setup at +5.976 ns, and the views within 7.1
of 21.9 ps in the tile and 40.0 of 45.8 ps in the top. The clock spread over the top's registers at the slow
corner is 0.788 ns against 0.266 ns in release 1.3, because the synchronizers' new leaf is clocked 0.69 ns before
the next register on purpose (runs/eco3-top-2.rst); sign-off's clock checks, with the skew at port registers,
pass. Beside them, the stricter antenna check at 0.9 of the limits found no marker in the new top's GDS (885 s of
KLayout), and the equivalence tool proved the final netlist equal to release 1.1's RTL in 73 s.

Reset assertion
~~~~~~~~~~~~~~~

``check-reset-assertion`` times the fall of each reset pin, in sessions flat across the top and the four tiles
with each level's parasitics, at the slow and fast corners with the sign-off derates, in func and in shift, where
``test_mode`` takes the fall through the bypasses. OpenSTA's clear arcs are enabled, the synchronizers' clock arcs
and the clock gates' enable arcs are cut, and each pin is timed with the other's arcs disabled, so that only that
pin's fall reaches a reset pin. Of 21,205 reset pins, 19,298 are tied high and 1,907 are timed, 1,235 from
``rst_n`` and 672 from ``reg_rst_n``. It fails on a pin later than T_a less 0.5 ns (3.5 ns), on an output later
than T_o less 0.5 ns (4.3 ns), on a pin neither timed nor tied or reached from another source, and on a missing,
truncated or unparsed log.

.. list-table::
   :header-rows: 1

   * - layout
     - core pins, slow and fast
     - register pins, slow and fast
     - ``out_valid``, slow
     - AXI ready outputs and ``reg_phase``, slow
   * - ``lp-top-2`` (release 1.3, ``make reset-assertion-1.3``, bound lifted to 20 ns)
     - 12.014, 5.026 ns
     - 7.860, 3.096 ns
     - 11.762 ns
     - 4.339 ns
   * - ``eco3-top-2`` (release 1.4)
     - 3.003, 1.319 ns
     - 2.854, 1.221 ns
     - 3.297 ns
     - 3.615 ns

Each of its bad inputs in tests/cases/reset_assertion/ fails with its own message: a pin over the limit, an
untimed pin, a pin reached from another source, a missing, truncated, crashed or unparsed log, a log with no
count of the pins, an output over its bound and an output that the fall does not reach. With a bound of 4.8 ns
the check failed release 1.3's top with 1,220 late pins at the slow corner.

Violations of the runs with the SDF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/sdf_violations.py reads a run's timing check violations and the reset windows that the bench prints, and
fails on any violation after the start-up reset whose edge lies outside every window. Its bad inputs in
tests/cases/sdf_violations/ fail: a violation outside the windows, a report without its header, an unparsed row,
an unparsed window line and a missing report.

Results on the 120 MHz grade
----------------------------

``make checks-120`` runs the same checks on the grade's pair (``grade120-route-2``) with the grade's constraints,
period and reset bounds (T_a 3.6 ns and T_o 4.15 ns, each less the margin of 0.5 ns), the grade's RTL and bench, and
the netlists and parasitics of both levels' record runs. In the working tree every one passed in 4 minutes 27 seconds:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - all ten chains, the tile's of 2,203 and 2,202 flops and the top's of 1,869 and 1,869
   * - unknown control outputs after reset
     - none, on the grade's RTL and on its netlists
   * - flat timing, func and shift
     - setup +0.213 ns (slow), hold +0.073 ns (fast), nothing unannotated but the 257 nets into the tiles' abstracts
   * - utilization
     - tile 53.41%, top 52.39%, against 52% with a band of two points
   * - clocks, func, slow corner
     - tile registers 1.602 ns mean with 0.167 ns of spread, top registers 3.006 ns and 0.611 ns, the macros' clock pins
       2.044 ns on average, about 1 ns ahead of the registers by design
   * - idle power
     - 4.83 mW against 64.35 mW on the workload, 7.79% (estimate on typical activity)
   * - root clock gates
     - all eight stop in idle and run under the workload
   * - register file
     - read setup +4.44 ns and hold +0.821 ns at the slow corner, 6,445 cells and 42.1% of the tile's cell area
   * - timing views against their netlists
     - tile within 13.0 of 21.6 ps, top within 38.9 of 80.3 ps (the early fall of ``s_axi_arready``)
   * - reset assertion, slow and fast corners
     - core 2.895 and 1.276 ns, register 2.899 and 1.232 ns, ``out_valid`` 3.568 ns, AXI ready outputs and
       ``reg_phase`` 2.444 ns at most, at the slow corner
   * - netlists with supplies
     - every supply pin tied, 35,612 cell pins in the tile, and 48,280 cell pins, 27 memory pins and 8 tile pins in the top
   * - SDF in OpenSTA against sign-off
     - 12 of 12 runs within their tolerance, the largest difference 10.3 ps at the top's typical func setup

Beside them, the stricter antenna check at 0.9 of the limits (``make antenna-120``) found no marker in the grade's top
GDS, which holds the four tiles, in 1,019 s of KLayout, and the equivalence tool proved both final netlists equal to
the grade's RTL (``make eqcheck-g120-final``).

Tests of the bench on the grade's package with the SDF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-sim-120`` ran every test of the bench on the grade's simulation netlists with the SDF of the slow and
the fast corner, three side by side with two threads each, in the working tree, whose package equals the one that
``make handoff-120`` builds. 23 of the 24 runs passed. ``coef_reset`` failed at the fast corner::

   808637518 ns mismatch: coefficient word 10 half 0 reads c7038015, expected 98366bde
   BENCH FAIL

Every timing check violation of that run lies inside a reset's window (602 in 102 of 178 windows, none outside), so
no check outside the specification's freedoms fired. The test makes core resets fall during ``COEF`` writes, and a
write that the bench saw answered did not land on its word. This is the fault that the grade's review found as G2:
the coefficient memory's input registers take their next values through setup's issue and grant terms, which read
registers with an asynchronous reset, so a fall shortly before an edge can leave the address and data half switched
at that edge. Release 1.4's package passed the same test at both corners. Why the grade's package meets the window and release
1.4's did not was not traced; the grade's memory clock, placement and delays all differ. The fix is in the RTL and is not made in this release; the
miss stands in signoff/pending.

A later trace showed that this failure came from the register reset and not from G2: ``reg_rst_n`` fell together
with a ``reg_clk`` edge that still passed, and the register window loaded one access's direction with another's
address (review G5, runs/grade120-route-3.rst). Both faults are fixed in the grade's RTL, and the results on the
layout built from it follow.

.. list-table::
   :header-rows: 1

   * - test
     - slow corner
     - fast corner
   * - workload
     - passed, 305 s
     - passed, 272 s
   * - idle
     - passed, 6 s
     - passed, 4 s
   * - wrap
     - passed, 272 s
     - passed, 277 s
   * - back_to_back
     - passed, 484 s
     - passed, 451 s
   * - max_delay
     - passed, 552 s
     - passed, 486 s
   * - config_mid_frame
     - passed, 639 s
     - passed, 572 s
   * - coef_reset
     - passed, 53 s
     - FAILED, 48 s
   * - core_reset
     - passed, 553 s
     - passed, 498 s
   * - reg_reset
     - passed, 159 s
     - passed, 165 s
   * - backpressure
     - passed, 848 s
     - passed, 769 s
   * - frames
     - passed, 964 s
     - passed, 794 s
   * - vectors
     - passed, 322 s
     - passed, 275 s

Results on the 120 MHz grade after the fixes of G2 and G5
---------------------------------------------------------

``make signoff-120`` ran on the grade's tile (``grade120-route-2``) and its new top (``grade120-route-3``), built
from the release commit in an empty build folder, with T_a and T_o at 4.15 ns. Both levels ended in SIGNOFF PASS
under the release bars (tile 31 passed, top 33), and the project's checks, the register interface's proof, the
equivalence of both final netlists and the stricter antenna check passed, in 1,585 s on 8 cores::

   every reset pin asserts within 3.650 ns, and every output within 3.650 ns
   regs proof: PASS (prove, test_mode and cover)
   Verdict: EQUIVALENT (exit 0)
   Verdict: EQUIVALENT (exit 0)
   antenna check PASS (build/antenna/mbf_top_120/summary.json)

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - all ten chains, the tile's of 2,203 and 2,202 flops and the top's of 1,872 and 1,871
   * - unknown control outputs after reset
     - none, on the grade's RTL and on its netlists
   * - flat timing, func and shift
     - setup +0.232 ns (slow), hold +0.072 ns (fast), nothing unannotated but the 261 nets into the tiles' abstracts
   * - utilization
     - tile 53.4%, top 52.4%, against 52% with a band of two points
   * - clocks, func, slow corner
     - tile registers 1.602 ns mean with 0.167 ns of spread, top registers 2.982 ns and 0.899 ns, the macros' clock pins
       1.995 ns on average, about 1 ns ahead of the registers by design
   * - idle power
     - standard cells 4.873 mW against 62.186 mW on the workload, 7.84% (estimate on typical activity)
   * - root clock gates
     - all eight stop in idle and run under the workload
   * - register file
     - read setup +4.440 ns and hold +0.821 ns at the slow corner, 6,445 cells and 42.1% of the tile's cell area
   * - timing views against their netlists
     - tile within 13.0 of 21.6 ps, top within 12.2 of 28.2 ps at the slow corner and 9.8 of 15.4 ps at the fast one
       (``scan_en``)
   * - reset assertion, slow and fast corners
     - core 2.640 and 1.117 ns, register 3.621 and 1.511 ns, ``out_valid`` 3.181 ns, AXI ready outputs and
       ``reg_phase`` 2.391 ns at most, at the slow corner
   * - netlists with supplies
     - every supply pin tied, 35,612 cell pins in the tile, and 48,152 cell pins, 27 memory pins and 8 tile pins in the top
   * - SDF in OpenSTA against sign-off
     - 12 of 12 runs within their tolerance, the largest difference 7.9 ps at the top's slow shift setup

The register reset's 3.621 ns lies 0.029 ns under the check's limit. runs/grade120-route-3.rst gives its cause and
the two fixes that were tried.

``make handoff-sim-120`` then ran every test of the bench on the package's simulation netlists with the SDF of the
slow and the fast corner, three side by side with two threads each, in 2,970 s. All 24 runs passed, with no timing
check violation outside a reset's window:

.. list-table::
   :header-rows: 1

   * - test
     - slow corner
     - fast corner
   * - workload
     - passed, 266 s
     - passed, 239 s
   * - idle
     - passed, 4 s
     - passed, 3 s
   * - wrap
     - passed, 261 s
     - passed, 246 s
   * - back_to_back
     - passed, 409 s
     - passed, 376 s
   * - max_delay
     - passed, 437 s
     - passed, 414 s
   * - config_mid_frame
     - passed, 515 s
     - passed, 487 s
   * - coef_reset
     - passed, 50 s
     - passed, 43 s
   * - core_reset
     - passed, 483 s
     - passed, 448 s
   * - reg_reset
     - passed, 137 s
     - passed, 126 s
   * - backpressure
     - passed, 642 s
     - passed, 620 s
   * - frames
     - passed, 805 s
     - passed, 709 s
   * - vectors
     - passed, 266 s
     - passed, 220 s
