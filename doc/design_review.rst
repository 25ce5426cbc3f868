Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan.
They read it for ordinary operation, for limits, errors and mode changes, and for the budgets, and they reported only faults that they could show with a failing case.
The plan was then fixed, and the specification carries the fixes.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - With offsets 100 and 300 in one frame, depth 1898 of the second emission fell on word 150, because (1898 + 300) mod 2048 = 150. The deepest 300 periods of each emission were added onto its shallowest words.
     - The address is formed to 12 bits. A sum at 2,048 or beyond adds zero, but its word is still read and written. Each word is then output and cleared once.
     - ``+test=wrap``, ``+test=vectors``
   * - R2
     - high
     - A trigger in the first cycle after an emission's last beat let setup load new offsets while the last sums of patches 2 and 3 were still about 20 cycles from the compounding unit. Word 139 was output twice and word 99 never.
     - Triggers are accepted only after the 2,048th period, and setup changes offsets and coefficients only after the previous emission has drained, at most 32 cycles after the trigger. Setup ends near cycle 172 of 256. An early trigger is refused and flagged.
     - ``+test=back_to_back``
   * - R3
     - medium
     - With the reads of period n during the beats of period n+1 and an unregistered write port, element 0 was overwritten at the end of beat 0 and read again in cycle 1. At the largest delays 8 of the 32 reads per period took a sample of the wrong period.
     - The write port is registered one cycle behind the beat. Each element's reads then come before its next write, and ``HISTORY_DEPTH`` entries are enough.
     - ``+test=max_delay``
   * - R4
     - medium
     - A register reset at depth 1000 sent the default weights to the tiles for the rest of the emission, although the emission was to complete with its latched values. Writes to weights and source positions did the same.
     - Each accepted trigger copies geometry and weights into ``clk`` registers, and the weights go to the tiles with the coefficients. Register writes and a register reset take effect at the next trigger, and the coefficient memory keeps its contents.
     - ``+test=config_mid_frame``, ``+test=reg_reset``
   * - R5
     - medium
     - A core reset asserted within the 1.3 ns window around an AXI write edge of the coefficient memory could write undefined data, and nothing rewrites that word.
     - The macros' enable registers are reset synchronously, and their address and data registers have no reset. Case C4 below extends this to the whole input path of the coefficient memory.
     - ``+test=coef_reset``
   * - R6
     - medium
     - The macros' input hold is 0.9 to 1.0 ns at the slow corner (kit's Liberty views), and a register at the pin gives about 0.3 ns. About 300 register-fed pins missed hold by about 0.7 ns. The plan's cycle count and its input registers at every pin also disagreed on port B.
     - Port B takes its data from the adder and its address and enable from the same stage's register, and writes at edge 5. Paths from registers at the pins get about 0.8 ns of hold delay, repaired at the slow and fast corners.
     - sign-off slack check, hold in func at the slow and fast corners, at both levels
   * - R7
     - medium
     - A tile core sized at 52% of the first synthesis reaches 67 to 70% after the scan swap (+12%) and the clock tree and repair (+15 to 20%), and the top outline grows with it. The earlier top figure also gave 53%, not 52%.
     - Utilization is measured on the final layout. The tile core is sized from the scan-swapped netlist plus growth (about 1.12 mm2), and the top is about 14 mm2 (5,300 x 2,650 um).
     - ``scripts/check_floorplan.py`` on the placed and final layouts of both levels
   * - R8
     - low
     - A delay of 0.25 with a step of -0.5 wrapped to integer part 15 and read the oldest pair, an error of 6 samples.
     - The delay state carries a sign bit. A negative delay reads age 0 and sets the range flag.
     - ``+test=max_delay``
   * - R9
     - low
     - A row clock gate enabled once per period would drop writes, because each register-file row is written in 4 of the 8 beats of a period.
     - There is one gate per element, sixteen in all, each enabled once per period.
     - ``+test=workload``, ``+test=idle`` and the idle-power ratio from their windows
   * - R10
     - low
     - A divider reset by the core reset would stop ``reg_clk`` and the register port during a core reset.
     - The divider is reset only by the register reset, synchronized to ``clk``.
     - ``+test=core_reset``
   * - R11
     - low
     - The plan quoted an SRAM access time of 7.3 to 7.4 ns, but the kit's slow Liberty views give 7.41 to 7.71 ns.
     - The figure is corrected. Capturing the read data directly at the pins leaves about 1.2 ns.
     - sign-off slack check, setup in func at the slow corner
   * - R12
     - low
     - The locked cell ceilings are twice the estimates, and the size check allows 1.5 times the ceiling.
     - No change. The ceiling is twice each level's estimate because synthesis settings alone move the count by half. ``HISTORY_DEPTH`` keeps the count near the estimate, and the README reports it.
     - cell count at each synthesis, recorded in ``runs/``, and the sign-off size check

Second review
-------------

A second review of the plan worked four more cases through it.
Each held for the plan, and the specification now settles it as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - how the specification settles it
     - covered by
   * - C1
     - high
     - The plan did not define the first and last emission of a frame. With eight emissions, a refused trigger for index 7 followed by index 0 could add a new emission onto seven old ones, or leave them in the banks. A core reset after index 2 with ``arm`` set raised the same question at index 3.
     - Index 0 always starts a frame, copies ``last_index`` and selects zero in place of the stored words. The emission whose index equals the copied ``last_index`` outputs and clears. A trigger refused while armed, clearing ``arm`` and a core reset each break the frame, and only index 0 is accepted next. No output combines two frames.
     - ``+test=frames``, ``+test=back_to_back``, ``+test=core_reset``
   * - C2
     - high
     - The plan did not say when an emission opens, and the sample stream has no mark for beat 0. A source that kept ``smp_valid`` high through the gap would have its first accepted beat at beat 4 if the window opened at the end of setup near cycle 172, and all 2,048 periods would use the wrong delays without a flag.
     - The window opens at the first valid beat after setup has ended, and that beat is beat 0 of depth 0. The source keeps ``smp_valid`` low from the trigger through cycle 256. Such a source shows a non-zero ``BEATS_IGNORED``, because beats before the end of setup are counted.
     - ``+test=frames``, ``+test=workload``
   * - C3
     - medium
     - An AXI read of a coefficient word waiting behind setup could be lost when a core reset cleared setup's arbiter, and the register port then waited for an answer until a register reset. A new coefficient access during the core reset was undefined.
     - An accepted coefficient access is held in the register domain until the ``clk`` side has performed it. The arbiter takes it again after a core reset, and it completes. While the core is in reset, the address of a coefficient access is not accepted, and ordinary registers answer as usual.
     - ``+test=coef_reset``, ``+test=core_reset``
   * - C4
     - medium
     - An asynchronously asserted reset could clear the request, address and data of a coefficient write between ``clk`` edges, while the memory's enable register still captured 1. The macro would then write a mixture of old and cleared bits to a wrong word, and RTL simulation cannot show it.
     - No register on the coefficient memory's input path has an asynchronous reset. The request and enable registers are cleared synchronously from a reset registered on their clock, the address and data registers have no reset, and the memory's clock gate is open while its enable is set. A write in progress at either reset lands whole on its word or not at all.
     - ``+test=coef_reset`` for the contents after both resets, and ``scripts/coef_input_resets.tcl`` in CI for the structure on the top's netlist (52 registers, none with an asynchronous reset).

Review of the low-power tile
----------------------------

The delay-state change of release 1.3 was read by a reviewer who had no part in it and got only the requirements and the specification's data flow, number formats, patch tile and low-power tile sections.
The review worked loads, steps, resets, scan and the hold at zero through the change cycle by cycle.
The specification now settles each case as follows, and runs are named as in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - L1
     - medium
     - The section gave the a registers' lower clock gate only the load of its lane as enable. In scan shift that enable decodes shifting data, so the 512 a registers would miss shift edges and break their chains.
     - Every clock gate of the tile, the lower ones too, takes the scan enable as its test enable (``sg13g2_slgcp_1`` behind ``mbf_clock_gate``). The specification says so.
     - scan shift through every chain of both tiles and the top on the low-power pair (``make signoff-lp``)
   * - L2
     - medium
     - The lower gate adds a stage to the a registers' clock, so either the tile's insertion delay grows and the top of release 1.2 must be timed again with the new views, or the a registers capture late and lose hold.
     - The tree builder balances the new gates with the rest. The top over the new tile is judged again with the new views, and flat across both levels.
     - sign-off of ``mbf_tile_lp`` (hold +0.078 ns fast) and ``mbf_top_lp``, and the flat timing and clock checks on the pair
   * - L3
     - medium
     - The hold at zero needs a gate on each of 1,568 d and v inputs and 32 more clock gates, about 15,000 um2 in an outline that cannot grow, which takes utilization to about 54%.
     - Measured 11,700 um2 more cells and 53.4% utilization, inside the project's band of 50% to 54%, with no router violation. The README states the figure.
     - ``route-tile-lp-1``, the utilization check on the pair
   * - L4
     - medium
     - Bits that are equal in every group, such as the sign bits of v, never changed before, and the hold at zero makes them toggle twice a write whenever they are one. With a small negative v in every group of a lane, the hold on v could cost more than it saves.
     - The sign-off power check on the workload measures the hold at 1.645 mW saved net (9.466 mW with it, 11.110 mW without). A hold on the low-order bits alone might save more, and is not tried.
     - ``route-tile-lp-1`` and its scratch run of the first measure alone
   * - L5
     - low
     - The section did not say what drives the a registers. On the shared write path their inputs would still change every cycle.
     - They take the load data, which changes only during setup (0.34 input changes a microsecond on the workload). The specification says so.
     - power check of ``mbf_tile_lp``
   * - L6
     - low
     - The a registers save power only in steps, so the idle-to-workload ratio rises.
     - The idle-power check judges the ratio on the pair.
     - idle-power check on the low-power pair
   * - L7
     - low
     - With registers matched by name, a combinational proof of the a registers against release 1.0 meets states that only the RTL's assertions exclude.
     - Sign-off proves the new netlist against the new RTL. The new RTL is not proved against release 1.0's. The locked bench, which checks every port against the reference model in every cycle, judges the change, as do its mutants.
     - sign-off bench, coverage and mutants of ``mbf_tile_lp`` and ``mbf_top_lp``
   * - L8
     - low
     - If release 1.0 reset the delay state, the a registers would hold old values after a core reset where release 1.0 held zero.
     - The delay state has no reset in either release, and setup loads every element-sub-beam before its first step. The specification says so.
     - ``+test=core_reset``, ``+test=config_mid_frame``
   * - L9
     - low
     - The scan chains of a tile laid out again are stitched in a new order, so the scan outputs in shift differ from release 1.0's.
     - The claim of equal behaviour is for functional mode. The integration guide states that the chip's scan patterns must be generated again.
     - scan shift through every chain on the pair
   * - L10
     - low
     - Behaviour is claimed as release 1.0's, the RTL is release 1.1's and the top is release 1.2's, and the sign-off name differs from the module name.
     - Release 1.1 changes only the register interface, so its tile is release 1.0's. The module and macro stay ``mbf_tile`` and only the sign-off configuration is named ``mbf_tile_lp``.
     - the lock and design checks of ``mbf_tile_lp``
   * - L11 to L17
     - none
     - Loads of each lane of a group, loads of several groups in a row, the last load before the first step, a step with a negative a, the hold in the written cycle and the others, the lower gate's enable and glitches, and a core reset in mid-emission with a load in the first cycle after it all held.
     - None needed. The hold acts on the write path's output, which the review found necessary for a negative a.
     - ``+test=max_delay``, ``+test=core_reset``, ``+test=back_to_back``, ``+test=workload``

Review of the reset timing
--------------------------

Release 1.4 states when each reset acts and rebuilds both reset networks as ECO 3.
The specification's Resets section, with its new Reset timing, was read by a reviewer who had no part in it and got only the requirements, that section and a short account of the change.
The review worked falls at and near the bound, short pulses, a fall during a coefficient write, a core reset with words in the queue, a register reset alone, scan, the pins' drive and the corners through the text.
The design itself was not changed by the review, and no RTL changed in the release.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - E1
     - high, as reported
     - The request and enable registers of the coefficient memory were said to be cleared from a reset signal registered on their clock. Read as one register with an asynchronous clear, its fall is not aligned with an edge, and the enable could go unknown in a write.
     - No fault of the design: that signal passes a two-stage synchronizer on the register's clock, as the text now says. The text also no longer claims that every register is cleared at edge 1. Registers with an asynchronous reset are, and the synchronously cleared ones follow by edge 3.
     - ``+test=coef_reset`` and ``+test=reg_reset`` (resets during ``COEF`` writes, then read back), on the RTL and the SDF
   * - E2
     - high
     - A fall exactly T_a before an edge clears ``out_valid``'s register by that edge, but the pin follows after its clear-to-output delay, so the serializer can take a word whose bits are partly cleared.
     - A second bound, T_o of 4.8 ns, covers the outputs, and a transfer at an edge less than T_o plus the port's output budget after the fall is declared not to be taken. That covers at most the acting edge and the one before it, and such a word is one that the reset discards anyway.
     - the reset assertion check, which times ``out_valid``, ``reg_phase`` and the AXI ready outputs against T_o less 0.5 ns
   * - E3
     - medium, as reported, in releases 1.0 to 1.5
     - The register reset clears the divider's enable asynchronously, which could cut a ``reg_clk`` pulse short.
     - Fixed in release 1.6 (F3 below). ``reg_clk`` comes from the kit's gate ``sg13g2_slgcp_1``, whose latch is open while ``clk`` is low and closes at the rising ``clk`` edge, and whose output is ``clk`` AND the latched enable. A clear near the falling ``clk`` edge is harmless, because the gated clock falls with ``clk`` whatever the latch does. The case that fails is a clear that arrives at the rising edge at which ``reg_clk`` would pulse, where the latch closes as its input changes and can give a short or late pulse. From release 1.6 the divider is cleared at a ``clk`` edge and changes only just after a rising ``clk`` edge, and with ``test_mode`` low no reset can shorten or move a ``reg_clk`` pulse.
     - ``reg_clock_reset`` and the divider's edge assertion, from release 1.6
   * - E4
     - medium
     - The rise of a pin had no stated timing, so neither a bench nor the chip could tell which edge is edge 1, and the drive assumed for T_a was not stated.
     - A rise at least half a period before an edge is seen at that edge, and a later one at that edge or the next. The pins reach their synchronizers through buffers alone, which the fall passes within 1.1 ns at the slow corner, and the pins are driven like the other inputs.
     - the reset assertion check (arrival at the synchronizers), sign-off's recovery and removal checks in both modes
   * - E5
     - medium
     - Moving the synchronizers to an earlier clock leaf risks removal at the fast corner, and a delay for the shift mode on the pin's net would slow the functional assertion.
     - Sign-off times recovery and removal of every release path in both modes and corners. The final ECO places the synchronizers' leaf so that the shift mode needs no delay on the pins' nets, which an earlier run had (1.5 ns).
     - sign-off slack of ``mbf_top_eco3``, ``runs/eco3-top-1.rst`` and ``runs/eco3-top-2.rst``
   * - E6
     - medium
     - A ``COEF`` read held off during a core reset keeps ``arvalid`` high, so the master cannot read ``STATUS`` on that channel meanwhile.
     - No change in this release. The interface holds the address off with its ready output low since release 1.0, and the master waits for the core to leave reset.
     - ``+test=core_reset``
   * - E7
     - low
     - The sentence that a late fall may count an earlier edge as edge 1 reads against the rule that it acts at the following edge, and the register reset's edge 6 was counted ambiguously.
     - Both sentences are reworded: the register domain may see the core in reset one edge earlier, and the restart at edge 4 counts as the first ``reg_clk`` edge.
     - the bench's release checks, unchanged

The testbench follows the new rule with the changes below, each with the specification section that is its reason.
No other check was removed or loosened, the mutants that the bench caught in release 1.3 are caught again, and coverage is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - id
     - bench change and its reason
     - covered by
   * - T1
     - Each fall of ``rst_n`` and ``reg_rst_n`` acts at the first ``clk`` edge T_a (``+assertion_bound_ns``, 4.0 ns) or more after it. Before fall + T_o (``+output_bound_ns``, 4.8 ns) and before the acting edge, ``out_valid``, ``reg_phase`` and the AXI ready outputs may be low or as in steady operation. From the earlier of the two up to the release they must hold their reset values, checked at every sample and once at exactly fall + T_o. Specification, Reset timing.
     - every test with a reset
   * - T2
     - A ``WORDS_DROPPED`` count one higher, a drop passed on by an edge before the acting edge, is accepted and kept, and ``STATUS.overflow`` likewise. Specification, Reset timing (an event passed to another domain), and the interface's ``WORDS_DROPPED``.
     - ``+test=backpressure``, ``+test=core_reset``
   * - T3
     - Edge 1 of the core reset's assertion is the acting edge, and the register domain may see the core in reset one edge earlier. Specification, Resets.
     - ``+test=core_reset``, ``+test=coef_reset``
   * - T4
     - ``COEF`` accesses across the assertion run with early falls (7.2 ns before edge 1) and late falls (10 ps before the edge before it), 32 cases where there were 16. Specification, Resets.
     - ``+test=core_reset``
   * - T5
     - Four more register resets fall 0.1 ns after an edge, and ``reg_phase`` and the AXI ready outputs must be low at fall + T_o and at every sample from then on. Specification, Reset timing.
     - ``+test=reg_reset``
   * - T6
     - Reset pulses shorter than one period of the domain's clock fail as bench-sequence errors. Specification, Reset timing (shortest pulse).
     - every test with a reset
   * - T7
     - A word at an edge less than T_o + 4.8 ns after a core reset's fall is not checked, and an AW, W or AR handshake at an edge less than T_o + 7.7 ns after a register reset's fall is not taken and is presented again after the release. A B or R handshake there is cut off, and a ``COEF`` write whose response was shown before the fall must still be written. Specification, Reset timing (transfers that the chip must not take).
     - ``+test=coef_reset``
   * - T8
     - The bench prints each reset's fall and acting edge, and the runs with the SDF count a timing check violation whose edge lies in that window apart instead of failing on it. Specification, Reset timing (an edge in the window may or may not take effect).
     - ``make handoff-sim-all``, and the bad inputs of scripts/sdf_violations.py in ``make checks-cases``

The reset's freedoms are never used on the RTL, where a reset acts at its fall. Only the runs with the SDF exercise them, and a word or access that the bench leaves unchecked in a window is one that the reset discards anyway.
The ECO 1 bench patch, which is locked, still applies, and its comment on ``core_reset_in_drops`` still describes the rule before release 1.4.

Review of the 120 MHz grade
---------------------------

Release 1.5 adds a 120 MHz grade with changed RTL in setup, the square root, the register interface, the clock and reset unit and the memories' clocking.
A reviewer who had no part in the grade read the requirements, the specification's Speed grades section with the sections that it builds on, and the changed RTL against release 1.4's.
The review worked both sub-beams of one patch on one word, the last emission's clear, a setup at the bound, resets in the read pipeline and the register interface around both resets, cycle by cycle at the new depth and with the memories' read ports clocked early.
It ran the bench on the grade's RTL, simulations of its own with added delays, the reset assertion check and the register interface's proofs.
It found the four faults G1 to G4 below and showed none in the other cases.
A second reviewer, who had no part in the fix of G2, worked that fix through a core reset at each state of setup, short and long pulses, a register reset during window accesses, the first accesses after each release and the clock gates, and found the points that the G2 row gives, with G5 and G6.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - G1
     - high
     - On the grade's first complete layout the core reset reached its last reset pin 4.129 ns after the fall of ``rst_n`` at the slow corner, over T_a less the check's margin. Of that, 2.01 ns lay inside the tiles, in a chain of nine buffers behind each tile's ``rst_n``.
     - The tile's layout is repaired with ``rst_n`` arriving 7.0 ns after the mean clock arrival, which brought its own distribution to 0.37 ns. The top's reset stage holds ``scan_en`` at 0 and closes every end within reach, which it had left over its bounds. The last reset pin then asserted in 2.976 ns and ``out_valid`` in 3.554 ns, and T_a was set at 3.6 ns. After the fixes of G2 and G5 the register reset's synchronizer was placed 0.43 mm further from its pin and reached its domain in 3.621 ns, so T_a is now 4.15 ns, still under half the period (runs/grade120-route-3.rst).
     - ``check-reset-assertion`` in ``make checks-120``, runs/grade120-route-1.rst
   * - G2
     - high, in releases 1.0 to 1.4
     - A core reset that falls shortly before an edge while setup reads the coefficient memory and an AXI write to it is waiting can write that access's data to setup's next word and acknowledge it, so the intended word is never written. The memory's input registers have no asynchronous reset, but their inputs pass through setup's issue and grant terms, which read setup's state (asynchronous reset) and the compounding unit's drain flag (asynchronous set), so the clear reaches them between edges. The case was shown in a simulation with 0.6 ns of added delay on the address and data inputs.
     - In the grade, setup's request and the AXI grant are formed from copies of WAIT and LOAD and of the drain flag that have no asynchronous reset, each with its original's next-state equation, and the emission index has no reset. A reset then changes the inputs of the memory's input registers only at clock edges. The second review found that a stale copy can still issue one read up to the second edge after the fall, which changes no word, and that the first assertion could miss a wrong copy. Setup's gate now stays open while a copy is set, each copy is asserted against its original, and the specification says so. Releases 1.0 to 1.4 have the fault, and release 1.6 does not in either grade (F4 below).
     - the grade's assertions in every bench run; ``make grade-checks-case`` (a request without the drain flag and a copy of WAIT that stays set, each failing); ``coef_reset`` with the SDF at both corners (``make handoff-sim-120``), whose core resets fall at each edge of a window access
   * - G3
     - low
     - The specification gave setup's cycles wrongly. Setup timing said that the roots finish in under 40 cycles and that the offsets are applied when the reads start, and Speed grades gave cycle 131 for the apply. In simulation the roots are done in cycle 72 (120 in the grade), setup leaves FLUSH in cycle 132 and applies in cycle 133, and in cycle 134 when the trigger is accepted at edge 3 of a core reset's release.
     - The text now gives those cycles. No cycle at the ports changed.
     - the grade's assertion in every bench run (setup never waits for the roots), ``+test=back_to_back``, ``+test=workload``
   * - G4
     - low
     - The Memories section said that nothing may sit between a memory's read data and its capture register, but the grade's layout has a repair buffer on 11 of the 256 bank bits and 5 of the 64 coefficient bits, and release 1.4's on 51 and 41.
     - The section now says that the capture registers are placed at the pins and that the layout buffers a read-data net only where timing still closes. Sign-off times every such path.
     - sign-off slack of ``mbf_top_120``
   * - G5
     - high, in releases 1.0 to 1.4
     - A register reset that falls shortly before a ``reg_clk`` edge that still passes, while a ``COEF`` access waits for the window, can raise the window request while some address bits load from the waiting access and others from a held one, so that a write's data lands on another word. The request, direction, address and data registers have no reset, but their inputs read the waiting flags of the write and read channels, which the register reset clears asynchronously. This fault, not G2 as first thought, made ``coef_reset`` fail at the fast corner on the grade's package with the SDF. Traced in that run after G2's fix, ``reg_rst_n`` fell at 602.10 us with a ``reg_clk`` edge, the write of word 586's low half was raised with the address 10, and word 10 read back wrong.
     - In the grade, the direction, address and data are chosen by copies of the waiting flags without an asynchronous reset, which take the flags' next values at every ``reg_clk`` edge, and the request is raised only where a flag and its copy are both set. The proof of the register interface against release 1.4 compares the window's direction and address only with its request and its data only with a write request, where they are read, and holds each copy equal to its flag wherever a flag is set. Releases 1.0 to 1.4 have the fault, and release 1.6 does not in either grade (F4 below).
     - ``coef_reset`` with the SDF at both corners, which failed at the fast corner before the fix, passes (``make handoff-sim-120``); ``make regs-proof``
   * - G6
     - low, in every release
     - With ``test_mode`` high, ``core_ready`` is the ``rst_n`` pin through the bypass, so a core reset in that mode reaches the memory's enable and grant terms between edges, as in G2.
     - No change. Test mode serves scan, and the specification states that the rule on coefficient writes at a reset has this exception.
     - none; listed

The cases that showed no fault, in brief:

- Both sub-beams on one word: the second sub-beam's read comes about 9.1 ns before the first one's write (9.615 ns in release 1.4), and the forward select gives it the word that the first wrote. In the layout port A is clocked 0.72 to 0.9 ns before port B, the macro's views have no check between its two clocks, and the fast corner's read data, at 2.68 ns or more, is far later than the offset.
- The last emission's clear: the first sub-beam outputs and writes its half as zero, and the second takes that word from the forward register and writes the whole word as zero.
- A setup at the bound: with nothing to drain, the roots are ready in cycle 121 and setup applies in cycle 133; back to back, the drain ends in cycle 26 and setup applies in cycle 157 and ends in cycle 159, inside the 256 cycles.
- Resets in the read pipeline: the early gates sample the same enables 0.8 ns earlier, and can differ from their partners only in that window when an enable term falls asynchronously, which gives the read port or the coefficient memory at most an extra edge with its enable low. A held bank write lands whole, and the banks' contents are not used after a core reset.
- The square root's copied radicand: ``square_sum`` changes only at a trigger or during the squared distances, never during a root, and over 20,000 radicands the new root equals the old one.
- The AXI ready registers: the proofs of tests/cases/regs_120 pass, the bench shows the ready outputs low up to edge 6 and a request taken at edge 8 after a register reset, and with ``test_mode`` high they rise at the first ``reg_clk`` edge after the release, as the specification states.

Faults of releases 1.4 and 1.5
------------------------------

The four faults below were found in the top after release 1.5, and release 1.6 mends them in both grades.
F1 to F3 are faults of releases 1.4 and 1.5, and F4 is a fault of release 1.4 that the 120 MHz grade of release 1.5 does not have.
The specification's Clocks and gating, Resets and ECO 4 sections describe the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - The feeder's root gate closed as soon as ``CTRL.arm`` fell, so a beat taken into the input register at the last open edge stayed there while the clock was stopped. At the first edge after the gate opened again it was counted in ``BEATS_IGNORED``, when ``arm`` was set again, or taken as beat 0, when setup's start opened the gate.
     - The input register takes a valid beat only while ``arm`` is 1, setup's start pulse is present or a window is pending or open, and the feeder's gate also stays open while the register holds a beat. Such a beat is dropped at the next edge without being counted, because ``arm`` is then 0.
     - the bench's test ``beat_hold``
   * - F2
     - medium
     - A register reset cleared ``CTRL``, ``APOD``, ``PATCH_POS`` and ``SRC`` one register after another between ``clk`` edges, while setup could accept a trigger at such an edge. The emission could then run with a mix of old and default values.
     - These registers are cleared from a ``clk`` register that follows the register reset, so they change only just after a ``clk`` edge, at edge 1 of the reset's assertion at the latest. A trigger that the port samples before the fall is set up with the whole configuration from before the reset, and one sampled from edge 1 on is refused.
     - ``trigger_reg_reset`` and the configuration's edge assertion
   * - F3
     - high
     - The divider's clear could arrive at the rising ``clk`` edge at which ``reg_clk`` would pulse, so the gate's latch closed as its input changed and ``reg_clk`` could give a short or late pulse. Such a pulse reaches the register interface's registers without reset (window request, direction, address, data, strobes and the held AXI address and data), and some bits could load and others not, which can put a ``COEF`` write on another word.
     - The divider's reset clears it synchronously, at a ``clk`` edge, so it changes only just after a rising ``clk`` edge, while the latch is closed, and every ``reg_clk`` pulse is whole. ``reg_phase`` stays on the asynchronous clear, because T_o bounds it. ``reg_clk`` can give a whole pulse at the edge at which the reset acts and none after it, and the release keeps its edges.
     - ``reg_clock_reset`` and the divider's edge assertion
   * - F4
     - high, in the 104 MHz grade
     - The 104 MHz top formed setup's request to the coefficient memory and the AXI grant from its state and drain flag, and chose the window's access by the register interface's waiting flags, so it had the faults G2 and G5 that release 1.5 mended in the 120 MHz grade.
     - The 104 MHz top takes the 120 MHz grade's copies without asynchronous reset, the emission index without reset and setup's gate held open while a copy is set. The rule on coefficient writes at a reset then holds in both grades with ``test_mode`` low, and G6 stays open.
     - ``coef_reset_edges`` with the edge assertion of setup's copies, and ``reg_clock_reset`` with the edge assertion of the register interface's copies (104 MHz grade)

Each of these tests and assertions fails on the RTL with its mend taken back (``make mends-case``).
