Timisoara-MBF specification
===========================

Timisoara-MBF is the diverging-wave micro-beamformer block of a probe-handle ASIC in IHP SG13G2.
It takes the samples of 64 elements, arranged as four 4x4 patches, at 13 MS/s.
Four identical patch tiles delay, interpolate, sum and apodize them into two sub-beam sums per patch and sample period.
The top compounds these sums over up to eight emissions in SRAM and sends the result to the cable serializer.
The core clock is 104 MHz (9.615 ns), so one sample period is 8 cycles, and the block takes one sample period of all 64 elements every 8 cycles without stalling.
One hardened tile is placed four times at the top.

The ports, the register map and the outcome of requests that meet on one resource are given in the Timisoara-MBF interface.

This specification describes release 1.6, which holds both speed grades.
Release 1.1 adds the ``WORDS_DROPPED`` register to release 1.0, as an ECO on the signed-off layout of release 1.0, whose RTL stays frozen. The change is held as a patch, as set out under ECO 1.
Release 1.2 widens the top's antenna margin in metal alone (ECO 2), and release 1.3 places a low-power tile under the top of release 1.2 (Low-power tile).
Release 1.4 states when each reset acts (Reset timing) and rebuilds both reset networks of release 1.3's top to meet that, as ECO 3 on its routed layout.
Release 1.5 adds a 120 MHz grade of release 1.4 for a front end at 15 MS/s (Speed grades).
Release 1.6 mends four faults of the top in both grades, and its 104 MHz top is laid out afresh as ECO 4.
The other sections describe the 104 MHz grade, and Speed grades sets out what differs at 120 MHz.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module and sign-off name
     - instances
   * - tile
     - ``mbf_tile``
     - ``u_tile0`` to ``u_tile3`` in ``mbf_top``
   * - top
     - ``mbf_top``
     -

The limits are ``signoff/mbf_tile.limits.toml`` and ``signoff/mbf_top.limits.toml``.
Release 1.3 signs off the low-power tile as ``mbf_tile_lp`` and the top over it as ``mbf_top_lp``, with the same limits in ``signoff/mbf_tile_lp.limits.toml`` and ``signoff/mbf_top_lp.limits.toml``.
The modes are ``func`` and ``shift``, and the clocks are ``clk`` and ``reg_clk``.
The top instantiates the tile without parameter overrides.

Data flow
---------

A sample period is 8 beats of the 80-bit sample stream.
Each beat carries two 10-bit samples for each tile, elements 2b and 2b+1 of its patch in beat b, and a tile receives all 16 elements in one period.
The feeder delays the beats of tile t by 2t cycles.
The tiles therefore finish their sums in turn, and the compounding unit receives at most one sum per cycle.
In each period the sums arrive in the order (patch 0, sub-beam 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1).

An emission is 2,048 sample periods (16,384 beats).
An accepted trigger starts one.
Setup loads the coefficients and the four patch offsets, and the emission window then opens at the next valid beat, which is beat 0 of depth 0.
Here depth counts the periods of the emission for each patch, from 0 to 2047.
The window closes after its 16,384th beat.
Valid beats while no window is open are ignored.
``smp_valid`` may drop at any time inside a window, and such gaps delay the processing without changing its result.

A frame is the sequence of emissions with indices 0 to ``CTRL.last_index``.
Each emission adds its sums into the banks at depth plus the patch's offset.
The last emission of a frame outputs each compounded word and clears it.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - format
   * - sample
     - 10-bit two's complement
   * - delay d
     - Loaded as 24-bit unsigned with 4 integer and 20 fraction bits, in samples back from the newest sample. Held as 25-bit two's complement with a sign bit above the loaded bits. d+v wraps modulo 2^25.
   * - first-order step v
     - 24-bit two's complement with the scale of d (LSB 2^-20 sample), sign-extended to 25 bits when added to d. v+a wraps modulo 2^24.
   * - second-order step a
     - 16-bit two's complement with the LSB of v, sign-extended when added to v
   * - integer part k
     - d[23:20] when d >= 0
   * - fraction f
     - d[19:17], 3 bits
   * - interpolated value
     - s[k] + ((s[k+1] - s[k]) * f) >>> 3, an arithmetic shift (floor), 10-bit result
   * - beam sum
     - sum of 16 interpolated values, 14-bit two's complement
   * - apodization weight w
     - 8-bit unsigned
   * - patch sum
     - (beam sum * w + 512) >>> 10, 12-bit two's complement
   * - compounded half-word
     - 16-bit two's complement, the sign-extended patch sums of up to eight emissions
   * - coordinates xp, yp, xs, ys, zs
     - 16-bit two's complement, LSB 1/16 sample
   * - squared distance R
     - (xp-xs)^2 + (yp-ys)^2 + zs^2, exact, up to 35 bits unsigned
   * - patch offset
     - min(isqrt(R) >> 4, 2047) in 11 bits unsigned, where isqrt is the floor of the square root

A negative delay reads the pair (age 0, age 1) with f forced to 0, which gives s[0].
An integer part above ``HISTORY_DEPTH``-2 reads the pair (``HISTORY_DEPTH``-2, ``HISTORY_DEPTH``-1) with f unchanged.
Either case marks the read as out of range.
History entries older than the emission's first sample read as zero.

The widths are chosen so that nothing overflows.
Sixteen 10-bit values lie between -8,192 and 8,176.
The largest product magnitude is 8,192 x 255, which gives patch sums between -2,040 and 2,036.
Eight such sums stay within 16 bits.

Patch tile
----------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - function
     - estimate
   * - sample register file
     - 16 elements x ``HISTORY_DEPTH`` entries x 10 bits, one write port of two elements, four pair-read ports
     - 5,000 cells at depth 8
   * - delay state
     - 32 element-sub-beams, each with delay, first-order and second-order step
     - 7,500 cells
   * - interpolators
     - four, linear, 3 fraction bits, truncated
     - 1,000 cells
   * - sum and apodization
     - 16-term sum, 14x8 multiply, round half-up to 12 bits
     - 2,000 cells
   * - control
     - beat and period counters, read schedule, coefficient load, history fill
     - 1,500 cells

The register file is organized as four rows.
Row p holds elements p, p+4, p+8 and p+12, which is 48 entries at depth 12, and read port p serves row p only.
The write port takes the two samples of a beat one cycle after the beat.
Each read port returns the pair (age k, age k+1) of one element, where age 0 is the sample of the period being processed.

The reads of period n start in the cycle after the tile accepts beat 7 of period n and take 8 cycles, during the beats of period n+1.
In schedule cycle c, read port p reads element 4*(c/2)+p for sub-beam c%2.

.. list-table::
   :header-rows: 1

   * - schedule cycle
     - elements on ports 0 to 3
     - sub-beam
   * - 0, 1
     - 0, 1, 2, 3
     - 0, 1
   * - 2, 3
     - 4, 5, 6, 7
     - 0, 1
   * - 4, 5
     - 8, 9, 10, 11
     - 0, 1
   * - 6, 7
     - 12, 13, 14, 15
     - 0, 1

At full rate, the sample of period n+1 for element e is written at the end of schedule cycle e/2+1.
Its last read for period n is in cycle 2*(e/4)+1, which comes no later, and ``HISTORY_DEPTH`` entries are enough.
Gaps in ``wr_valid`` only delay the writes and the next schedule.

After element-sub-beam (e, s) is read in a period, d becomes d+v and v becomes v+a.
The first period of an emission (depth 0) uses the loaded d.
The delay state is organized as eight groups of four element-sub-beams.
A coefficient load and a delay step never meet in a tile, because setup broadcasts the coefficients before the window opens and a step follows a read, which needs a period of beats in the window.
The RTL asserts this.
A load writes its group whole and leaves the group's other three element-sub-beams as they are.
Each group's four element-sub-beams are loaded in lane order, so no load follows the last lane's in the group before the next emission reloads it.

The interpolated values of one sub-beam are added into the beam sum, multiplied by the weight of the patch and sub-beam, and rounded to the patch sum.
The sub-beam-1 sum of period n leaves the tile at most 15 cycles after the tile accepted beat 7 of period n, and the sub-beam-0 sum leaves one cycle before it.
The sub-beam-1 sum's ``sum_valid`` is high in the cycle that ends with the 14th ``clk`` edge after the edge that takes beat 7, whatever ``HISTORY_DEPTH`` is.
A sum is flagged out of range when any of its 16 reads was out of range.

``HISTORY_DEPTH`` is the sizing parameter of the tile.
It must work from 6 to 12, and the throughput does not depend on it.
The estimates assume depth 8, and the design uses 12.
At the first synthesis the tile had 10,298 cells at depth 6, 11,261 at depth 8 and 12,962 at depth 12, so depth 12 comes nearest to the estimate of 17,000 cells.
The deeper history also lets an element's delay reach 10 whole samples before the range flag is set, against 6 at depth 8.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - function
     - estimate
   * - feeder
     - sample input registers at the west edge, beat and period counting, emission window, two-cycle stagger per tile
     - 1,500 cells
   * - emission setup
     - trigger acceptance and frame state, index and configuration copy, four sequential square roots, coefficient read and broadcast
     - 2,000 cells
   * - compounding
     - eight banks, read-modify-write with forwarding, output and clear on the last emission
     - 4,000 cells
   * - output queue
     - 16 words to the serializer, overflow flag and, from release 1.1, the count of dropped words
     - 1,500 cells
   * - register interface
     - AXI4-Lite slave on ``reg_clk``, configuration, status and coefficient memory access
     - 3,500 cells
   * - clock and reset
     - register clock divider, root clock gates, reset synchronizers, test bypass
     - 300 cells

The feeder registers the sample stream at the west edge and hands each tile its two samples per beat, marking beat 0 of depth 0 of each emission.
It counts beats and periods, opens and closes the emission window, and counts the valid beats that arrive while armed with no window open.
Its input register takes a valid beat only while ``CTRL.arm`` is 1, setup's start pulse is present, or a window is pending or open.

Compounding pipeline
~~~~~~~~~~~~~~~~~~~~

Each sum is added into one 16-bit half of a 32-bit bank word.
The half at [15:0] belongs to sub-beam 0 and the half at [31:16] to sub-beam 1.
Counting the clock edges from the cycle in which ``sum_valid`` is high at the tile, the pipeline is as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - step
   * - 1
     - The sum is registered at the top.
   * - 2
     - The bank and the bank address are computed and registered beside the banks.
   * - 3
     - Port A of the bank samples the read.
   * - 4
     - The read data is captured in a register at the macro's pins, with no logic in between.
   * - 5
     - The bank mux, a 3:1 select and a 16-bit add drive port B's data pins, with port B's address and enable from the edge-4 register, and port B writes the word.

The budget from a sum leaving the tile to its word being written is 7 edges.

The 3:1 select chooses the word written at the previous edge when that write went to the same bank and address.
Otherwise it chooses zero on the first emission of a frame, and the captured word on any other emission.
Words are always written whole.
The two sums of one patch reach the same word in consecutive cycles. The second sum reads the word before the first has written it and takes the first sum's half from the forwarding register.
Sums of different patches use different banks, and no other pair of sums meets on one word.

The address of a sum is formed to 12 bits as addr12 = depth + offset of its patch.
The word is addr12 mod 2048, the bank is 2p + word[10], and the bank address is word[9:0].
When addr12 is 2,048 or more, the sum lies beyond the image and zero is added in its place, but the word is still read and written.
Each emission therefore visits each of a patch's 2,048 words once per sub-beam.
Words below an emission's offset get nothing from it, and the last emission of a frame outputs and clears all of them.

On the last emission of a frame each new half-word is pushed to the output queue and written back as zero.
The output queue holds 16 words.
A push that finds 16 words in the queue at the start of its cycle is dropped, the half-word is cleared all the same, and the overflow status bit is set.
From release 1.1 the register domain also counts the dropped words in ``WORDS_DROPPED``, so that the system can judge how much of a frame was lost.
The compounding pipeline never stalls.
With ``out_ready`` held high the queue does not fill, and one word leaves per cycle at most.

Frames and emissions
--------------------

``CTRL.last_index`` is the index of a frame's last emission.
A frame has ``last_index``\+1 emissions with indices 0 to ``last_index`` in order.

A trigger is accepted when all of the following hold:

* the core is out of reset
* ``CTRL.arm`` is 1
* no setup is running, and no emission window is open or pending
* the index is 0, or a frame is active and the index is one more than the previous accepted index

Index 0 starts a frame.
It copies ``last_index`` and makes its emission select zero in place of the stored words, which discards anything left by an earlier frame.
The emission whose index equals the copied ``last_index`` is the frame's last, and the frame is complete once its trigger is accepted.
A frame with ``last_index`` 0 has one emission, which is both first and last.
Each accepted trigger also copies the virtual source of its index, the four patch centres and the eight weights. Register writes therefore take effect at the next accepted trigger.

Between an accepted trigger and the last beat of its window, setup runs or the window is pending or open, and any trigger in that time is refused.
A trigger in the cycle after the window's 16,384th beat at the port, or later, finds the window closed.
A trigger that is refused while ``CTRL.arm`` is 1 sets ``STATUS.trig_ignored`` and breaks the frame.
After a broken or complete frame, only index 0 is accepted.
Triggers while ``CTRL.arm`` is 0 are ignored without a flag.
Clearing ``CTRL.arm`` by a write or by a register reset ends the frame early, but an emission already running completes with the values copied at its trigger.
A core reset clears the frame state.
The output of a frame thus comes only from the emissions of that frame.

Setup timing
------------

Cycle 0 is the cycle in which the trigger is at the port.
On an accepted trigger, setup latches the index e and copies the configuration into ``clk`` registers.
It computes the squared distances of the four patches by shift and add in 51 cycles and then four sequential square roots, one per patch, in 18 more, so the roots are ready in cycle 72.
It then waits until the previous emission has drained, that is until its last sum has been written, which is at most 32 cycles after the trigger.
This bound follows from the 15-cycle tile latency, the 6-cycle stagger of tile 3 and the 7-edge compounding budget.
After the drain, setup reads the 128 coefficient words 128e+0 to 128e+127 at one word per cycle.
Word 128e+32p+2i+s goes to tile p as the coefficients of element i and sub-beam s, with ``coef_index`` = 2i+s, and the weights of the patch go with its first word.
The four offsets and the first and last flags are applied to the compounding unit after the last read, in cycle 133 when nothing is left to drain and in cycle 134 when the trigger is accepted at edge 3 of a core reset's release.

Setup must end by cycle 256.
The planned end is near cycle 172 (32 cycles of drain, 128 reads and a few cycles of pipeline), which leaves about 84 cycles of margin.
The window opens at the first valid beat after setup has ended.
The sample source keeps ``smp_valid`` low from the trigger's cycle through cycle 256, so its first valid beat in cycle 257 or later is beat 0 of depth 0.
Beats before setup ends are ignored and, while armed, counted in ``BEATS_IGNORED``. A source that keeps ``smp_valid`` high through the gap shows a non-zero count.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 28 14 40

   * - instance
     - macro
     - size (um)
     - content and ports
   * - ``u_bank0`` to ``u_bank7``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - Bank 2p+h holds words 1024h to 1024h+1023 of patch p. Port A reads and port B writes.
   * - ``u_coef``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 x 336.46
     - Word 128e+32p+2i+s holds d in [23:0], v in [47:24] and a in [63:48] of element i, sub-beam s, patch p and emission index e. One port.

The banks are instantiated in the compounding unit and the coefficient memory in setup, each behind a wrapper.
The wrappers tie the BIST inputs inactive and ``A_DLY`` and ``B_DLY`` to 1.
All macro pins are on the bottom edge on Metal2, and the supplies are on Metal4.
The coefficient memory has one port, and setup has priority over AXI accesses, which wait.
Its contents survive both resets and are undefined at power-up.
The banks are not initialized, because the first emission of each frame selects zero.

The following figures are from the kit's Liberty views of the macros.
At the slow corner (1.08 V, 125 C) the clock-to-output of a bank is 7.41 to 7.71 ns over the table, and that of the coefficient memory 7.27 to 7.58 ns.
With a capture register at the pins the load is small, and a bank's clock-to-output is about 7.5 ns, or 7.9 ns with the 5% OCV derate.
The period of 9.615 ns less 0.3 ns of uncertainty and about 0.2 ns of register setup leaves about 1.2 ns for the clock skew and the wire between macro and register.
The capture registers are placed at the pins for that reason, and the layout puts a buffer on a read-data net only where timing still closes with it.
For clock and data slews of 30 to 110 ps, the input hold time at the slow corner is about 0.9 ns at the address pins and 1.0 ns at the data pins.
At the fast corner (1.32 V, -55 C) it is about 0.35 to 0.4 ns, and the enable pins need about half as much as the others.
A register at the pins gives about 0.3 ns of clock-to-output at the slow corner, so a path from such a register to an address or data pin needs about 0.8 ns of added delay there.
Hold is repaired at both corners, with delay cells or a later clock branch for the registers concerned.

Clocks and gating
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
     - drives
   * - ``clk``
     - port ``clk``
     - 9.615 ns
     - func
     - tiles, feeder, setup, compounding, output queue, macros
   * - ``reg_clk``
     - clock gate on ``clk`` that passes every second pulse
     - 19.23 ns
     - func
     - AXI4-Lite slave and configuration registers
   * - ``clk``
     - port ``clk``
     - 40 ns
     - shift
     - all flops, with all clock gates forced on

``reg_clk`` is the output of a clock gate on ``clk`` whose enable is a toggle register, and its rising edges coincide with every second ``clk`` edge.
The gate is the kit's ``sg13g2_slgcp_1``, whose latch is open while ``clk`` is low and closes at the rising ``clk`` edge, and the gated clock is ``clk`` AND the latched enable.
The toggle register is the divider, and only the register reset, synchronized to ``clk``, resets it.
That reset clears it synchronously, at a ``clk`` edge, so the divider changes only just after a rising ``clk`` edge, while the latch is closed, and every ``reg_clk`` pulse is whole.
While the divider is in reset, ``reg_clk`` has no edges.
``reg_phase`` is a ``clk`` register at the north pin that is high in the ``clk`` cycle that ends with a ``reg_clk`` rising edge.
It is cleared by the same reset asynchronously, because it is an output that T_o bounds (Reset timing).
Its output budget of 7.7 ns leaves 1.6 ns of the period for the clock insertion, the register and the wire, which is why the register sits at the pin.
Paths between ``clk`` and ``reg_clk`` are synchronous and are timed with one ``clk`` period.
A one-cycle ``clk`` event that the register domain records is held until a ``reg_clk`` edge, to avoid losing it.
In shift mode ``scan_en`` forces the divider's gate on as well, and ``reg_clk`` equals ``clk``.

Each clock tree is gated at its root by a clock gate whose test enable is ``scan_en``.
There is one gate inside each tile on ``clk_en``, and one each for the compounding unit with its banks, for setup with the coefficient memory, for the feeder and for the output queue.
Each root gate is enabled while its unit holds work, that is while an emission is being set up, open or draining.
The feeder's gate is also enabled while ``CTRL.arm`` is 1 and while its input register holds a beat.
A beat that the register took at the last edge with ``arm`` high is then dropped at the next edge without being counted, because ``arm`` is 0 there.
In idle, with ``CTRL.arm`` low and no emission, only the trigger and arm logic, the divider, the gate enables and the register domain are clocked.
Inside the tile there is one gate for each of the 16 register-file elements and one for each of the eight delay-state groups, each enabled once per period.
A gate per register-file row would not do, because a row is written in 4 of the 8 beats of a period.
Configuration registers use write-enable gates.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - reset
     - synchronization
     - clears
     - keeps
   * - ``rst_n`` (core)
     - Asynchronous assertion and two-stage release on ``clk``. The tiles receive the synchronized reset.
     - tiles, feeder and window, setup and its arbiter, compounding pipeline and frame state, output queue, offsets
     - the register domain (``CTRL``, configuration, sticky status bits, ``BEATS_IGNORED``, ``WORDS_DROPPED``), the divider with ``reg_clk`` and ``reg_phase``, an accepted coefficient access, the memory contents
   * - ``reg_rst_n`` (register)
     - Asynchronous assertion and two-stage release on ``reg_clk``, and the same on ``clk`` for the divider. The configuration registers and the divider are cleared at a ``clk`` edge, as set out below.
     - divider, AXI slave and any transaction in it, configuration registers, ``CTRL`` (``arm`` 0, ``last_index`` 7), sticky status bits, ``BEATS_IGNORED``, ``WORDS_DROPPED``
     - the core with its running emission, the offsets and the copied values, the memory contents

``test_mode`` bypasses the reset synchronizers, and the reset pins then act directly.
It is static in operation and may change only while both resets are asserted, because the bypass can pulse a domain's reset as it switches.

A core reset alone stops the current emission and empties the output queue, and words in the queue are lost.
While the core is in reset, samples and triggers are ignored without being counted or flagged, ``out_valid`` is low, and the register domain refuses new coefficient accesses.
Ordinary register accesses go on, and ``STATUS`` shows the core in reset.
A coefficient access that the register domain accepted before the core reset stays pending there, and setup's arbiter takes it again once the core is out of reset.
The next accepted trigger must have index 0, and the frame it starts selects zero.

A register reset alone returns the configuration to its defaults with ``arm`` low, which ends the frame early.
An emission already running completes with the values copied at its trigger, and if it is a frame's last emission its words are output as usual.
While the register domain is in reset, ``reg_phase`` and all AXI ready outputs are low, and ``reg_clk`` gives no pulse after the ``clk`` edge at which the reset acts.
A transaction in progress is lost without a response.
Status events in that time are not recorded.

The registers that setup copies at a trigger (``CTRL``, ``APOD``, ``PATCH_POS`` and ``SRC``, 580 bits) are cleared from a ``clk`` register that takes the divider's synchronized reset at every edge.
A register reset therefore clears them just after the first ``clk`` edge that sees it, and with ``test_mode`` low setup sees them change only at ``clk`` edges.
With ``test_mode`` high a bypass gives them the synchronized reset directly, and they follow the pin.
They are released at edge 3 below, one edge after the divider, and keep their defaults until the first write, which edge 8 can accept.

No register on the coefficient memory's input path has an asynchronous reset.
This covers the AXI request, address and data held for the memory, setup's request to it, the memory's index of the emission, and the memory's address, data and enable registers.
The request and enable registers are cleared synchronously by either reset, from a signal that is set by the reset and passed through a two-stage synchronizer on the register's clock (``core_ready`` and ``reg_ready``). The clear is then aligned with a clock edge like any other input.
The address and data registers have no reset.
The clock gate of setup and the coefficient memory is open while the enable register is set, and the clear takes effect at the next edge.

Setup's request to the memory, and with it the AXI grant, is formed from copies of the WAIT and LOAD states and of the compounding unit's drain flag.
The copies have no asynchronous reset and take at every edge the value that the state and the flag take there, so a core reset changes the inputs of the memory's input registers only at clock edges.
A copy can differ from its original only from the fall of the reset up to the second edge after it, and it then issues at most a read, because setup never writes.
``core_ready`` holds the memory's enable low from the third edge on, and setup's gate stays open while a copy is set, so that the copies follow the reset.
From the second edge after a release each copy equals its original, and the memory path issues exactly as the state does.
The register interface likewise chooses the direction, address and data of a coefficient access by copies of its write and read waiting flags, which have no asynchronous reset and take the flags' next values at every ``reg_clk`` edge.
The request is raised only where both a flag and its copy are set, so a copy that a reset leaves set without a ``reg_clk`` edge raises nothing, and the direction, address and data are read only with the request.

A coefficient write in progress when either reset is asserted is written whole to the intended word, or not at all.
The rule holds with ``test_mode`` low only, because with ``test_mode`` high ``core_ready`` follows the ``rst_n`` pin between edges (review G6).
The banks follow the same rule, with synchronously reset enable registers and no reset on address and data.

The first cycle after a reset is counted from the release.
For the core reset, let edge 1 be the first ``clk`` edge at which ``rst_n`` is seen high.
The synchronizer releases the core at edge 2. Inputs sampled at edge 3 are the first that the core takes, and inputs sampled at edges 1 and 2 are ignored like those during the reset.
A trigger in the cycle that ends with edge 3 is accepted if ``CTRL.arm`` is 1 and its index is 0, and setup starts at once, because nothing is left to drain.
The core tells the register domain that it is out of reset through a register set at edge 3 and a two-stage synchronizer, so the register domain sees it from edge 5 on.
A ``COEF`` address is refused at every ``reg_clk`` edge up to edge 5 and accepted at the first ``reg_clk`` edge after edge 5, which is edge 6 or 7.
Such an access completes as in steady operation.

For the assertion of the core reset, let edge 1 be the edge at which the assertion acts, as set out under Reset timing.
The register domain sees the core in reset from edge 3 on. Up to edge 2 a ``COEF`` address is accepted as in steady operation, and from edge 3 it is refused until the release.
Where a ``clk`` edge lies between the fall and edge 1, the register domain may see the core in reset one edge earlier, from edge 2, and refuse a ``COEF`` address there.
A coefficient access that the register domain accepted before edge 3 raises its response either at edge 3 at the latest, when setup was already performing it, or after the release, and which of the two applies is free.

For the register reset, let edge 1 be the first ``clk`` edge at which ``reg_rst_n`` is seen high.
The divider leaves reset at edge 2 and toggles from edge 3, and ``reg_clk`` restarts with its first rising edge at edge 4, with ``reg_phase`` high in the cycle before it.
The register domain leaves reset at the second ``reg_clk`` edge, counting the restart at edge 4 as the first, which is edge 6.
All ready outputs are low up to edge 6, and a request presented for edge 8, the third ``reg_clk`` edge, is accepted there, whether it is an ordinary register access or a ``COEF`` access.
The register domain tells the core that it is out of reset through a ``reg_clk`` register set at edge 8 and a two-stage synchronizer on ``clk``, and passes coefficient accesses to setup only from edge 12 on.
A ``COEF`` write accepted at edge 8 therefore raises ``bvalid`` at edge 16, and a ``COEF`` read accepted there raises ``rvalid`` at edge 18, one ``reg_clk`` cycle later than in steady operation.
A trigger can be accepted again only after software has set ``CTRL.arm``.

For the assertion of the register reset, let edge 1 be the edge at which it acts, as set out under Reset timing.
The configuration is cleared just after the first ``clk`` edge that sees the reset, which is edge 1 or an edge between the fall and edge 1.
Setup takes a trigger at the edge after the one at which the port samples it.
A trigger that the port samples before the fall is therefore set up with the whole configuration from before the reset, one sampled at an edge between the fall and edge 1 is set up with it or refused, and one sampled from edge 1 on is refused.
A trigger set up with the old configuration runs and completes as usual, with its words output if it is its frame's last.
``arm`` is low after that, which ends the frame early, and a trigger refused because ``arm`` is low is ignored without a flag.
The divider is cleared at the first ``clk`` edge that sees the reset, edge 1 at the latest, and ``reg_clk`` can still give a whole pulse at that edge but none after it.
The register domain's registers with an asynchronous reset are held in reset during such a pulse.

Reset timing
~~~~~~~~~~~~

A fall of either reset pin reaches every register of its domain within the assertion bound T_a of 4.0 ns, and brings every output of the domain to its reset value within T_o of 4.8 ns.
For ``rst_n`` the domain is the core: the top's core registers and every register of the four tiles, the tiles' own reset distribution included.
For ``reg_rst_n`` it is the register domain on ``reg_clk`` and the divider on ``clk``.
Both bounds hold at every corner with the sign-off derates of 5%. T_a is counted from the pin to the reset pin of the last register, and T_o from the pin to the output pins ``out_valid``, ``reg_phase`` and the AXI ready outputs.
The bounds lie 0.5 ns or more above the timed figures, which the release notes give with the margin that each release leaves.

The assertion acts at a ``clk`` edge.
A fall at least T_a before a ``clk`` edge has acted at that edge, and every register of the domain that has an asynchronous reset is cleared there.
The configuration registers and the divider, whose clear is synchronous, are cleared at that edge at the latest, and ``reg_clk`` gives no pulse after it.
A fall later than that acts at the following ``clk`` edge.
With edge 1 the edge at which the fall acts, the registers on the coefficient memory's input path, which are cleared synchronously as set out above, follow at edge 3 at the latest.
With ``test_mode`` low no reset can shorten or move a ``reg_clk`` pulse.
Between the fall and the edge at which it acts, the domain's registers are cleared one after another.
The domain's outputs may then show their reset values or the values of steady operation, and an edge in that time may or may not take effect in the domain.
An event that such an edge passes to another domain, such as a drop counted in ``WORDS_DROPPED`` or a coefficient access answered, may therefore be seen once or not at all.
Nothing of the domain's operation before the fall remains after the edge at which it acts, but for the registers that follow later.

An output follows its register after a clear-to-output delay, so a port shows its reset value later than its register holds it.
A transfer at an edge less than T_o plus the port's output budget after the fall may therefore be incomplete, and the chip must not take it.
For ``out_valid`` with its 4.8 ns budget, and for the AXI ready outputs with their 7.7 ns budget, this covers the edge at which the reset acts and at most the one edge before it.
A word that the chip would take there is one that the core reset empties from the queue anyway.
From the next edge on, every port shows its reset value.

Each reset must be held low for at least one period of its domain's clock, 9.615 ns for ``rst_n`` and 19.23 ns for ``reg_rst_n``.
Its release follows the edge numbering given above, which is that of release 1.0.
Even a pulse of one period with a late fall has acted before the release, which comes at edge 2 after the rise.
A rise at least half a period (4.8 ns) before a ``clk`` edge is seen at that edge, and a later rise is seen at that edge or at the next.
The pins reach their synchronizers through buffers alone, which the fall passes within 1.1 ns at the slow corner, so half a period leaves the rise ample margin.
The pins are driven like the other inputs, by a buffer of the strength of ``sg13g2_buf_4``.
With ``test_mode`` high the synchronizers are bypassed, and a fall reaches every register of its domain within T_a and the outputs within T_o.
The rise then releases the registers directly, and it is timed against ``clk`` in the shift mode like any other input.
Both resets are held high while the chains shift.

Scan
----

There are ten chains, two in each tile and two in the top.
``scan_in[1:0]`` and ``scan_out[1:0]`` belong to the chains of the top logic, and ``scan_in[2t+3:2t+2]`` and ``scan_out[2t+3:2t+2]`` those of tile t.
All flops are swapped for ``sg13g2_sdfrbpq_1`` after the floorplan, and the chains are stitched by location after a first placement. ``scan_out`` is tied low in the RTL until then.
No chain ends on a synchronizer's first stage.
Clock gates take ``scan_en`` as their test enable, and ``scan_en`` is distributed by a buffer tree.
In shift mode ``scan_en`` and ``test_mode`` are high, all clock gates are on, the reset synchronizers are bypassed, and ``clk`` runs at 25 MHz.
The macros are not on the chains.

Floorplan
---------

Utilization is the area of placed standard cells (fill excluded), macros and tiles over the core area, measured on the final layout.
The target is 52% at both levels.

The tile is square, with all its pins on the north edge.
Its scan-swapped netlist is estimated at 0.50 mm2, from 17,000 cells of which about 4,000 are scan flops.
The flops are 1,280 register-file bits, 2,080 delay-state bits and about 600 pipeline and control bits, at 63.5 um2 each, and the remaining cells average about 19 um2.
The clock tree and repair add 15 to 20%, which gives about 0.585 mm2 of cells in the final layout.
At 52% this needs 1.12 mm2, so the tile core is about 1,060 um on a side.
The flow sizes the core from the real scan-swapped netlist by the same rule.
Inside the tile the register-file rows sit at the centre between their write inputs and the four interpolators, the delay state beside the read ports, and the sum and multiply near the ``sum_*`` pins.

The top is landscape 2:1.
It holds four tiles of 1.12 mm2 (4.49 mm2), eight banks of 0.264 mm2 (2.11 mm2), the coefficient memory of 0.264 mm2, and about 0.45 mm2 of top-level cells (13,000 cells at the tile's average area plus 17% of growth).
The total of 7.32 mm2 at 52% gives 14.1 mm2, or about 5,300 x 2,650 um.
The tiles form one row along the south edge in the same orientation with 25 um plain channels between them.
The row is 4 x 1,060 + 3 x 25 = 4,315 um long, which leaves about 985 um of the south edge.
No signal passes between tiles, because all tile pins are on the north edge, and the channels carry no routes.
Above the tiles a feeder band runs west to east from the sample pins.
Two rows of four banks face a compounding channel.
The lower row is mirrored so that its pins face up, and the upper row is not, so that its pins face down.
Tile sums reach the channel through gaps between the lower banks.
The two bank rows take 771 um of height and the tiles 1,060 um, which leaves about 820 um for the feeder band, the compounding channel and the halos.
The output queue sits at the east end of the channel beside the output pins.
The coefficient memory, setup and the register interface sit at the north-west corner beside the AXI and trigger pins.

Power grid
----------

The tile has Metal1 rails and Metal5 straps over them, with its supply pins on Metal5, and it routes signals on Metal1 to Metal4.
The top routes signals on Metal1 to Metal4.
It adds TopMetal1 straps that reach the tiles' Metal5 and, through Metal5, the macros' Metal4 supply pins, and its supply pins are on TopMetal1.
TopMetal2 belongs to the chip.
The macros' ``VDD!`` and ``VDDARRAY!`` both join ``VDD``.

The static drop limit is 3% per rail, which is 36 mV at the nominal 1.2 V.
The limit is split between the levels, because a tile cell sees the drop of the top's grid at the tile's supply pins plus the drop of the tile's grid.
The tile gets 1% (12 mV) and the top 2% (24 mV), because the top's grid carries the current of all four tiles and the macros across 5.3 mm.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - timing corners
     - Setup at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV.
   * - clock uncertainty
     - 0.3 ns for setup and 50 ps for hold
   * - idle standard-cell power
     - at most 15% of the sustained workload's, with ``CTRL.arm`` low and the register port in use
   * - cells
     - at most 34,000 per tile and 26,000 at the top, twice the estimates
   * - register file
     - read paths closed with the rest of the tile, with their worst slack and the file's share of tile area reported
   * - throughput
     - at most 8.0 cycles per sample period

The throughput figure comes from the sustained workload run of the testbench with ``out_ready`` held high.
It is 8 times the cycles from the first to the last output word of a frame's last emission, divided by the number of words less one.

RTL freeze
----------

The RTL is frozen at commit 4293301, and coverage runs with the other checks on every change.
A later change to the RTL needs a reason from a report, a review or a failing test.

The final layouts of that RTL (runs route-tile-3 and route-top-8) give these outlines.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (mm2)
     - core area (mm2)
     - utilization
     - core area at 52% (mm2)
   * - ``mbf_tile``
     - 895.20 x 899.64
     - 0.805
     - 0.767
     - 51.9%
     - 0.766
   * - ``mbf_top``
     - 4862.40 x 2434.32
     - 11.837
     - 11.520
     - 52.1%
     - 11.535

Both cores are within 0.2% of the area that 52% gives, so these outlines can join the limits.
The tile is smaller than the floorplan estimate of 1.12 mm2, because it has 12,986 cells after synthesis against the estimate of 17,000, and its cells grew by 9% through the clock tree, repair and antenna diodes against the 15 to 20% allowed for.
The top is smaller than the estimate of 14.1 mm2 for the same reason.

ECO 1
-----

Release 1.1 adds ``WORDS_DROPPED`` as an ECO on the routed top of release 1.0.
The RTL and constraints of release 1.0 stay frozen, so that its tile and top can still be rebuilt as they were signed off.
The RTL change and the testbench change are patches in eco/eco1/, applied to a copy of rtl/ and tb/, and the patched copy is synthesized as the top is.

In the register interface the change touches 36 registers.
The 16 bits of the count and the 2 bits of its hold in the ``clk`` domain are new.
Bits [15:0] of the read data and the SLVERR bit of each response change, because the read mux gains the count and the address decode maps 0x000C.
Bits [31:16] of the read data and the other response bits keep their function.
The path from the hold to the count crosses from ``clk`` to ``reg_clk`` and is timed in one ``clk`` period like every such path.

The fan-in cones of those 36 registers are taken from the patched synthesis into the routed database of the release 1.0 top.
The cones read the registers and inputs of release 1.0, and each input through a buffer of its own, so that the input's existing paths keep the load that they were timed with.
The old cones of the changed registers are removed as dead gates.
Each new flop is a scan flop and takes the reset and scan enable of its counterpart in the count of ignored beats, the same bit of the count or of its hold.
The two hold flops join their counterparts' clock leaf.
The 16 count flops hang on two new leaf buffers, copies of their counterparts' leaf buffer on nets of the same depth of the ``reg_clk`` tree, because those leaves already drive the eight sinks that the kit's fanout limit allows.
The new flops join one of the top's two scan chains, which grows by 18 flops.
Only new cells are placed, and only the nets whose pins changed are routed again.
The tile, the floorplan, the pins, the power grid and every other cell of the top stay as they were, and sign-off's frozen table holds them so.

ECO 2
-----

Release 1.2 widens the antenna margin of the top of release 1.1 as an ECO on its routed layout, in metal alone.
The RTL, patches, constraints and scripts of releases 1.0 and 1.1 stay frozen.

The target is no gate of the top at 0.9 of an antenna limit or more (180 on metal, 18 on vias) in the stricter antenna check, whose limits stay 200 and 20.
Each net with such a gate is routed again with a bridge: its run is lifted to the next layer up close to the gate, so that the long run joins the gate only on the layer where the driver's diffusion joins the net too.
Metal4 stays the highest routing layer.
No cell is added, removed, moved or resized, and every layer below Metal1 stays as it was, which an XOR of the two GDS shows.
Gates inside the tile are left as they are, because the tile is release 1.0's.

ECO 3
-----

Release 1.4 rebuilds the reset networks of release 1.3's top as an ECO on its routed layout, over release 1.3's tile.
No RTL, constraint or tile view changes, and the ports, pins, outline, SRAMs, tiles and every cell outside the networks keep their places, as sign-off's frozen table holds.

The old repeaters between each reset pin and its synchronizers, and between each synchronizer and the reset pins of its domain, are removed.
The core and divider synchronizers, with their tie cells and test bypasses, move beside ``rst_n`` and ``reg_rst_n`` on the north edge.
Their flops share a new clock leaf there, which hangs from the same ungated ``clk`` tree 0.7 ns (slow corner) above their old leaf, so that the shift mode's removal checks of the synchronizers need no delay on the pins' nets.
The register synchronizer stays with the register domain at the north-west corner.
Each pin drives an input buffer beside it, which feeds the synchronizers' clear, and a second buffer for the test arm of the bypasses.

Each synchronizer's domain gets a balanced tree.
Its reset pins, the tiles' ``rst_n`` among them, are split in halves across their longer side until each part has at most eight, the kit's fanout limit, and each part gets a buffer at its middle.
The buffers are split the same way into parts of at most four, up to one root buffer beside the synchronizer, so every reset pin sits below the same number of tree buffers (five for the core and the register domain).
Logic that reads a reset as data stays on the root net, so that its paths do not pass the tree.
The router's repair then sizes the tree and puts repeaters on its long wires, with the deasserting paths bounded for that repair alone: 2.4 ns from the core and divider synchronizers' clock pins and 2.0 ns from the register synchronizer's.
Hold and removal are repaired on the networks' own nets only.

ECO 4
-----

Release 1.6 mends four faults of the 104 MHz top as ECO 4, over release 1.3's low-power tile, which is not changed.
The RTL is release 1.4's, that is release 1.1's top (rtl/ with the RTL patch of eco/eco1/), with the RTL patch of eco/eco4/ applied to the same copy.
That patch makes these changes, each set out in the section named:

* The feeder's input register takes a beat only while the feeder can use it, and the feeder's root gate stays open while that register holds a beat (Top, Clocks and gating).
* ``CTRL``, ``APOD``, ``PATCH_POS`` and ``SRC`` are cleared from a ``clk`` register that follows the register reset, so they change only at ``clk`` edges (Resets).
* The divider, which enables ``reg_clk``'s gate, is cleared at a ``clk`` edge, so every ``reg_clk`` pulse is whole (Clocks and gating).
* The test arm of the bypass of the synchronized core state takes the ``rst_n`` pin, as in the 120 MHz grade (Changes inside the 120 MHz grade).
* Setup's request to the coefficient memory and the AXI grant are formed from copies of its states and of the drain flag, the memory's index of the emission has no reset, and the register interface chooses a coefficient access by copies of its waiting flags (Resets). The 120 MHz grade has the same copies.

The top is a new layout, made by the top's flow from the patched RTL, and not an ECO on release 1.4's routed layout.
The mends reach the feeder, setup, the compounding unit, the register interface and the clock and reset unit, and they move the clear of about 580 configuration flops to a new network.
The ports, pins, pin order and outline are release 1.4's, which sign-off's frozen table holds, and every cell is placed afresh.
The reset networks are built after routing as in the 120 MHz grade, with the synchronizers beside the reset pins and a balanced tree for each domain, and the antennas are repaired in the 120 MHz grade's order.
The top is signed off as ``mbf_top_eco4`` with the limits in ``signoff/mbf_top_eco4.limits.toml``, which are those of release 1.0's top.

The testbench of both grades is release 1.4's (tb/ with the testbench patch of eco/eco1/), with the testbench patch of eco/eco4/ applied after it, which adds the tests of the four faults.
The RTL of both grades also carries the assertion module ``mbf_edge_check``, which synthesis leaves out.
It fails when a watched value changes while ``clk`` is low, from the first edge after the domain has left its first reset, and it is off while ``test_mode`` is high.
In both grades it watches the configuration that setup copies and the divider.
In the 104 MHz grade it also watches setup's copies of its states and of the drain flag and the register interface's copies of its waiting flags.

Low-power tile
--------------

Release 1.3 replaces the tile with a derivative that draws less power.
Its sign-off name is ``mbf_tile_lp``, and its module and macro keep the name ``mbf_tile``, so the top's netlist does not change.
In functional mode its ports, their timing budgets and their values in every cycle are those of release 1.0's tile, and the top of release 1.2 takes it without change to its netlist or layout.
Its RTL is release 1.1's, whose tile is release 1.0's, with the files in rtl_lp/ in place of those of the same name.

The delay state keeps its eight groups of four element-sub-beams and its one write path per lane, which loads and steps share.
Two things change inside it.

* The second-order step a of each element-sub-beam is held in a register of its own, which takes the load data and is clocked only by a load of that element-sub-beam.
  Its clock gate hangs below the group's gate and is enabled by a load of its lane.
  Like every clock gate it takes the scan enable as its test enable, so scan shift clocks the a registers as it clocks all others.
  A step no longer rewrites a, and the write path reads a from these registers through the same group select as d and v.
* The value that the write path offers to a group's d and v registers is held at zero in every cycle in which the group is not written.
  The write path changes every cycle, because it serves a different group in each cycle, and a register's data input that changes under a closed clock gate costs nearly as much as a clock edge.

The delay-state registers have no reset, as in release 1.0, and setup loads d, v and a of every element-sub-beam before the first step.
The contents of every delay-state register are the same as in release 1.0's tile in every cycle after its first load, so the read indices, fractions and range flags are too.
The scan chains of the tile are stitched again by location, so their order differs from release 1.0's, and the chip's scan patterns must be generated again.

Speed grades
------------

The 120 MHz grade of the block serves a front end that digitizes at 15 MS/s.
A sample period is 8 cycles at 120 MHz as at 104 MHz, and the block still takes one sample period of all 64 elements every 8 cycles.
In functional mode the ports, the registers and their behaviour in each cycle are those of the 104 MHz grade, so the Timisoara-MBF interface and the reference model hold for the grade without change.
Release 1.6 holds both grades, and its 120 MHz grade has the mends of ECO 4 in its top.
Releases 1.4 (104 MHz) and 1.5 (120 MHz) stay as tagged.

The grade is signed off as ``mbf_tile_120`` and ``mbf_top_120``, with the limits in ``signoff/mbf_tile_120.limits.toml`` and ``signoff/mbf_top_120.limits.toml``, and its modules and macros keep the names ``mbf_tile`` and ``mbf_top``.
Its RTL is release 1.4's, the low-power tile under release 1.1's top, with the files in rtl_120/ in place of those of the same name and beside them where rtl/ has none.
The grade's assertions are in rtl_120/mbf_grade_checks.sv, and the edge assertions of ECO 4 are in rtl_120/mbf_edge_check.sv.
Both levels were laid out again for release 1.5 on the outlines of RTL freeze (tile 895.20 x 899.64 um, top 4862.40 x 2434.32 um), with release 1.4's pins and the same macro places, and both reset networks are built as ECO 3 built them.
Release 1.6 keeps that tile and lays out the top again from rtl_120/ in the same way.

Clocks and port budgets at 120 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - port ``clk``
     - 8.333 ns
     - func
   * - ``reg_clk``
     - clock gate on ``clk`` that passes every second pulse
     - 16.667 ns
     - func
   * - ``clk``
     - port ``clk``
     - 40 ns
     - shift

``reg_clk`` is divided as set out under Clocks and gating, and the clock uncertainty and the 5% OCV derate are those of Targets.

The top's budgets are the 104 MHz grade's at the same share of the period, that is their values times 8.333/9.615.
The scan ports, which are idle in func, keep half the period.
In shift every port has 10 ns in and out, as at 104 MHz, and in func each reset pin is bounded at one ``clk`` period to its synchronizers.

.. list-table:: Port budgets of ``mbf_top`` in func
   :header-rows: 1
   :widths: 36 12 12 20 20

   * - ports
     - clock
     - direction
     - 104 MHz grade (ns)
     - 120 MHz grade (ns)
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - input
     - 4.3
     - 3.727
   * - ``out_ready``
     - ``clk``
     - input
     - 4.8
     - 4.160
   * - ``out_valid``, ``out_data``
     - ``clk``
     - output
     - 4.8
     - 4.160
   * - AXI4-Lite inputs
     - ``reg_clk``
     - input
     - 7.7
     - 6.673
   * - AXI4-Lite outputs
     - ``reg_clk``
     - output
     - 7.7
     - 6.673
   * - ``reg_phase``
     - ``clk``
     - output
     - 7.7
     - 6.673
   * - ``trig_valid``, ``trig_index``
     - ``clk``
     - input
     - 3.4
     - 2.947
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - input and output
     - 4.8
     - 4.167

The tile's budgets are derived from the top's floorplan as those of the 104 MHz tile are, and they come to the same share of the period.

.. list-table:: Port budgets of ``mbf_tile`` in func
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - ports
     - path outside the tile
     - direction
     - 104 MHz grade (ns)
     - 120 MHz grade (ns)
   * - ``wr_valid``, ``wr_first``, ``wr_data``
     - from the feeder's registers beside the tile's pins, a clock-to-output and a short wire
     - input
     - 1.5
     - 1.3
   * - ``coef_*``, ``clk_en``, ``rst_n``
     - broadcast to all four tiles from registers up to about 4 mm away
     - input
     - 3.0
     - 2.6
   * - ``sum_valid``, ``sum_beam``, ``sum_data``, ``sum_range``
     - about 1.5 mm of wire across the feeder band to a register in the compounding channel, and its setup
     - output
     - 4.5
     - 3.9
   * - ``scan_in``, ``scan_out``
     - idle in func, half the period
     - input and output
     - 4.8
     - 4.167

Targets at 120 MHz
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - power on the bench's workload, typical corner
     - at most 11.3 mW for the tile and 66.0 mW for the top with its four tiles
   * - idle standard-cell power
     - at most 15% of the sustained workload's, with ``CTRL.arm`` low and the register port in use
   * - utilization
     - reported against 52%

The power targets are release 1.4's 9.47 mW and 55.30 mW scaled by 120/104, which gives 10.93 mW and 63.8 mW, with about 3% of margin.
Utilization is reported against the 52% target, because the outlines are fixed and the cores are not sized to it.
The timing corners, the cell limits, the register file's report and the throughput of at most 8.0 cycles per sample period are those of Targets.

Reset timing at 120 MHz
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - quantity
     - value
   * - T_a, from the fall of the pin to the last register of its domain
     - 4.15 ns
   * - T_o, from the fall of the pin to ``out_valid``, ``reg_phase`` and the AXI ready outputs
     - 4.15 ns
   * - shortest reset pulse, one period of the domain's clock
     - 8.333 ns for ``rst_n``, 16.667 ns for ``reg_rst_n``
   * - rise seen at a ``clk`` edge
     - at least half a period (4.17 ns) before that edge

The rules of Reset timing hold with these values in place of the 104 MHz grade's.
Both bounds are set at the slow corner, where the paths are longest, and they also hold at the other corners.
Each is at most half the period, as is the output budget of ``out_valid``.
T_o plus that budget therefore stays within one ``clk`` period, and T_o plus the budget of the AXI ready outputs within one ``reg_clk`` period.
A transfer that the chip must not take thus still lies at the acting edge or the one before it.
The bounds are chosen from the timed figures of the grade's layout, with the margin that the release notes give.

Changes inside the 120 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four changes to the top are aimed at the classes of paths that release 1.4's RTL missed, or met with little slack, at 8.333 ns after placement (run grade120-placed-1).
None of them moves a cycle at the ports or of the compounding pipeline, and setup's outputs and end keep their cycles. The tile's RTL is that of the low-power tile.
The fifth item below corrects a fault that the grade's timing views found, and it moves no cycle either.
The mends of ECO 4 and the copies on the coefficient memory path under Resets are the same in both grades and are not repeated here.

* The read ports (port A) of the banks share a clock gate of their own with the enable of the compounding gate, and the coefficient memory has one with the enable of the setup gate.
  After the clock tree is built, the layout takes each of these two gates' clock from a point of the same tree 0.8 ns ahead of the leaf that the tree builder gave it, and a buffer beside that point drives the wire to the gate so that the tree's nets keep their load.
  A bank's read data takes 7.41 to 7.71 ns at the slow corner, and about 7.9 ns with the derate into a capture register (Memories), which is more than the period less the uncertainty and the register setup.
  With the offset the read data has the period plus 0.8 ns, which leaves about 0.7 ns for the skew and the wire, against about 1.2 ns at 104 MHz.
  Port B, which writes, stays on the compounding tree with the registers that drive it.
  The paths into the macros have the period less the offset, and their hold margin at the macro pins grows by as much.
* Setup computes the squared distances by shift and add, and the grade takes two cycles per step, the low 17 bits first and then the high 17 bits with the carry of the low half.
  This halves the adder on the deepest path of setup.
  The roots are then ready in cycle 120 after the trigger, 48 cycles later than in the 104 MHz grade, and setup applies its results after its last coefficient read, in cycle 133 at the earliest (134 for a trigger accepted at edge 3 of a core reset's release).
  Setup therefore ends on the same cycle as in the 104 MHz grade, and an assertion of the grade holds that setup never waits for the roots once its coefficient reads have ended.
* Each square root copies its radicand at start and shifts the copy two bits a step, in place of selecting the step's pair by index, and the borrow of the trial subtraction serves as the comparison.
  The root takes the same number of cycles, and each step loses the pair select and the comparator from its path.
* The register domain's terms of each AXI ready output are held in registers on ``reg_clk``, set from the state that the domain takes at the edge.
  ``s_axi_wready`` is then one register, and ``s_axi_awready`` and ``s_axi_arready`` are each one register, bit 15 of the address and the synchronized core state through one gate.
  The core state comes from a ``clk`` register and reaches these outputs in one ``clk`` period, of which the grade's AXI output budget leaves about 1.4 ns inside the block after the uncertainty.
  The ready registers are cleared by the divider's synchronized reset directly, as ``reg_phase`` is, and a fall of ``reg_rst_n`` still clears the ready outputs without a clock edge.
  They rise at the edge that releases the register domain, from a copy of the first stage of its synchronizer.
  With ``test_mode`` high, where the pin releases the domain directly, they rise at the first ``reg_clk`` edge after the release.
* The test arm of the bypass of the synchronized core state takes the ``rst_n`` pin, which with ``test_mode`` high is the core's reset anyway.
  With the core's reset there, a path ran from the core synchronizer through both bypasses into the AXI ready outputs, which no mode has but a timer with ``test_mode`` free times, and the top's timing views gave those outputs a clock-to-output 1.7 ns later than the netlist has.
* The copies of setup's states and of the drain flag that the coefficient memory path uses (Resets) are held equal to their originals by the grade's assertions in every bench run, from the second edge after a release.
  The 104 MHz grade's edge assertions hold instead that the copies change only at ``clk`` edges (ECO 4).
