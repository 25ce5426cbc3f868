Timisoara-MBF integration guide
===============================

Timisoara-MBF is delivered to the chip as one hard block, ``mbf_top``, in IHP SG13G2.
It holds four placements of the hardened patch tile ``mbf_tile``, eight compounding banks and the coefficient memory.
It runs on one core clock of 104 MHz, and its AXI4-Lite register port runs on a clock divided from it.
The ports, registers and their behaviour are given in the Timisoara-MBF interface, and the rules of operation in the Timisoara-MBF specification.

This guide describes release 1.6, which holds both speed grades.
Its 104 MHz grade is release 1.3's low-power tile under the top of ECO 4, which is release 1.4's top with four faults mended and laid out afresh.
Its 120 MHz grade is release 1.5's with the same mends in its top.
Releases 1.1 to 1.4 change the block as the sections Release 1.1 to Release 1.4 below set out, and the rest of this guide holds for all of them and for release 1.6 where it names no release.
Figures below those sections are release 1.0's where the later releases move them only slightly, and the sections give the later releases' where they differ.
Release 1.5, a 120 MHz grade of release 1.4, changes the clocks, the port budgets and the reset bounds, and release 1.6 changes the block's behaviour at a reset's edge, as their sections set out.

Layout figures come from the final layouts of runs ``route-tile-3`` and ``route-top-9``.
Sign-off figures come from the release runs of ``route-tile-3`` and ``route-top-9``, the whole sign-off runs of those layouts at the release bars, recorded in Sign-off of the routed levels.
Every check of those runs passed but the top's comparison with the committed record of its main figures, which the new layout had moved and which was renewed after the runs.
The project's own figures come from the project's checks on ``route-tile-3`` and ``route-top-9``, recorded in Project checks on the final layouts.

Release 1.6
-----------

Release 1.6 mends four faults of the top in both grades (design review F1 to F4).
It is signed off at every level (tag ``v1.6``), and the release notes give its figures and what stays open.
Releases 1.4 and 1.5 have the first three, and release 1.4 has the fourth, which the 120 MHz grade of release 1.5 does not have.
Nothing changes at the pins or in the timing budgets of either grade.
The 104 MHz top is laid out afresh over release 1.3's low-power tile, on release 1.4's outline, pins and pin order, and the 120 MHz top is laid out again over release 1.5's tile of the grade.
Replace the top's views, with its GDS, netlists, SPEF and SDF, and keep the tile's.
The top's cells are placed afresh and its scan chains are stitched again by location, so the chip's scan patterns must be made again for the top.

The chip sees these differences at a reset, with edge 1 the ``clk`` edge at which the reset acts:

* A trigger that the port samples before the fall of ``reg_rst_n`` is set up with the configuration from before the reset, and its emission runs and completes as usual. One sampled between the fall and edge 1 may be set up or refused, and from edge 1 on the configuration is at its defaults with ``CTRL.arm`` low and triggers are ignored. The interface gives the outcome under Requests that meet.
* After the fall of ``reg_rst_n``, ``reg_clk`` may give a whole pulse at edge 1 while ``reg_phase`` is already low. The register domain is held in reset during that pulse, and its AXI ready outputs stay low.
* A reset that falls while a ``COEF`` access is outstanding puts no write on another word in either grade, so the chip need not hold off either reset while software has a ``COEF`` access outstanding. With ``test_mode`` high the rule does not hold (design review G6).

``make handoff`` collects the 104 MHz grade's package in ``build/handoff/release-1.6`` and ``make handoff-120`` the 120 MHz grade's in ``build/handoff/release-1.6-120``, each with the files listed under Release 1.5.
``make handoff-1.4`` collects the package of release 1.4.

Release 1.5, the 120 MHz grade
------------------------------

Release 1.5 is a 120 MHz grade of release 1.4 for a front end that digitizes at 15 MS/s, with 8 cycles per sample period as before.
In functional mode its ports, register map and behaviour in each cycle are release 1.4's, and the chip sees new clocks, port budgets and reset bounds.
The changes inside the block are set out in the specification's Speed grades section.
Release 1.4 stays released as the 104 MHz grade.

The outlines are release 1.0's, and the pins, the pin order and the macro names are release 1.4's, so the grade drops into the place of release 1.4 in the chip.
Both levels are new layouts.
Replace every view of both levels, with the GDS, netlists, SPEF and SDF.
The scan chains are stitched again by location, and the chip's scan patterns must be made again for the grade.

.. list-table:: Clocks of release 1.5
   :header-rows: 1

   * - clock
     - mode
     - period
     - frequency
   * - ``clk``
     - func
     - 8.333 ns
     - 120 MHz
   * - ``reg_clk``
     - func
     - 16.667 ns, every second ``clk`` edge
     - 60 MHz
   * - ``clk``
     - shift
     - 40 ns
     - 25 MHz

``reg_clk`` is divided from ``clk`` as under Clocks, and ``reg_phase`` marks its edges as before.
The grade's constraints keep release 1.4's clock uncertainty and derates.
The banks' read ports and the coefficient memory are clocked 0.8 ns early from a point of the block's clock tree.
These early read clocks lie inside the block and need nothing from the chip, which drives only ``clk`` at its pin.

The budgets are release 1.4's at the same share of the period, and they count from the mean clock arrival at the block's port registers, as under Port timing.

.. list-table:: Budgets of ``mbf_top`` in func, release 1.5
   :header-rows: 1
   :widths: 34 10 12 12 12 20

   * - ports
     - edge
     - clock
     - input (ns)
     - output (ns)
     - note
   * - ``smp_valid``, ``smp_data``
     - west
     - ``clk``
     - 3.727
     -
     -
   * - ``trig_valid``, ``trig_index``
     - north
     - ``clk``
     - 2.947
     -
     -
   * - ``out_ready``
     - east
     - ``clk``
     - 4.160
     -
     -
   * - ``out_valid``, ``out_data``
     - east
     - ``clk``
     -
     - 4.160
     -
   * - AXI inputs
     - north
     - ``reg_clk``
     - 6.673
     -
     -
   * - AXI outputs
     - north
     - ``reg_clk``
     -
     - 6.673
     -
   * - ``reg_phase``
     - north
     - ``clk``
     -
     - 6.673
     -
   * - ``scan_in``, ``scan_out``
     - south
     - ``clk``
     - 4.167
     - 4.167
     - idle in func
   * - ``rst_n``, ``reg_rst_n``
     - north
     -
     -
     -
     - 8.333 to the synchronizers
   * - ``scan_en``, ``test_mode``
     - south
     -
     -
     -
     - held at 0

In shift every port has 10.0 ns in and out against ``clk`` at 40 ns, as in release 1.4.
The tile's budgets matter only when the tile is timed alone, and they are given in the specification's Speed grades section and in the tile's hand-off SDC.

The reset rules of Resets and test mode hold for the grade with its own bounds T_a and T_o, which the specification's Speed grades section gives, and with the periods above.

.. list-table:: Reset timing of release 1.5
   :header-rows: 1
   :widths: 40 60

   * - rule
     - value
   * - a fall reaches every register of its domain (T_a)
     - the grade's T_a, at every corner
   * - a fall brings the domain's outputs to their reset values (T_o)
     - the grade's T_o, for ``out_valid``, ``reg_phase`` and the AXI ready outputs
   * - edge at which a fall acts
     - the first ``clk`` edge at least T_a after it
   * - transfers that the chip must not take
     - at an edge less than T_o plus the port's output budget after the fall, at most the acting edge and the one before it
   * - shortest pulse
     - one period of the domain's clock, ``clk`` for ``rst_n`` and ``reg_clk`` for ``reg_rst_n``
   * - rise seen at an edge
     - when it comes at least half a ``clk`` period before that edge, and at that edge or the next otherwise
   * - pin drive
     - as for the other inputs, ``sg13g2_buf_4``

A falling ``reg_rst_n`` still clears ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` without a clock edge.
With ``test_mode`` low the address ready of a ``COEF`` access follows the synchronized core state, and only with ``test_mode`` high does a falling ``rst_n`` clear it at once.

The grade's package holds the same files as release 1.4's, one folder for each level under the names ``mbf_tile`` and ``mbf_top``:

* the GDS and the LEF
* the Liberty views at the slow, typical and fast corners
* the final netlist without supplies, the netlist with supplies and the simulation netlist
* the SPEF and the SDF of each corner
* the hand-off SDC of both modes
* ``MANIFEST.rst`` and ``MANIFEST.csv``

``make handoff-checks-120`` and ``make handoff-sim-120`` check the grade's package as ``make handoff-checks`` and ``make handoff-sim`` check the 104 MHz grade's.

The grade's figures come from the release run of ``make signoff`` in a clean checkout of commit 2baf776 (tag ``v1.5``) on its layouts (the tile of ``grade120-route-2`` and the top of ``grade120-route-3``) and the project's checks there, which gave the record runs' figures, as the release notes give them.

.. list-table:: Figures of release 1.5
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - ``mbf_tile``
     - ``mbf_top``
   * - setup at the slow corner, 8.333 ns
     - +0.537 ns
     - +0.233 ns
   * - hold at the fast corner, func and shift
     - +0.081 ns
     - +0.072 ns
   * - power on the workload, typical corner
     - 10.99 mW
     - 65.01 mW, tiles included
   * - fall of ``rst_n`` to the last reset pin, slow and fast corner
     - 
     - 2.640 ns, 1.117 ns
   * - fall of ``reg_rst_n`` to the last reset pin, slow and fast corner
     - 
     - 3.621 ns, 1.511 ns
   * - fall of either pin to its outputs, slow corner
     - 
     - ``out_valid`` 3.181 ns, AXI ready outputs and ``reg_phase`` 2.391 ns at most
   * - static IR drop
     - 0.052%
     - 0.059%

Two behaviours differ from release 1.4's outside functional operation or at a reset's edge, and the chip should know them.
With ``test_mode`` high, the AXI ready outputs rise at the first ``reg_clk`` edge after a register reset's release, where release 1.4's rise with the release.
A reset that falls shortly before an edge while a ``COEF`` access is outstanding no longer puts a write on another word, as it can in release 1.4 (design review G2 and G5).
A register reset can still do so in releases 1.0 to 1.5 through a short ``reg_clk`` pulse (design review F3), and release 1.6 does not have that fault.
With ``test_mode`` high the rule does not hold in any release (design review G6).

Release 1.4
-----------

Release 1.4 states when each reset acts and keeps it by layout.
A fall of ``rst_n`` or ``reg_rst_n`` reaches every register of its domain within T_a of 4.0 ns, the four tiles' registers included, and brings the domain's outputs to their reset values within T_o of 4.8 ns, at every corner.
A fall at least T_a before a ``clk`` edge has acted at that edge, and a later fall acts at the following edge.
A transfer at an edge less than T_o plus the port's output budget after the fall, at most the acting edge and the one before it, may be incomplete, and the chip must not take it.
The rules, the shortest pulse of one period and the rise are set out under Resets below and in the specification's Reset timing.
The release of each reset keeps the cycle of release 1.0, and the block's function is release 1.1's.

The top is release 1.3's with ECO 3: the old repeaters of both reset networks were removed, the core and divider synchronizers moved beside the reset pins with a clock leaf of their own, and each domain got a balanced buffer tree.
The ports, pins, pin order, outline, SRAMs, tiles and every cell outside the networks keep their places, and the tile and its views are release 1.3's.
Replace the top's views, with its GDS, netlists, SPEF and SDF.
The top's scan chains keep their order, and the synchronizers stay on them.

In releases 1.0 to 1.4 a core reset that falls shortly before an edge while setup reads the coefficient memory, or a register reset that falls shortly before a ``reg_clk`` edge, can put an outstanding ``COEF`` write on another word (design review G2 and G5).
With those releases the chip should assert neither reset while software has a ``COEF`` access outstanding.

.. list-table:: Figures that change, release 1.3 (``lp-top-2``) and release 1.4 (``eco3-top-2``)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - fall of ``rst_n`` to the last core reset pin, slow and fast corner
     - 12.014 ns, 5.026 ns
     - 3.003 ns, 1.319 ns
   * - fall of ``rst_n`` to ``out_valid``, slow corner
     - 11.762 ns
     - 3.297 ns
   * - fall of ``reg_rst_n`` to the last register reset pin, slow and fast corner
     - 7.860 ns, 3.096 ns
     - 2.854 ns, 1.221 ns
   * - fall of ``reg_rst_n`` to the AXI ready outputs and ``reg_phase``, slow corner
     - 4.339 ns
     - 3.615 ns
   * - top setup slack, slow corner, and flat setup
     - +0.293 ns, +0.291 ns
     - +0.404 ns, +0.328 ns
   * - top hold slack, fast corner, func and shift, and flat hold
     - +0.067 ns, +0.054 ns inside a tile
     - +0.068 ns, +0.054 ns inside a tile
   * - top power on the workload, typical corner, four tiles included
     - 55.23 mW
     - 55.30 mW
   * - idle power ratio (estimate)
     - 7.12%
     - 7.24%
   * - top cells placed, cell area
     - 23,846, 413,444 um2
     - 23,906, 422,300 um2

The release 1.4 figures come from the whole sign-off run of ``eco3-top-2``, the project's checks and the reset assertion check on it (runs/eco3-top-2.rst).

Release 1.3
-----------

Release 1.3 is a drop-in: it replaces the tile with a low-power tile of the same macro name, ``mbf_tile``, and the same outline, pins, pin order, supplies and port timing budgets, and it keeps the top of release 1.2, its netlist, cells and wires.
In functional mode the tile behaves at its ports in every cycle as release 1.0's tile does, so the block behaves at its ports as release 1.2 does.
Inside, the tile's delay state holds each element's second-order step apart and keeps its shared write path off the registers that are not written, as the specification's Low-power tile section sets out.
Replace every view of both levels, with the GDS, netlists, SPEF and SDF.

The tile's views, SPEF and SDF, and the top's, come from an extraction of the final DEF that equals sign-off's.
The views of releases 1.0 to 1.2 came from the layout tool's own extraction, which held 3.7% more wire capacitance.
The tile's scan chains keep their lengths (2,203 and 2,202 flops) but are stitched in a new order, so the chip's scan patterns must be made again for the new tile.
The top's LEF holds release 1.2's lines in another order, because the top was read again from its DEF.

.. list-table:: Figures that change, release 1.2 (``route-tile-3``, ``eco2-top-1``) and release 1.3 (``route-tile-lp-2``, ``lp-top-2``)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - tile power on the workload, typical corner
     - 12.53 mW
     - 9.47 mW
   * - top power on the workload, typical corner, four tiles included
     - 67.47 mW
     - 55.23 mW
   * - idle power ratio (estimate)
     - 6.18%
     - 7.12%
   * - tile utilization and cell area
     - 51.9%, 398,154 um2
     - 53.3%, 409,042 um2
   * - tile setup slack, slow corner
     - +1.825 ns
     - +1.422 ns
   * - tile hold slack, fast corner
     - +0.050 ns
     - +0.054 ns
   * - tile clock insertion, mean at the registers, slow and fast
     - 1.551 ns, 0.648 ns
     - 1.611 ns, 0.673 ns
   * - ``rst_n`` setup in the tile's slow view
     - 0.684 ns
     - -0.783 ns
   * - top setup slack, slow corner, and flat setup
     - +0.293 ns, +0.291 ns
     - +0.293 ns, +0.291 ns
   * - top hold slack, fast corner, func and shift, and flat hold
     - +0.067 ns, +0.067 ns
     - +0.067 ns, +0.054 ns inside a tile
   * - gates at 0.9 of an antenna limit or more, stricter check, whole block
     - 3 in the tile, up to 188.3
     - none

The release 1.3 figures come from the release run of ``make signoff`` in a clean checkout of commit 3bf7a87, which gave the working runs' figures, and the tile's insertion delays from its ``check-clocks``.

Release 1.2
-----------

Release 1.2 changes no function, port, pin, cell or placement of release 1.1.
ECO 2 routed 49 nets of the top again so that each long run reaches its gate through a jump to the next layer close to it, which leaves no gate of the top at 0.9 of an antenna limit or more in the stricter antenna check (run ``eco2-top-1``).
Every layer below Metal1 is unchanged.

The top's LEF differs from release 1.1's in the antenna areas of the twelve input pins whose nets were routed again (``scan_en``, ``scan_in[2]`` to ``scan_in[9]``, ``smp_valid``, ``test_mode`` and ``s_axi_wstrb[2]``), the Liberty views in their timing, and the func SDC in the register clock pin that its budgets stand against.
The shift SDC and the tile's views are release 1.1's.
Replace the top's views, with the GDS, netlists and SPEF.
The package also holds each level's netlist with supplies and its SDF, which Netlists with supplies and SDF below describes.

.. list-table:: Figures of the top that change, release 1.1 (``eco1-top-1``) and release 1.2 (``eco2-top-1``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - largest antenna ratio in the top, stricter check
     - 198.7
     - under 180
   * - setup slack, slow corner
     - +0.293 ns
     - +0.293 ns
   * - hold slack, fast corner, func and shift
     - +0.067 ns
     - +0.067 ns
   * - flat timing, setup and hold
     - +0.291 ns, +0.067 ns
     - +0.291 ns, +0.067 ns
   * - power on the workload, typical corner
     - 67.47 mW
     - 67.47 mW

The release 1.2 figures come from the ECO's whole sign-off run and from the project's checks on its layout, recorded in ECO 2 on the routed top, and the release run of ``make signoff`` in a clean checkout of the release commit gave the same.

Release 1.1
-----------

Release 1.1 adds the register ``WORDS_DROPPED`` at 0x000C, the count of output words dropped on overflow, and changes nothing else at the ports or in the register map.
The top was changed by ECO 1 on its routed layout, and the outline, pins, pin order, supplies, power grid, floorplan and every cell outside the change are those of release 1.0, as sign-off's frozen table holds.
The change added 723 cells and removed 465, all in the register interface at the north-west corner, and left every other cell where it was (run ``eco1-top-1``).

Every view of the top differs from release 1.0's: the LEF in the antenna areas of the AXI input pins, the Liberty views in their timing, and the hand-off SDC in the register clock pin that its budgets stand against.
Replace all of them, with the GDS, netlists and SPEF.

.. list-table:: Figures of the top that change, release 1.0 (``route-top-9``) and release 1.1 (``eco1-top-1``)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, slow corner, worst end
     - +0.339 ns, core reset to ``u_tile0/rst_n``
     - +0.293 ns, core reset recovery at the output queue
   * - hold slack, fast corner, func and shift
     - +0.067 ns
     - +0.067 ns
   * - flat timing, setup and hold
     - +0.337 ns, +0.067 ns
     - +0.291 ns, +0.067 ns
   * - power on the workload, typical corner
     - 67.38 mW
     - 67.47 mW
   * - idle power ratio (estimate)
     - 6.04%
     - 6.18%
   * - static IR drop, VDD
     - 0.055%
     - 0.056%
   * - clock skew at the top's registers, slow corner
     - 0.262 ns
     - 0.266 ns
   * - top's scan chain 0
     - 1,784 flops
     - 1,802 flops

The release 1.1 figures come from the ECO's whole sign-off run and from the project's checks on its layout, recorded in ECO 1 on the routed top.

Package
-------

``make handoff-1.4`` collects the package of release 1.4 in ``build/handoff/release-1.4``, one folder for each level, with ``MANIFEST.rst`` and ``MANIFEST.csv`` beside them.
It holds the files below and the views of Netlists with supplies and SDF.
``make handoff-1.3`` and ``make handoff-1.2`` collect those releases' packages with the same views, and ``make handoff-1.1`` and ``make handoff-1.0`` the packages of the earlier releases without them, each in ``build/handoff/release-N``.
The manifest gives each file's contents, size and SHA-256, the commit of the checkout and the layout session that wrote the file.
It also says whether each file is the one that the sign-off runs recorded as their input.
The target fails when a file is missing, empty, of the wrong kind or not the same as its source.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - file
     - contents
     - use
   * - ``LEVEL.gds``
     - layout, the top's with the tiles and memories merged in
     - stream-out of the chip
   * - ``LEVEL.lef``
     - abstract with outline, pins, supply straps and obstructions
     - placement and routing of the chip
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at each corner, for both modes, written from that corner's own extraction
     - timing of the chip
   * - ``LEVEL.v``
     - final netlist, every cell with a signal pin, antenna diodes included, without supplies
     - timing of the block from its parasitics
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed nets at each corner, the extraction that the corner's Liberty view was written from
     - timing of the block from its parasitics
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - hand-off SDC, the constraints that the block was closed to as read on the final layout
     - timing of the block from its parasitics
   * - ``LEVEL_sim.v``
     - netlist without fill, decap, tap and antenna-diode cells
     - gate-level simulation with the kit's cell and memory models

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - cells
     - memories
     - parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum RC
   * - typical
     - 1.2 V, 25 C
     - 1.2 V, 25 C
     - nominal RC
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - minimum RC

The repository holds committed copies of each level's abstract, Liberty views and hand-off SDC in ``views/``.
Each level's sign-off run holds them equal to the files that its layout has just built, the Liberty views within 1%, so the committed copies and the package agree.

The Liberty views were written from the layout's own constraints, in which ``scan_en`` and ``test_mode`` are free.
One view for each corner therefore serves both modes, and the chip's constraints choose the mode by case analysis.
Each corner's view comes from that corner's own extraction of the routed layout, made with the kit's rules and via resistances.
In release 1.3 that extraction is made from the final DEF as sign-off makes it, and its SPEF equals sign-off's.
In releases 1.0 to 1.2 the layout tool's own extraction was used, which holds 3.7% more wire capacitance than sign-off's in the tile, so those views are slightly pessimistic on long paths (Known limits).
The views carry the block's clock tree as clock-tree path arcs, so the chip adds no latency of its own at the block's clock pin.
The project's views check compares every port arc of the slow and fast views with the final netlist timed on its SPEF, at two sets of input slopes and output loads, and allows 5 ps plus 2% of the netlist's figure.
The largest difference is 9.8 ps of 21.4 ps allowed in the tile, on the setup of ``coef_apod[1]``, and 39.7 ps of 45.7 ps in the top, on the hold of ``s_axi_wvalid``, both at the slow corner (``check-views``, the project's checks on ``route-tile-3`` and ``route-top-9``).

The hand-off SDC of each mode is the committed constraints as the timer reads them on the final layout at the slow corner.
Its port budgets stand against a register clock pin of the built tree (see Port timing), so it needs no file or procedure of the project's.

The top's views stand alone.
Timing the top from its netlist also needs the tile's Liberty view at the same corner and the memories' views from the kit, and simulating it needs the tile's simulation netlist.
These are in the tile's folder and are not repeated in the top's.

Netlists with supplies and SDF
------------------------------

The package of release 1.2 adds two views to each level, for the chip's power-aware checks and for timing and simulation without extraction.
``make handoff`` collects it in ``build/handoff/release-1.2`` from the tile of release 1.0 and the top after ECO 2.
``HANDOFF_TOP_VARIANT`` names another flow variant of the top to pack in its place.
The figures below come from the package with ECO 2's top (``eco2-top-1``) and the tile of ``route-tile-3``, and the package with ECO 1's top gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - file
     - contents
     - use
   * - ``LEVEL_supply.v``
     - the final netlist with ``VDD`` and ``VSS`` as ports and every supply pin of every cell, memory and tile connected
     - power-aware checks and LVS of the chip
   * - ``LEVEL_slow.sdf``, ``LEVEL_typ.sdf``, ``LEVEL_fast.sdf``
     - delays and timing checks of every cell and net at one corner, in ns with ``/`` as the divider
     - timing of the block without parasitics, and simulation with delays

The netlist with supplies is ``LEVEL.v`` with the supply connections added, so the two list the same cells and nets.
The memories' ``VDD!`` and ``VDDARRAY!`` are connected to ``VDD`` and their ``VSS!`` to ``VSS``, as under Supplies.

Each SDF comes from the same extraction as the Liberty view and the SPEF of its corner, and it is written in a session of its own, because a session with several corners loaded gives every corner's file the slow delays.
The inputs are driven by ``sg13g2_buf_4`` and the outputs carry 20 fF, as in the hand-off SDC.
Each delay has one value, given as the minimum and the maximum of its triple.
The arcs from a reset pin to a flop's output, which static timing does not use, are written too, so that a simulation sees a reset reach the outputs.
The top's SDF times each tile at its pins from the tile's Liberty view, in the same way as the top's Liberty view.

The chip's timer reads ``LEVEL.v`` with the kit's Liberty views of the corner, and for the top also the memories' and the tile's, then the SDF and the hand-off SDC of the mode, without the SPEF.
A simulation of the top takes ``mbf_top_sim.v`` with ``mbf_tile_sim.v`` and the kit's cell and memory models, the top's SDF on the top's instance and the tile's SDF on each of ``u_tile0`` to ``u_tile3``.
The tile's pin entries in the top's SDF must then be left out, because the tile is simulated from its own netlist and SDF.
A simulator that also times the tile at its pins from those entries counts the tile twice, and the one used here then delayed the tile's clock by 0.4 ns at the fast corner and produced hold races that no timer finds.
Left out with them are the wires from the top into the tile pins (456), which hold a few ps each.
The simulation netlists have no antenna diodes, so the wires to them in the SDF (541 in the top and 19 in each tile) find no pin, which changes no delay.

Checks
~~~~~~

``make handoff-checks`` compares each netlist with supplies with the final netlist and with the LEF of every cell, memory and tile, and times each level's final netlist on each SDF in both modes.
Every supply pin was connected to the net of its kind, and no connection but the supplies differs from the final netlist.
The figures below are those of release 1.3's package, and release 1.2's are in the release notes.

.. list-table:: Netlists with supplies (``check-supply``)
   :header-rows: 1

   * - level
     - instances
     - supply pins connected
     - not connected
   * - ``mbf_tile``
     - 17,649 cells
     - 35,298
     - 0
   * - ``mbf_top``
     - 23,846 cells, 9 memories, 4 tiles
     - 47,692 on cells, 27 on memories, 8 on tiles
     - 0

Every delay arc and timing check of each level was annotated from the SDF at every corner: 124,121 arcs and 44,335 checks in the tile, 132,469 arcs and 42,313 checks in the top.
The check holds the worst slacks within 5 ps plus 2% of the figures of the sign-off runs, the tolerance of the views check.
The tile meets it in all six runs, within 0.7 ps at the slow corner, and the top in five of six.

.. list-table:: Worst slack on the SDF against sign-off (``check-sdf``), in ns
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, SDF
     - setup, sign-off
     - hold, SDF
     - hold, sign-off
   * - ``mbf_tile``
     - func
     - slow
     - 1.4213
     - 1.4217
     - 0.2271
     - 0.2276
   * - ``mbf_tile``
     - func
     - typical
     - 3.6660
     - 3.7356
     - 0.1186
     - 0.1186
   * - ``mbf_tile``
     - func
     - fast
     - 3.9964
     - 4.0475
     - 0.0541
     - 0.0540
   * - ``mbf_tile``
     - shift
     - slow
     - 25.6677
     - 25.6697
     - 0.2271
     - 0.2277
   * - ``mbf_top``
     - func
     - slow
     - 0.2904
     - 0.2929
     - 0.2266
     - 0.2265
   * - ``mbf_top``
     - func
     - typical
     - 0.8566
     - 0.8961
     - 0.1263
     - 0.1262
   * - ``mbf_top``
     - func
     - fast
     - 1.1349
     - 1.1545
     - 0.0672
     - 0.0671
   * - ``mbf_top``
     - shift
     - slow
     - 14.5394
     - 14.8327
     - 0.2266
     - 0.2265

The top's func mode at the typical corner misses by 39.5 ps, on the output ``s_axi_awready`` of the register port, whose budget stands against the ``reg_clk`` pin of a register.
The timer of the check, the layout tool's, gives that pin 1.7901 ns of clock latency from the SDF, where OpenSTA gives 1.8379 ns from the same netlist, SDF and SDC, and a worst slack of +0.9044 ns, as sign-off's +0.8961 ns and OpenSTA's +0.9043 ns from the SPEF.
The difference therefore lies in how the check's timer carries the divided clock's latency through its clock gate, and not in the SDF.
Those figures come from the path timed by hand in both timers in the working tree at commit 3a0bb3e, and tools/sdf_timing_excerpt.txt holds the lines.

``make handoff-sim`` runs one test of the bench, the short ``idle`` unless ``SDF_SIM_TEST`` names another, on the simulation netlists of the top and its tiles with the SDF of the slow and of the fast corner, and ``make handoff-sim-all`` runs all twelve tests that way, one log each.
A run passes when the bench passes, each SDF matches all its cells, and no timing check is violated after the release of the bench's start-up reset.
From release 1.4 the bench prints each reset's fall and the edge at which it acts, and a violation whose edge lies in that window, up to the acting edge plus 4 ns of clock insertion, is counted apart and not failed, because the specification leaves those edges free (scripts/sdf_violations.py).

.. list-table:: Simulation with the SDF (``make handoff-sim-all``, release 1.4's package, ``eco3-top-2`` with ``route-tile-lp-2``)
   :header-rows: 1

   * - test
     - slow corner
     - fast corner
     - violations in reset windows, slow and fast
   * - ``workload``
     - passed, 294 s
     - passed, 263 s
     - none
   * - ``idle``
     - passed, 5 s
     - passed, 4 s
     - none
   * - ``wrap``
     - passed, 290 s
     - passed, 263 s
     - none
   * - ``back_to_back``
     - passed, 423 s
     - passed, 387 s
     - none
   * - ``max_delay``
     - passed, 481 s
     - passed, 466 s
     - none
   * - ``config_mid_frame``
     - passed, 539 s
     - passed, 510 s
     - 12 in 2 of 5 windows, none
   * - ``coef_reset``
     - passed, 50 s
     - passed, 47 s
     - 667 in 86 of 178 windows, 441 in 79
   * - ``core_reset``
     - passed, 485 s
     - passed, 451 s
     - 37 in 3 of 48 windows, 13 in 3
   * - ``reg_reset``
     - passed, 141 s
     - passed, 123 s
     - 3 in 1 of 27 windows, 2 in 1
   * - ``backpressure``
     - passed, 634 s
     - passed, 563 s
     - 47 in 2 of 8 windows, 12 in 2
   * - ``frames``
     - passed, 761 s
     - passed, 717 s
     - none
   * - ``vectors``
     - passed, 253 s
     - passed, 228 s
     - none

No run violated a timing check outside a reset window after the start-up reset.
The violations inside the windows are setup checks of registers whose data inputs change as registers before them are cleared in the last nanoseconds before an edge, which the specification leaves free, and a register with a reset is cleared again within T_a.
The runs took one thread each, six side by side, on the working layouts, whose DEF, netlists and SDF equal those that the release run of ``make signoff`` built.
Release 1.3's package, recorded below, failed ``backpressure`` at both corners.
Release 1.4's bench fails it too: on that package at the slow corner ``out_valid`` is still 1 at 4.8 ns after the fall of the same core reset (886,989,300 ps, a run of 595 s).
Before that release, at 2 ns plus 36.37 periods, the registers leave their unknown state and the bench asserts the reset between edges, and the checks fire on those transitions.

.. list-table:: Simulation with the SDF (``make handoff-sim``, release 1.3's package, ``lp-top-2`` with ``route-tile-lp-2``)
   :header-rows: 1

   * - test
     - corner
     - result
     - timing checks violated after the start-up reset
   * - ``idle``
     - slow
     - passed
     - none
   * - ``idle``
     - fast
     - passed
     - none
   * - ``backpressure``
     - slow
     - failed after 887 of its 888 us: ``out_valid`` still high at the bench's first sample after a core reset's assertion
     - none
   * - ``backpressure``
     - fast
     - failed after 887 us: ``WORDS_DROPPED`` reads 0x32 where the bench expects 0x31
     - three setup checks, of ``u_compound.done[2]`` and two ``u_regs.patch_position`` flops, at that reset

Up to that point the whole test, with its 11,850 delivered and 4,534 dropped words, matched the bench's model at both corners, and release 1.2's package failed at the same times in the same way.
Both failures come from the first of the two core resets in the test's last part, whose ``rst_n`` falls 1.25 ns before a ``clk`` edge while the output queue is full, and not from the second one, which the run never reaches.
The bench takes the reset as acting at that edge, and the specification sets no time by which ``rst_n`` must fall before it.
In the layout the fall of ``rst_n`` passes 24 buffers to the core reset synchronizer and, through its asynchronous clear, 55 more to the output queue at the east edge, 10.28 ns at the slow corner and 4.28 ns at the fast one, so the queue still shows ``out_valid`` after the edge at the slow corner, and at the fast corner the register port still counts a drop that the interface says is lost.
The constraints time ``rst_n`` only up to the synchronizers, and static timing does not follow an asynchronous clear, so no timing run covered this path.
This is a fault of the design, listed in Known limits with the fix that it needs.
The delays were summed from release 1.2's SDF, whose top and reset tree release 1.3 keeps.
The typical corner was not simulated, and the netlists with supplies were not run through LVS.

Outline and placement
---------------------

.. list-table:: Outlines of ``route-tile-3`` and ``route-top-9``
   :header-rows: 1

   * - level
     - outline (um)
     - area (mm2)
     - core (um)
     - core origin (um)
     - placed
   * - ``mbf_tile``
     - 895.20 x 899.64
     - 0.805
     - 875.04 x 876.96
     - 10.08, 11.34
     - four times in the top, R0
   * - ``mbf_top``
     - 4862.40 x 2434.32
     - 11.837
     - 4822.08 x 2388.96
     - 20.16, 22.68
     - once in the chip, R0

The origin of each level is its lower-left corner, and both outlines are whole multiples of the cell site (0.48 x 3.78 um).
The abstracts carry no symmetry statement.
The top was laid out to stand north up, with the samples entering from the west, the output leaving to the east and the register port on the north edge.

Pins
----

The pin positions were read from the abstract LEF of each level, written by the views step of ``route-tile-3`` and ``route-top-9`` and committed in ``views/``.
They follow the pin placement of the floorplan scripts (``flow/mbf_tile/floorplan.tcl`` and ``flow/mbf_top/pins.tcl``).
A position is the centre of the pin shape along its edge, measured from the block's origin.
Signal pins are 0.20 x 0.72 um on Metal2 at the north and south edges and 0.72 x 0.20 um on Metal3 at the east and west edges.
They lie on the block's tracks, which run from the origin at 0.48 um in x and 0.42 um in y.
Pins are listed in order along the edge, from west to east or from south to north, and a bus starts with bit 0.

.. list-table:: Pins of ``mbf_top``
   :header-rows: 1
   :widths: 9 9 46 12 12 12

   * - edge
     - layer
     - pins in order
     - first (um)
     - last (um)
     - pitch (um)
   * - north
     - Metal2
     - ``trig_valid``, ``trig_index``, ``reg_phase``, ``s_axi_awaddr``, ``s_axi_awready``, ``s_axi_awvalid``, ``s_axi_wdata``, ``s_axi_wready``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_araddr``, ``s_axi_arready``, ``s_axi_arvalid``, ``s_axi_rdata``, ``s_axi_rready``, ``s_axi_rresp``, ``s_axi_rvalid``
     - 30.72
     - 794.88
     - 6.24 to 6.72
   * - north
     - Metal2
     - ``clk``, ``rst_n``, ``reg_rst_n``
     - 2421.12
     - 2441.28
     - 10.08
   * - east
     - Metal3
     - ``out_valid``, ``out_data``, ``out_ready``
     - 1486.38
     - 1665.72
     - 5.04 to 5.46
   * - south
     - Metal2
     - ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``, ``scan_out[1]``
     - 40.80
     - 100.80
     - 19.68 to 20.16
   * - south
     - Metal2
     - ``scan_in[2]``, ``scan_in[3]``, ``scan_out[2]``, ``scan_out[3]``
     - 914.40
     - 919.68
     - 1.44 to 1.92
   * - south
     - Metal2
     - ``scan_in[4]``, ``scan_in[5]``, ``scan_out[4]``, ``scan_out[5]``
     - 1834.56
     - 1839.84
     - 1.44 to 1.92
   * - south
     - Metal2
     - ``scan_in[6]``, ``scan_in[7]``, ``scan_out[6]``, ``scan_out[7]``, ``scan_en``, ``test_mode``
     - 2754.72
     - 2766.72
     - 1.44 to 4.80
   * - south
     - Metal2
     - ``scan_in[8]``, ``scan_in[9]``, ``scan_out[8]``, ``scan_out[9]``
     - 3674.88
     - 3680.16
     - 1.44 to 1.92
   * - west
     - Metal3
     - ``smp_valid``, ``smp_data``
     - 932.40
     - 1071.00
     - 1.68 to 2.10

.. list-table:: Pins of ``mbf_tile``, all on the north edge on Metal2
   :header-rows: 1
   :widths: 58 14 14 14

   * - pins in order
     - first (um)
     - last (um)
     - pitch (um)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 9.12
     - 36.00
     - 6.72
   * - ``coef_valid``, ``coef_index``, ``coef_apod``, ``coef_data``
     - 53.76
     - 304.32
     - 2.88 to 3.36
   * - ``wr_valid``, ``wr_first``, ``wr_data``
     - 340.32
     - 519.36
     - 8.16 to 8.64
   * - ``clk``, ``rst_n``, ``clk_en``
     - 554.88
     - 573.12
     - 9.12
   * - ``sum_valid``, ``sum_beam``, ``sum_data``, ``sum_range``
     - 752.16
     - 841.44
     - 6.24 to 6.72

The top has 259 signal pins and the tile 131, and each has the two supply pins below.

Supplies
--------

Each level has one supply pair, ``VDD`` and ``VSS``, at 1.2 V.
Inside the top the memories' ``VDD!`` and ``VDDARRAY!`` join ``VDD`` and their ``VSS!`` joins ``VSS``.
The supply pins are straps of the level's top supply layer, read from the same abstracts as the signal pins.
A strap's position below is its lower or left edge.

.. list-table:: Supply pins
   :header-rows: 1

   * - level
     - layer
     - straps
     - width (um)
     - pitch (um)
     - first strap (um)
     - extent (um)
   * - ``mbf_tile``
     - Metal5, horizontal
     - 19 ``VDD``, 20 ``VSS``
     - 3.00
     - 45.36
     - ``VSS`` at y 21.18, ``VDD`` at y 31.74
     - x 0 to 895.20
   * - ``mbf_top``
     - TopMetal1, vertical
     - 64 ``VDD``, 64 ``VSS``
     - 3.00
     - 75.60
     - ``VSS`` at x 32.26, ``VDD`` at x 45.26
     - y 22.05 to 2412.27

The top's TopMetal1 straps join the tiles' Metal5 straps where they cross, and reach the memories through Metal5 straps over them.
TopMetal2 is left to the chip, and the GDS of ``route-top-9`` holds no shape on it.
The chip feeds the block from TopMetal2 through TopVia2 where its straps cross the top's.
Sign-off took every strap of each net as an ideal supply, so the static drop given under Power holds only when the chip's grid reaches all 64 straps of each net.

Blockages
---------

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - region
     - meaning
   * - ``mbf_tile``
     - Metal1 to Metal5
     - whole outline
     - obstruction in the abstract, so the top routes over the tile only on TopMetal1
   * - ``mbf_top``
     - Metal1 to TopMetal1
     - whole outline
     - obstruction in the abstract
   * - ``mbf_top``
     - TopMetal2
     - none
     - free for the chip's wires and supply straps

Nothing of the chip is placed inside the top's outline.
Inside the top, the 24.96 um channels between the tiles are placement blockages and carry no signal, and the cell rows stop 12.6 um beside each macro and 7.56 um above and below it.

Clocks
------

``clk`` enters at the north edge and clocks every register of the block, the tiles and the memories.
The chip drives it at 104 MHz (9.615 ns) in func and at 25 MHz (40 ns) in shift.
Each tree is gated at its root by a clock gate whose test enable is ``scan_en``.
The table gives the mean clock arrival from ``clk`` at its pin to the port registers, which are the registers on the paths of each clock's ports.
The top has 157 of them on ``clk`` and 713 on ``reg_clk`` in func and 2,043 in shift, and the tile has 151.
The last two rows give the mean over all registers for comparison.

.. list-table:: Clock insertion delay (ns)
   :header-rows: 1
   :widths: 34 16 12 12 12 14

   * - registers
     - mode
     - slow
     - typical
     - fast
     - run
   * - ``clk``, the top's port registers
     - func
     - 2.909
     - 1.847
     - 1.250
     - sign-off, ``route-top-9``
   * - ``reg_clk``, the top's port registers
     - func
     - 2.964
     - 1.868
     - 1.252
     - sign-off, ``route-top-9``
   * - ``clk``, the top's port registers
     - shift
     - 2.921
     - 1.851
     - 1.251
     - sign-off, ``route-top-9``
   * - ``clk``, the tile's port registers
     - func and shift
     - 1.551
     - 0.976
     - 0.648
     - sign-off, ``route-tile-3``
   * - ``clk``, all 3,567 of the top
     - func
     - 2.921
     -
     - 1.251
     - ``check-clocks``
   * - ``clk``, all 21,187, top and tiles flat
     - func
     - 2.924
     -
     - 1.258
     - ``check-clocks``

The skew at the slow corner is 0.262 ns at the top and 0.125 ns in the tile (the release runs of ``route-tile-3`` and ``route-top-9``).
The ``check-clocks`` rows are from the project's checks on ``route-tile-3`` and ``route-top-9``.

``reg_clk`` is the output of a clock gate on ``clk`` whose enable is a toggle register, so its rising edges fall on every second ``clk`` edge (19.23 ns).
The AXI4-Lite port is timed on it.
``reg_phase`` is a ``clk`` register at the north edge that is high in the ``clk`` cycle that ends with a ``reg_clk`` edge.
A master on ``clk`` sets up its AXI inputs for those edges and samples the block's AXI outputs there.
While the register reset is asserted, ``reg_phase`` is low and ``reg_clk`` has no edges.
In release 1.6 ``reg_clk`` can still give a whole pulse at the ``clk`` edge at which the reset acts, while the register domain is held in reset.
In shift ``scan_en`` holds the divider's gate open as well, and ``reg_clk`` equals ``clk``.

Resets and test mode
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - resets
     - assertion
     - release
   * - ``rst_n``
     - the core, the tiles included
     - asynchronous, active low
     - two stages on ``clk``
   * - ``reg_rst_n``
     - the register domain and the clock divider
     - asynchronous, active low
     - two stages on ``reg_clk``, and on ``clk`` for the divider

At power-up both resets are asserted with ``test_mode`` and ``scan_en`` low.
``clk`` must run for the release, because each release passes a synchronizer.
The resets may be released together or in either order.
The project's reset check releases both together after 12 ``clk`` cycles and finds no unknown control output from 40 cycles later on.
The first cycle whose inputs each domain takes after its release is given in the specification under Resets.

A core reset alone stops the running emission and empties the output queue, and register accesses go on.
A register reset alone returns the configuration to its defaults with ``CTRL.arm`` low, and the running emission completes.
A falling ``reg_rst_n`` clears ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` without a clock edge.
With ``test_mode`` low the address ready of a ``COEF`` access follows the synchronized core state, and a ``COEF`` address is accepted up to edge 2 of a core reset's assertion, as the specification sets out under Resets.
Only with ``test_mode`` high does a falling ``rst_n`` clear it at once.
In func each reset pin reaches only its synchronizers through buffers, and the constraints bound that path at one ``clk`` period (9.615 ns) with no hold check.
From release 1.4 the project's reset assertion check times each fall on through the synchronizers' clear to every reset pin and to the outputs, because static timing does not follow a clear.

.. list-table:: Reset timing from release 1.4
   :header-rows: 1
   :widths: 40 60

   * - rule
     - value
   * - a fall reaches every register of its domain (T_a)
     - 4.0 ns, at every corner
   * - a fall brings the domain's outputs to their reset values (T_o)
     - 4.8 ns, for ``out_valid``, ``reg_phase`` and the AXI ready outputs
   * - edge at which a fall acts
     - the first ``clk`` edge at least T_a after it
   * - transfers that the chip must not take
     - at an edge less than T_o plus the port's output budget after the fall, at most the acting edge and the one before it
   * - shortest pulse
     - one period of the domain's clock, 9.615 ns for ``rst_n``, 19.23 ns for ``reg_rst_n``
   * - rise seen at an edge
     - when it comes at least 4.8 ns before that edge, and at that edge or the next otherwise
   * - pin drive
     - as for the other inputs, ``sg13g2_buf_4``

An event that an edge between the fall and the acting edge passes to another domain, such as a drop counted in ``WORDS_DROPPED``, may be seen once or not at all.

``test_mode`` bypasses the reset synchronizers, and the reset pins then act on the flops directly.
It is low in operation, and it may change only while both resets are asserted, because the switch can pulse a domain's reset.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers, and every input has a minimum delay of 0.
An input budget is the latest arrival after the clock edge at the mean register, and an output budget is the time taken outside the block before the next edge there.
At the top's pins at the slow corner, a sample input must therefore settle 4.3 + 2.909 = 7.209 ns after the ``clk`` edge at the ``clk`` pin.
Each input was timed as driven by ``sg13g2_buf_4`` and each output with a load of 20 fF, with at most 8 loads on a net.
The Liberty views take the chip's own drivers and loads instead, through their pin capacitances and delay tables.

.. list-table:: Budgets of ``mbf_top`` in func
   :header-rows: 1
   :widths: 34 10 12 12 12 20

   * - ports
     - edge
     - clock
     - input (ns)
     - output (ns)
     - note
   * - ``smp_valid``, ``smp_data``
     - west
     - ``clk``
     - 4.3
     -
     -
   * - ``trig_valid``, ``trig_index``
     - north
     - ``clk``
     - 3.4
     -
     -
   * - ``out_ready``
     - east
     - ``clk``
     - 4.8
     -
     -
   * - ``out_valid``, ``out_data``
     - east
     - ``clk``
     -
     - 4.8
     -
   * - AXI inputs
     - north
     - ``reg_clk``
     - 7.7
     -
     -
   * - AXI outputs
     - north
     - ``reg_clk``
     -
     - 7.7
     -
   * - ``reg_phase``
     - north
     - ``clk``
     -
     - 7.7
     -
   * - ``scan_in``, ``scan_out``
     - south
     - ``clk``
     - 4.8
     - 4.8
     - idle in func
   * - ``rst_n``, ``reg_rst_n``
     - north
     -
     -
     -
     - 9.615 to the synchronizers
   * - ``scan_en``, ``test_mode``
     - south
     -
     -
     -
     - held at 0

In shift every port has 10.0 ns in and out against ``clk`` at 40 ns, and ``scan_en`` and ``test_mode`` are held at 1.
At these budgets the top's worst setup slack is +0.339 ns at the slow corner and its worst hold slack +0.067 ns at the fast corner, in both modes (sign-off, ``route-top-9``).
Timed flat, with the tile's netlist in all four places, they are +0.337 ns and +0.067 ns (``check-timing``, the project's checks on ``route-tile-3`` and ``route-top-9``).

The hand-off SDC gives each budget with ``-reference_pin`` at one register clock pin, chosen at the slow corner as the register nearest the mean arrival of its clock.

.. list-table:: Reference pins of the hand-off SDC
   :header-rows: 1
   :widths: 14 16 12 58

   * - level
     - mode
     - clock
     - reference pin
   * - ``mbf_top``
     - func
     - ``clk``
     - ``u_compound.read_capture[6][15]$_DFF_P_/CLK``
   * - ``mbf_top``
     - func
     - ``reg_clk``
     - ``u_regs.source_position[318]$_DFFE_PN0P_/CLK``
   * - ``mbf_top``
     - shift
     - ``clk``
     - ``u_compound.write_address[0][3]$_DFFE_PP_/CLK``
   * - ``mbf_tile``
     - func and shift
     - ``clk``
     - ``u_delay_state.g_group[7].entries[225]$_DFF_P_/CLK``

.. list-table:: Paths from input to output of ``mbf_top``
   :header-rows: 1

   * - from
     - to
     - reason
   * - ``s_axi_awaddr[15]``
     - ``s_axi_awready``
     - A ``COEF`` write address is refused during a core reset.
   * - ``s_axi_araddr[15]``
     - ``s_axi_arready``
     - A ``COEF`` read address is refused during a core reset.
   * - ``rst_n``, ``reg_rst_n``
     - ``s_axi_awready``, ``s_axi_arready``
     - The resets assert asynchronously.
   * - ``reg_rst_n``
     - ``s_axi_wready``
     - The register reset asserts asynchronously.

The Liberty views carry these paths as combinational arcs.
The address paths take 1.0 to 3.2 ns over the tables of the slow view, and in func they are timed within the AXI budgets.

The tile is placed only inside the top, and its budgets were derived from the top's floorplan.
They matter to the chip only when the tile is timed alone.

.. list-table:: Budgets of ``mbf_tile`` in func
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
   * - ``wr_valid``, ``wr_first``, ``wr_data``
     - ``clk``
     - 1.5
     -
   * - ``coef_valid``, ``coef_index``, ``coef_data``, ``coef_apod``
     - ``clk``
     - 3.0
     -
   * - ``clk_en``, ``rst_n``
     - ``clk``
     - 3.0
     -
   * - ``sum_valid``, ``sum_beam``, ``sum_data``, ``sum_range``
     - ``clk``
     -
     - 4.5
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 4.8
     - 4.8

Scan
----

The block has ten scan chains of scan flops, two in the top logic and two in each tile, and the memories are not on them.
In shift ``scan_en`` and ``test_mode`` are high, both resets are held inactive, and ``clk`` runs at 25 MHz.
``scan_en`` is the test enable of every clock gate, so all gates are open while it is high, and it reaches the flops through a buffer tree.
A bit that enters ``scan_in[k]`` leaves ``scan_out[k]`` after exactly the chain's length of rising edges, and no chain inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - logic
     - length (flops)
   * - 0 and 1
     - the top
     - 1,784 and 1,783
   * - 2 and 3
     - ``u_tile0``
     - 2,203 and 2,202
   * - 4 and 5
     - ``u_tile1``
     - 2,203 and 2,202
   * - 6 and 7
     - ``u_tile2``
     - 2,203 and 2,202
   * - 8 and 9
     - ``u_tile3``
     - 2,203 and 2,202

The lengths were traced in the final DEF of each level and confirmed by a shift simulation of the final netlists that compared at least 96 bits of every chain (``check-scan``, the project's checks on ``route-tile-3`` and ``route-top-9``).
No sign-off mode covers a capture cycle, with ``scan_en`` low and ``test_mode`` high.
Its data paths are those of func, closed at 9.615 ns, and its resets come straight from the pins as in shift.

Power
-----

Power is given at the typical corner, where the supply is 1.2 V.
The current on ``VDD`` is the power over 1.2 V, and ``VSS`` returns the same current because the block has one supply pair.
``scripts/power_figures.py`` prints these tables from the sign-off reports and the project's power check, and it fails when a figure is missing.

.. list-table:: Power and rail current
   :header-rows: 1
   :widths: 18 12 12 14 44

   * - level
     - run
     - power (mW)
     - ``VDD``, ``VSS`` (mA)
     - source
   * - ``mbf_tile``
     - workload
     - 12.525
     - 10.438
     - sign-off, ``route-tile-3``
   * - ``mbf_tile``
     - idle
     - none
     -
     - The idle run exists only for the top with its tiles.
   * - ``mbf_top``
     - workload
     - 67.380
     - 56.150
     - sign-off, ``route-top-9``, of which 15.926 mW in the top's cells and 51.454 mW in the memories and the tiles, each tile counted at the 12.53 mW of its own run
   * - ``mbf_top``, flat
     - workload
     - 62.553
     - 52.128
     - ``check-power``, 60.541 mW in cells and 2.013 mW in memories
   * - ``mbf_top``, flat
     - idle
     - 3.664
     - 3.053
     - ``check-power``, 3.658 mW in cells and 0.006 mW in memories

The workload is the bench's sustained run (``+test=workload``), and idle has ``CTRL.arm`` low with the register port in use (``+test=idle``).
The flat figures time the top with the tile's netlist in all four places, and they give no split between the levels.
In the idle run the root clock gates of the four tiles, the compounding, the feeder and the output queue pass no clock edge, and the setup's gate passes 0.07% of the ``clk`` edges (``check-gating``).
The ``check-power`` and ``check-gating`` figures are from the project's checks on ``route-tile-3`` and ``route-top-9``.

.. list-table:: Static drop, 3% (36 mV) per rail
   :header-rows: 1

   * - level
     - rail
     - drop (%)
     - drop (mV)
     - limit (%)
     - share of the limit
     - share of 3%
   * - ``mbf_tile``
     - ``VDD``
     - 0.0413
     - 0.495
     - 1
     - 4.1%
     - 1.4%
   * - ``mbf_top``
     - ``VDD``
     - 0.0546
     - 0.655
     - 2
     - 2.7%
     - 1.8%
   * - both
     - ``VDD``
     - 0.0958
     - 1.150
     - 3
     -
     - 3.2%
   * - ``mbf_tile``
     - ``VSS``
     - 0.0396
     - 0.475
     - 1
     - 4.0%
     - 1.3%
   * - ``mbf_top``
     - ``VSS``
     - 0.0400
     - 0.480
     - 2
     - 2.0%
     - 1.3%
   * - both
     - ``VSS``
     - 0.0796
     - 0.955
     - 3
     -
     - 2.7%

Each level's drop is from its release run (``route-tile-3``, ``route-top-9``), static and with ideal supplies at its own supply pins.
A tile cell sees the sum of both levels, and the drop of the chip's grid up to the top's straps comes on top of that.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - limit
     - effect on the chip
   * - Release 1.0's top left a largest antenna ratio of 198.7 against the limit of 200. ECO 2 bridged every gate of the top at 180 or more, and release 1.3's tile has none, but the top's largest ratio is 179.9 in the router's model.
     - The block keeps a thin antenna margin in the top, and a wider one needs a new layout of the top with the tile diodes placed after the repair that follows global routing.
   * - The decks ran without the kit's extra rules, and density was not checked. The block holds no metal fill.
     - The chip's fill and its density check must cover the block's area.
   * - The idle power is an estimate from a simulation without delays at the typical corner, and it exists only flat.
     - Glitches are not counted, and the tile's own idle power is not known apart from the top's.
   * - The package holds no test patterns, and the packages of releases 1.0 and 1.1 hold no netlist with supplies and no SDF.
     - The scan patterns for the chains under Scan are made at the chip, and checks that need the new views take them from release 1.2.
   * - In releases 1.0 to 1.2, the layout's extraction, which the package's views, SPEF and SDF come from, gives the tile 3.7% more wire capacitance than sign-off's extraction. Release 1.3's equals sign-off's.
     - Timing from those packages is slightly pessimistic on long paths, by up to 78 ps of setup in the tile and 59 ps in the top's func mode. The sign-off figures remain those of the block.
   * - A core reset takes effect after the delay of the reset synchronizers' asynchronous clear and of the reset tree, 10.28 ns from ``rst_n`` to the output queue at the slow corner and 4.28 ns at the fast one, which no timing run covers.
     - ``out_valid`` can stay high past the first sample after ``rst_n`` falls at the slow corner, and a drop in the cycle that ends with the edge after ``rst_n`` falls can still be counted. A later release needs that path timed and bounded, a shorter and balanced reset tree, and a stated time before an edge by which ``rst_n`` must fall.
   * - The hand-off SDC places each port budget against a register clock pin chosen at the slow corner.
     - At another corner the chosen pin may arrive a little off the mean that sign-off counts from, so a budget can stand slightly off the one that sign-off timed there. The difference was not measured in a recorded run.
   * - Mutant 8 of the top survives, a tile's history count without reset.
     - None at the ports, because the first beat of an emission restarts the count before any sum.
   * - Mutant 13 of the top survives, the tiles' clock enable held on.
     - Power only, and ``check-gating`` tests the tiles' root gates in idle.
   * - Mutant 14 of the top survives, one register-file element written half a cycle early.
     - None at the ports, because the write still follows the element's last read.
   * - Mutant 30 of the top survives, lane 3's step adder taken during a later load of its group.
     - None at the ports, because no load follows lane 3's before the group is loaded again.
   * - Control mutant 98 of the top survives, the clear of the setup's AXI handshake stages removed.
     - None at the ports, which do not show that clear.
   * - The GDS is streamed again whenever the flow writes the DEF again, with new dates inside.
     - The manifest's sign-off column tells whether each delivered file is the one that sign-off judged, and a GDS that differs needs a sign-off run of its own before release.
