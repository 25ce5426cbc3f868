Timisoara-MBF interface
=======================

``mbf_top`` is clocked by ``clk`` at 104 MHz, except for its AXI4-Lite slave, which runs on ``reg_clk`` at half that rate.
Inputs are sampled at rising clock edges, and outputs change after them.
Budgets count from the mean clock arrival at the port registers, and inputs have a minimum delay of 0.
The formats, rules and timing of the design are given in the Timisoara-MBF specification.

This document describes release 1.6, whose ports and register map are those of release 1.1.
Release 1.1 adds the register ``WORDS_DROPPED`` at 0x000C, which is unmapped in release 1.0, and changes nothing else at the ports or in the register map.
The periods and budgets given here are those of the 104 MHz grade, and the specification gives the 120 MHz grade's under Speed grades.

Top ports
---------

Samples
~~~~~~~

The sample ports are on the west edge, on ``clk``, with an input budget of 4.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - bits
     - description
   * - ``smp_valid``
     - in
     - 1
     - A beat is present in this cycle.
   * - ``smp_data``
     - in
     - 80
     - For beat b of a period and tile t, element 2b of patch t in [20t+9:20t] and element 2b+1 in [20t+19:20t+10], each a 10-bit two's complement sample.

There is no ready signal, and each valid beat is taken.
A valid beat while an emission window is open is the next beat of that emission.
The first valid beat after setup has ended opens the window and is beat 0 of depth 0, and the window closes after its 16,384th beat.
The source keeps ``smp_valid`` low after a trigger as the specification sets out under Setup timing.
It may drop ``smp_valid`` for any number of cycles inside a window.
Valid beats while no window is open are ignored, and they are counted in ``BEATS_IGNORED`` while ``CTRL.arm`` is 1 and the core is out of reset.

Trigger
~~~~~~~

The trigger ports are on the north edge, on ``clk``, with an input budget of 3.4 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - bits
     - description
   * - ``trig_valid``
     - in
     - 1
     - A trigger in this cycle. Each cycle with ``trig_valid`` high is one trigger.
   * - ``trig_index``
     - in
     - 3
     - Emission index of the trigger.

Which triggers are accepted is set out in the specification under Frames and emissions.

Output
~~~~~~

The output ports are on the east edge, on ``clk``, with a budget of 4.8 ns for ``out_valid`` and ``out_data`` and for the input ``out_ready``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - bits
     - description
   * - ``out_valid``
     - out
     - 1
     - A word is offered. Driven from a register.
   * - ``out_data``
     - out
     - 32
     - The word, with the fields below. Driven from registers.
   * - ``out_ready``
     - in
     - 1
     - The serializer takes the word in this cycle.

A word is transferred at an edge at which ``out_valid`` and ``out_ready`` are both high.
Once offered, a word and ``out_valid`` stay unchanged until it is transferred.
``out_valid`` does not wait for ``out_ready``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [15:0]
     - compounded sum, 16-bit two's complement
   * - [26:16]
     - word, addr12 mod 2048
   * - [27]
     - sub-beam
   * - [29:28]
     - patch
   * - [31:30]
     - 0

Words come only from the last emission of a frame, one for each sum, in the order in which the sums reach the compounding unit.
That is, by period, and within a period (patch 0, sub-beam 0), (0, 1), (1, 0) and so on to (3, 1).
A last emission gives 16,384 words, unless some were dropped by a full queue.

Register port
~~~~~~~~~~~~~

The AXI4-Lite slave is on the north edge, on ``reg_clk``, with a budget of 7.7 ns for inputs and outputs.
``reg_phase`` is on the north edge, on ``clk``, with an output budget of 7.7 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - bits
     - description
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 16
     - byte address of the write
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - byte enables, bit n for ``wdata[8n+7:8n]``
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - 0 (OKAY), or 2 (SLVERR) for an unmapped address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - byte address of the read
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data, 0 for an unmapped address
   * - ``s_axi_rresp``
     - out
     - 2
     - 0 (OKAY), or 2 (SLVERR) for an unmapped address
   * - ``reg_phase``
     - out
     - 1
     - High in the ``clk`` cycle that ends with a ``reg_clk`` rising edge.

The master sets up its AXI inputs for a ``reg_clk`` edge and samples the slave's outputs there.
In ``clk`` terms, these are the edges that end a cycle with ``reg_phase`` high.
A write needs its address and its data, which may come in either order or together, and it counts as accepted once both have been accepted.
The slave handles one write and one read at a time.
It accepts a new write address or data only after the previous write response has been taken, and a new read address only after the previous read data has been taken.
A read and a write may be in progress together.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

``clk``, ``rst_n`` and ``reg_rst_n`` are on the north edge.
The test ports are on the south edge, on ``clk``, with 10 ns in and out in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - bits
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 9.615 ns in func and 40 ns in shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``reg_rst_n``
     - in
     - 1
     - register reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of the clock gates, 0 in func
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers, 0 in func
   * - ``scan_in``
     - in
     - 10
     - chain inputs, [1:0] for the top logic and [2t+3:2t+2] for tile t
   * - ``scan_out``
     - out
     - 10
     - chain outputs, numbered like ``scan_in``

A register reset holds ``reg_phase`` low from the ``clk`` edge at which it acts, and ``reg_clk`` can still give a whole pulse at that edge.
The register domain is held in reset during such a pulse, and ``reg_clk`` gives no later pulse until the register reset's release.
The specification gives these edges under Reset timing.

Registers
---------

The registers are 32 bits wide at 16-bit byte addresses, and ``wstrb`` applies byte by byte.
Bits not listed read as 0 and ignore writes.
A write to a read-only register is ignored and answered OKAY.
A write to an unmapped address is ignored and a read returns 0, both with SLVERR.
An address whose two low bits are not 0 is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``CTRL``
     - rw
     - arm and frame length
   * - 0x0004
     - ``STATUS``
     - w1c and ro
     - sticky flags and live state
   * - 0x0008
     - ``BEATS_IGNORED``
     - ro, write clears
     - count of ignored beats
   * - 0x000C
     - ``WORDS_DROPPED``
     - ro, write clears
     - count of output words dropped on overflow (release 1.1)
   * - 0x0010, 0x0014
     - ``APOD0``, ``APOD1``
     - rw
     - apodization weights
   * - 0x0020 + 4p
     - ``PATCH_POS`` p
     - rw
     - centre of patch p, p = 0 to 3
   * - 0x0040 + 8e
     - ``SRC_XY`` e
     - rw
     - virtual source of index e, x and y, e = 0 to 7
   * - 0x0044 + 8e
     - ``SRC_Z`` e
     - rw
     - virtual source of index e, z
   * - 0x0080 + 4p
     - ``OFFSET`` p
     - ro
     - offset of patch p
   * - 0x8000 + 8w + 4h
     - ``COEF`` w, h
     - rw
     - half h of coefficient word w, w = 0 to 1023, h = 0 or 1

All registers but ``COEF`` answer during a core reset.

CTRL
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - bits
     - field
     - reset
     - description
   * - [0]
     - ``arm``
     - 0
     - Triggers are accepted only while ``arm`` is 1. Clearing it ends the current frame early.
   * - [6:4]
     - ``last_index``
     - 7
     - Index of a frame's last emission, copied by each trigger with index 0.

STATUS
~~~~~~

Bits [2:0] are sticky.
Hardware sets them, and writing 1 clears them.
If hardware sets a bit in the same ``reg_clk`` cycle in which software clears it, the bit is set.
They belong to the register domain, which a core reset leaves alone, and a register reset clears them.
Bits [11:8] show live state, which a read samples at the ``reg_clk`` edge after the one that accepts the read.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - bits
     - field
     - reset
     - description
   * - [0]
     - ``overflow``
     - 0
     - A word was dropped because the output queue was full.
   * - [1]
     - ``trig_ignored``
     - 0
     - A trigger was refused while ``arm`` was 1.
   * - [2]
     - ``range``
     - 0
     - A read of some sum was out of range.
   * - [8]
     - ``armed``
     - 0
     - Copy of ``CTRL.arm``.
   * - [9]
     - ``window``
     - live
     - An emission window is pending (setup has ended and no beat has come yet) or open.
   * - [10]
     - ``setup``
     - live
     - Setup is running.
   * - [11]
     - ``core_reset``
     - live
     - The core is in reset, as the register domain sees it. The same view decides whether a ``COEF`` address is accepted.

BEATS_IGNORED
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - bits
     - field
     - reset
     - description
   * - [15:0]
     - ``count``
     - 0
     - Valid beats that arrived while ``CTRL.arm`` was 1, the core was out of reset and no window was open, saturating at 0xFFFF. Any write clears it, whatever its ``wstrb``.

Beats while ``arm`` is 0 are not counted, because the feeder's clock is gated off in idle.

WORDS_DROPPED
~~~~~~~~~~~~~

Release 1.1 adds this register. In release 1.0, 0x000C is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - bits
     - field
     - reset
     - description
   * - [15:0]
     - ``count``
     - 0
     - Output words dropped because the output queue was full, saturating at 0xFFFF. Any write clears it, whatever its ``wstrb``.

Each drop is one event that sets ``STATUS.overflow``, that is a push that finds 16 words in the queue at the start of its cycle.
At most one word is dropped per ``clk`` cycle, and the count takes every drop, two in one ``reg_clk`` cycle included.
A word dropped in the ``clk`` cycle that ends with edge k is counted at the first ``reg_clk`` edge at or after edge k+2.
A read returns the count as it stands after the ``reg_clk`` edge at which its address is accepted.
A clearing write takes effect at the ``reg_clk`` edge at which the later of its address and data is accepted, and the count after that edge holds exactly the drops counted at it, so a drop that meets the clear is kept.
The register belongs to the register domain.
A register reset clears it.
After the register reset's release, with the edges numbered as the specification does under Resets, drops counted at edge 8 or later are counted, and drops counted at edge 6 or earlier are lost.
A core reset alone leaves the count as it is, and the words that a core reset empties out of the queue are not drops.
A drop in the ``clk`` cycle that ends with edge k is lost when a core reset acts at edge k+1 or earlier, as it is for ``STATUS.overflow``, with the edge at which it acts given in the specification under Reset timing. A drop at an edge between the fall of ``rst_n`` and that edge may be counted once or not at all.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

All configuration fields reset to 0.
Coordinates are 16-bit two's complement with an LSB of 1/16 sample, and weights are 8-bit unsigned.
A write takes effect at the next accepted trigger, which copies the configuration it needs.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - register
     - bits
     - field
   * - ``APOD0``
     - [7:0], [15:8]
     - weight of patch 0 for sub-beam 0 and sub-beam 1
   * - ``APOD0``
     - [23:16], [31:24]
     - weight of patch 1 for sub-beam 0 and sub-beam 1
   * - ``APOD1``
     - [7:0], [15:8]
     - weight of patch 2 for sub-beam 0 and sub-beam 1
   * - ``APOD1``
     - [23:16], [31:24]
     - weight of patch 3 for sub-beam 0 and sub-beam 1
   * - ``PATCH_POS`` p
     - [15:0], [31:16]
     - xp and yp
   * - ``SRC_XY`` e
     - [15:0], [31:16]
     - xs and ys
   * - ``SRC_Z`` e
     - [15:0]
     - zs

OFFSET
~~~~~~

``OFFSET`` p holds in [10:0] the offset of patch p for the current emission.
It changes when setup applies the offsets of a new emission, before the window opens, and a core reset sets it to 0.

COEF
~~~~

``COEF`` w, h maps half h of word w of the coefficient memory, h = 0 to bits [31:0] and h = 1 to bits [63:32].
Word 128e+32p+2i+s holds d in [23:0], v in [47:24] and a in [63:48] for emission index e, patch p, element i and sub-beam s.
``wstrb`` masks the write byte by byte.
The contents survive both resets and are undefined at power-up, and software writes the words of an index before its first trigger.
An access waits while setup reads the memory, at most until setup ends by cycle 256 after the trigger, and it is refused during a core reset, as set out below.

While setup is idle, a ``COEF`` write accepted at a ``reg_clk`` edge raises ``bvalid`` at the third ``reg_clk`` edge after it, and a read raises ``rvalid`` at the fourth.
The response is therefore taken by the master at the fourth or the fifth edge.
A ``COEF`` read and write in flight together are performed one after the other, in the order in which they were accepted and the write first when both were accepted at one edge.
The later one starts its memory access only after the earlier one's, and it raises its valid at its own figure or at the seventh ``reg_clk`` edge after the earlier one was accepted, whichever is later.
After a register reset the first access takes one ``reg_clk`` cycle longer, as the specification sets out under Resets.

Tile ports
----------

``mbf_tile`` has one parameter, ``HISTORY_DEPTH``, which is 12 by default and legal from 6 to 12.
All ports are on the north edge, on ``clk``.
The tile's port budgets are derived from the top's floorplan and are set in the tile's constraints, not in the limits.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - port
     - dir
     - bits
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized at the top, asserted asynchronously in the tile's flops
   * - ``clk_en``
     - in
     - 1
     - enable of the tile's root clock gate
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of the tile's clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the tile's two chains, with ``scan_out`` tied low in the RTL until the chains are stitched
   * - ``wr_valid``
     - in
     - 1
     - one beat of the patch
   * - ``wr_first``
     - in
     - 1
     - with ``wr_valid``, beat 0 of depth 0 of an emission
   * - ``wr_data``
     - in
     - 20
     - element 2b in [9:0] and element 2b+1 in [19:10]
   * - ``coef_valid``
     - in
     - 1
     - one coefficient word for the element-sub-beam in ``coef_index``
   * - ``coef_index``
     - in
     - 5
     - 2i+s for element i and sub-beam s
   * - ``coef_data``
     - in
     - 64
     - d in [23:0], v in [47:24], a in [63:48]
   * - ``coef_apod``
     - in
     - 16
     - weight of sub-beam 0 in [7:0] and of sub-beam 1 in [15:8], taken with ``coef_valid`` when ``coef_index`` is 0
   * - ``sum_valid``
     - out
     - 1
     - a patch sum is present
   * - ``sum_beam``
     - out
     - 1
     - sub-beam of the sum
   * - ``sum_data``
     - out
     - 12
     - patch sum, 12-bit two's complement
   * - ``sum_range``
     - out
     - 1
     - with ``sum_valid``, one of the 16 reads of this sum was out of range

The beat number b counts the beats since the last ``wr_first`` modulo 8.
``wr_first`` restarts the beat and period counts and the history fill, and entries older than that sample read as zero.
Any number of beats may come between two ``wr_first`` pulses, and a period that the next ``wr_first`` cuts short gives no sum.
Each coefficient word replaces the delay state of its element-sub-beam, and all 32 words of an emission arrive before its ``wr_first``.
The sub-beam-0 and sub-beam-1 sums of a period leave in consecutive cycles, the sub-beam-1 sum at most 15 cycles after the beat 7 that completed the period.
``clk_en`` must be high without a break from the cycle of an emission's first ``coef_valid`` until the cycle after its last ``sum_valid``, and it may be low at any other time.
The tile keeps its state while ``clk_en`` is low.
The tile registers ``coef_valid``, ``coef_index`` and ``coef_data`` before it loads the delay state, so ``clk_en`` must stay high for one cycle after the last ``coef_valid``.
``sum_range`` is reported with each sum and is not held in the tile, and the sticky ``STATUS.range`` bit is kept at the top.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - AXI access to ``COEF`` while setup reads the coefficient memory
     - Setup has priority, and the access waits until setup's 128th read. Because setup's reads are consecutive, an access lands before them or after them, never in between.
   * - AXI write to a ``COEF`` word of the index being set up
     - A write answered before the trigger is used by that setup. A write answered after setup has ended (``STATUS.setup`` low again) is used from the next trigger of that index. For a write answered in between, the order is free.
   * - AXI read and write to the same address
     - They take effect in the order in which they were accepted. If both are accepted in the same cycle, the write goes first.
   * - Sticky ``STATUS`` bit set by hardware in the ``reg_clk`` cycle in which software clears it
     - The bit is set afterwards.
   * - Write to ``BEATS_IGNORED`` in a ``reg_clk`` cycle in which beats are counted
     - The order is free. The count afterwards is 0 or includes the beats of that cycle.
   * - Write to ``WORDS_DROPPED`` at the ``reg_clk`` edge at which drops are counted (release 1.1)
     - The clear goes first. The count afterwards is the number of drops counted at that edge, 1 or 2, and later drops add to it.
   * - ``APOD``, ``PATCH_POS`` or ``SRC`` written during a frame
     - The running emission keeps the values copied at its trigger. The next accepted trigger of any index copies the new values. A write answered before a trigger is used by it, one answered more than 8 ``clk`` cycles after it is not, and in between the order is free.
   * - ``CTRL.last_index`` written during a frame
     - The frame keeps the value copied by its index-0 trigger. The next frame uses the new value.
   * - ``CTRL.arm`` cleared during a frame
     - The frame ends early. An emission that is running completes, and if it is the frame's last its words are output. Only index 0 is accepted after ``arm`` is set again.
   * - Trigger or beat sampled at the ``reg_clk`` edge that accepts a ``CTRL`` write changing ``arm``
     - The write takes effect at that edge. A trigger sampled at that edge sees the new value of ``arm``, and one sampled at the ``clk`` edge before sees the old one. A beat sampled at that edge is not counted, whether ``arm`` is set or cleared.
   * - Trigger while ``CTRL.arm`` is 0
     - Ignored, no flag. The frame is broken.
   * - Trigger at a register reset
     - Edge 1 is the ``clk`` edge at which the register reset acts, as the specification sets out under Reset timing. The configuration returns to its defaults with ``arm`` low just after the first ``clk`` edge that sees the reset, edge 1 at the latest. A trigger that the port samples before the fall is set up with the whole configuration from before the reset, one sampled at an edge between the fall and edge 1 is set up with it or refused, and one sampled from edge 1 on is refused. A trigger set up with the old configuration runs and completes as usual, with its words output if it is its frame's last. The frame then ends early, because ``arm`` is low, and a trigger refused for that is ignored without a flag.
   * - Trigger while setup runs or a window is pending or open, that is up to the cycle of the previous emission's 16,384th beat
     - Refused, ``STATUS.trig_ignored`` is set, and the frame is broken. The emission in progress goes on. A trigger in the cycle after the 16,384th beat is accepted if the other conditions hold.
   * - Trigger with an unexpected index (above 0 and not one more than the previous accepted index, or any index above 0 after a complete or broken frame)
     - Refused, ``STATUS.trig_ignored`` is set, and the frame is broken.
   * - Trigger with index 0 during a frame
     - Accepted if the other conditions hold. A new frame starts and the old one is discarded.
   * - Valid beat while no window is open
     - Ignored. It is counted while ``arm`` is 1 and the core is out of reset.
   * - Valid beat in cycles 0 to 256 after an accepted trigger
     - The source must not send one. One before setup ends is ignored and counted, and one after setup ends opens the window as beat 0.
   * - Push to a full output queue
     - A push that finds 16 words in the queue at the start of its cycle is dropped, even if a word leaves in that cycle. The half-word is still cleared, ``STATUS.overflow`` is set, ``WORDS_DROPPED`` counts the word (release 1.1), and the pipeline does not stall. Later words follow in order.
   * - Core reset alone in mid-traffic
     - The emission stops, the queue is emptied, and ``out_valid`` is low. Samples and triggers are ignored, not counted and not flagged. Ordinary register accesses are answered, ``STATUS.core_reset`` is 1, and ``reg_phase`` keeps toggling. After the reset, beats of the interrupted emission find no window and are counted while ``arm`` is 1, and only index 0 is accepted.
   * - AXI access to ``COEF`` during a core reset
     - Its address is not accepted (``awready`` or ``arready`` low for it) until the core is out of reset. Whether the write data is accepted earlier is free.
   * - AXI access to ``COEF`` accepted before a core reset
     - It stays pending and completes after the reset. A write leaves its word with the written value, and a read returns the memory contents.
   * - Register reset alone in mid-traffic
     - All AXI ready outputs are low, and a transaction in progress gets no response. ``reg_phase`` is low, and ``reg_clk`` stops as set out under Clocks, resets and test. The configuration returns to its defaults with ``arm`` low, which ends the frame early, and the running emission completes with its copied values.
   * - Either reset during a ``COEF`` write
     - With ``test_mode`` low, the write lands whole on its word or not at all, and no other word changes.
   * - First cycle after a core reset
     - The first cycle whose inputs the core takes is defined in the specification under Resets. A trigger with index 0 in that cycle is accepted if ``arm`` is 1, and one with another index is refused and flagged. A beat in that cycle is handled like any other. A ``COEF`` access is accepted again once the register domain sees the core out of reset, and ordinary registers are unaffected.
   * - First cycle after a register reset
     - ``reg_clk`` restarts and the register domain leaves reset as defined in the specification under Resets. A request presented in the first ``reg_clk`` cycle after that is accepted within the bound given there and completes normally, with the configuration at its defaults. Triggers are ignored until ``arm`` is set.
