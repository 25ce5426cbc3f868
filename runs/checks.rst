Project checks on the final layouts
===================================

Sign-off judges most of the block. Seven checks of the project's own cover what it leaves out: the scan chains,
unknown control outputs after reset, timing across the hierarchy, utilization, clock figures, the idle-power ratio
and the sample register file. They run on the final layouts with ``make -f tools/checks.mk checks``, once both
levels are routed and both sign-off runs have finished, because timing and power read the netlists and the
parasitics that those runs export. ``make -f tools/checks.mk checks-cases`` runs each check on its bad input and
passes only when every one of them fails. Which tool runs each step is given in the tools folder.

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
   * - constraints
     - the committed func and shift constraints of each level
   * - activity
     - the bench's ``+test=idle`` and ``+test=workload`` runs on the final netlists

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
   * - ``check-regfile``
     - the routed tile at the slow corner in func
     - a read path of the register file has negative slack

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

Register file
~~~~~~~~~~~~~

The read paths run from the history registers (``u_regfile.g_element*.history*``) to the data pins of the port
registers at the interpolator inputs (``u_regfile.pair_newer*``, ``u_regfile.pair_older*``). The paths from the port
registers into the interpolators (``g_port*.u_interp.value*``) are reported too. The file's cells are those named
``u_regfile.*`` and every cell whose whole fanout ends in the file, such as the read select, hold buffers and the
clock buffers behind its gates. Its share is taken of the tile's cell area without fill and decap.

Results
-------

The figures come from ``make signoff`` in a clean clone of commit 0ae59b4, on the final layouts (identical to
runs ``route-tile-3`` and ``route-top-8``) and the netlists and parasitics of that run's two whole sign-off runs.
The layout comparison confirmed both runs against the flow's final DEF, and every check passed.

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
     - top chains of 1,784 and 1,783 flops (all 3,567), tile chains of 2,203 and 2,202 in each of the four tiles;
       96 to 516 bits compared on each, none wrong
     - pass
   * - unknown outputs
     - RTL: 572 samples, none unknown, 12 with a response. Final netlists: 576 samples, none unknown, 12 with a
       response
     - pass
   * - flat timing
     - worst setup +0.467 ns (func, slow), worst hold +0.009 ns (func and shift, fast), no negative slack (table below)
     - pass
   * - utilization, tile
     - 398,154 um2 of cells in a core of 875.04 x 876.96 um (767,375 um2), no decap: 51.9%
     - pass
   * - utilization, top
     - 399,342 um2 of cells and 5,598,715 um2 of memories and tiles in a core of 4,822.08 x 2,388.96 um
       (11,519,756 um2): 52.1%
     - pass
   * - idle power
     - 3.531 mW in idle against 59.413 mW in the workload: 5.94%
     - pass
   * - register file
     - read setup slack +5.652 ns, read hold +0.734 ns, interpolator setup +3.890 ns and hold +0.882 ns;
       6,467 cells, 172,940 um2, 43.4% of the tile's 398,154 um2
     - pass
   * - clocks
     - measured at all three views (table below)
     - measured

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
     - +0.467
     - 0.000
     - +0.043
     - 0.000
   * - func
     - fast
     - +1.163
     - 0.000
     - +0.009
     - 0.000
   * - shift
     - slow
     - +15.462
     - 0.000
     - +0.044
     - 0.000
   * - shift
     - fast
     - +18.056
     - 0.000
     - +0.009
     - 0.000

The top's sign-off on the tile's views reads +0.540 ns of setup and +0.009 ns of hold, so the flat view is 73 ps
lower in setup and equal in hold. Across the tile boundary the worst setup at the slow corner is +1.447 ns into the
tiles (the synchronized core reset to ``u_ctrl.write_valid``) and +2.228 ns out of them, and the worst hold at the
fast corner is +0.145 ns into the tiles (a scan input) and +0.305 ns out of them (``sum_data`` into the compounding
unit).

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
     - 2.499
     - 0.240
     - 0.494
   * - top
     - slow
     - ``clk``
     - 21 memory and tile clock pins
     - 1.861
     - 1.029
     - 1.188
   * - top
     - slow
     - ``reg_clk``
     - 762 registers
     - 2.482
     - 0.097
     - 0.348
   * - top
     - fast
     - ``clk``
     - 3,567 registers
     - 1.084
     - 0.092
     - 0.201
   * - top
     - fast
     - ``clk``
     - 21 memory and tile clock pins
     - 0.817
     - 0.444
     - 0.515
   * - top
     - fast
     - ``reg_clk``
     - 762 registers
     - 1.081
     - 0.049
     - 0.158
   * - flat
     - slow
     - ``clk``
     - 21,187 registers
     - 2.623
     - 0.342
     - 0.601
   * - flat
     - slow
     - ``clk``
     - 17 memory clock pins
     - 2.036
     - 0.229
     - 0.428
   * - flat
     - slow
     - ``reg_clk``
     - 762 registers
     - 2.482
     - 0.097
     - 0.348
   * - flat
     - fast
     - ``clk``
     - 21,187 registers
     - 1.127
     - 0.131
     - 0.241
   * - flat
     - fast
     - ``clk``
     - 17 memory clock pins
     - 0.892
     - 0.091
     - 0.180
   * - flat
     - fast
     - ``reg_clk``
     - 762 registers
     - 1.081
     - 0.049
     - 0.158

In the flat view the registers arrive at 2.412 to 2.754 ns at the slow corner, and the memory clock pins at 1.876 to
2.105 ns, ahead of the registers that feed them.

In an earlier run of the checks on the same tile layout, the tile alone was also timed by the same scripts
(``TIMING_VIEW=tile``). They agree with sign-off's slack within
1 ps, except setup in func at the fast corner, which they read 43 ps lower (+3.948 against +3.991 ns). The clock
figures agree with sign-off's latency and skew at the tile (1.551 and 0.125 ns for ``clk`` at the slow corner); at the
top sign-off reads 2.504 and 0.240 ns, and this script 2.499 and 0.240 ns.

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
     - 11,890.9 to the end of the run
     - 3.531
     - 0.024
     - 0.006
     - 86,989 of 87,188
   * - workload
     - 65,071.5 to the end of the run
     - 59.413
     - 0.025
     - 2.013
     - 86,989 of 87,188

In idle the clock tree above the root gates draws 1.83 mW and the registers that stay clocked 1.47 mW, which are the
register domain, the divider and the trigger and arm logic. The drivers without simulated activity are the ungated
``clk`` tree, which is given the clock's own activity, and the renamed scan output nets. Tile ``u_tile0`` of run
``route-tile-2``, alone with the synthesized top around it, drew 11.221 mW in the workload and 0.006 mW in idle,
nearly all leakage, because its root gate is closed.

Bad inputs
----------

Each check was seen to fail on the input below, which ``checks-cases`` runs again.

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
   * - register file
     - ``regfile_negative_slack.log`` with ``utilization_sparse.def``, a read setup slack of -0.215 ns
     - register file paths with negative slack: read setup
   * - same layout
     - ``utilization_sparse.def`` against ``scan_chain_broken.def``
     - they differ in their COMPONENTS, so they are not the same layout

The reports among these inputs are made up for the test. Their figures are no results of the design.
