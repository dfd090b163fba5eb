Specification of l2_slice
=========================

The slice is one of the four that make up the 256 KB shared L2 of the eight-core ADAS cluster. It holds 64 KB in 4 ways of 256 sets, with 64-byte lines and 40-bit physical addresses. Beside the lines it keeps what the cluster needs to roll back to its last checkpoint after a transient fault, without a reset. We close it as one flat level, ``l2_slice``, of about 50,000 instances and 19 SRAM macros, in ASAP7 at 800 MHz at the slow corner (SS, 0.63 V, 100 C) under the 15-year automotive grade.

The ports, the ordering rules, the ring registers and the reset behaviour seen from outside are specified in the Interface document. This note describes how the slice meets them and how it is built. Figures that rest on the abstract SRAM views are marked as estimates.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Unit
     - Module, instance
     - Contents
   * - Tag pipeline
     - ``tag_pipe``, ``u_tag_pipe``
     - Arbitration between new requests, replays, fill installs and scrubs, the four tag macros, the tag SEC-DED check, tag compare, victim choice, the miss table and the miss request channel
   * - Data banks
     - ``data_banks``, ``u_data_banks``
     - Eight data macros and four check macros, the way mux, the corrector, write merge and check-bit encoding, the fill buffer and the victim buffer
   * - Epoch state
     - ``epoch_state``, ``u_epoch_state``
     - V, W and C of the 1,024 lines in 3,072 flops, one read port for the looked-up set with a bypass from the write in progress, close and rollback in one cycle
   * - Log staging queue
     - ``log_queue``, ``u_log_queue``
     - Three log macros holding 64 entries, their pointers and the AXI4 write master
   * - Write-hazard control
     - ``hazard_ctrl``, ``u_hazard_ctrl``
     - Writes and write-backs in flight by set and way, stalls and replays, ordering of the log push against the data write
   * - Register-ring node
     - ``ring_node``, ``u_ring_node``
     - Ring interface on ``ring_clk``, the crossing to ``clk``, the registers and error counters, ECC error injection

The leaf modules are the SEC-DED coders for 64-bit words (``secded64_enc``, ``secded64_dec``) and for the 27-bit tag field (``secded27_enc``, ``secded27_dec``), one wrapper per macro type (``sram_tag``, ``sram_data``, ``sram_check``, ``sram_log``), the clock-gate wrapper ``clock_gate`` and the two-flop synchronizer ``sync_cell``. Each module is in one file under rtl/.

The epoch state stays in flops rather than in a macro because a close or a rollback changes the state of all 1,024 lines in one cycle.

Pipeline
--------

The pipeline runs on ``clk``. Edges are numbered from the edge E0 on which an operation is loaded into the A register. At each edge the A register takes one operation, chosen in this order:

1. A write-back reserved three edges earlier. The A register holds no lookup at that edge because the arrays are written from the C register.
2. The re-injection of the operation now in the C stage (see Misses and replays, and Error correction).
3. A fill install.
4. A replay from the miss table, oldest eligible entry first.
5. A new cluster request.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Cycle
     - Work
   * - A
     - E0 to E1
     - The operation drives the addresses of all 16 lookup macros (4 tag, 8 data, 4 check), which read at E1. An install instead writes the tag macro, both data macros and the check macro of its way from the fill buffer.
   * - L
     - E1 to E2
     - Macro outputs, epoch row of the set from ``epoch_state``, raw tag compare qualified by V, hit way, victim choice, way mux to 576 bits (512 data, 64 check) of the hit way or of the victim way on a miss, the four tag syndromes in parallel (masked by V). L register at E2.
   * - C
     - E2 to E3
     - Forwarding, eight word decoders, the corrected half for the response, strobe merge, new check bytes for the words that change, refusal of a partial write over an uncorrectable word, capture of a log entry (raw) and of a victim (corrected), miss table update, response register. C register at E3.
   * - W
     - E3 to E4
     - Write-back of the merged half into data macro (way, half) and of the full check row into check macro (way) at E4, log push in the same cycle, ``epoch_state`` write. The C register contents stay one more cycle in the W register for forwarding.

``cl_req_ready`` for edge Ek is computed from registered state only, not from the ``cl_req_*`` inputs. It is low when an operation of higher priority takes the slot or when a credit is short.

A read hit accepted at E0 loads the response register at E3 and is taken at E4, which is 4 cycles. The slowest read hit is one whose tag needs a scrub. It is re-injected at E3, loads the response register at E6 and is taken at E7, which meets the limit of 7 with nothing to spare. A stage added between A and C would push that case past the limit. Timing must therefore close in four stages.

Data-array cycles
-----------------

- A lookup reads the whole line in all four ways, which takes one data-array cycle. Read hits stream at one per cycle.
- A write takes one more cycle for its write-back. The slot is reserved at acceptance. A write accepted at E0 blocks acceptance at E3, whether it then hits or misses.
- A logged write takes the old line from its lookup and costs nothing beyond an ordinary write. The requirement would allow one extra cycle.
- A fill install writes the tag, both data halves and the check row of one way in one cycle.
- A tag scrub writes the corrected tag in the W stage of its replay, and reserves that slot as a write does.

No macro is read and written on the same edge, and ``rd_out`` is used only in the cycle after a read.

Forwarding and bypasses
-----------------------

No accepted operation waits inside the pipeline for an array slot or a staging entry. Younger operations see the effect of all older ones through forwarding, reserved slots and credits.

- Data. The merged half-line of a write hit is forwarded in the C stage from the C register (the operation one ahead) and from the W register (two ahead), per half, with the youngest winning. The check row comes from the youngest write to the line.
- Array timing. An operation three behind a write cannot exist, because the write-back holds that slot. An operation four behind reads the arrays after the write.
- Line state. A change of V, W or C by a write, an eviction, an install or a tag invalidation is forwarded in the C stage from the C and W registers. The ``epoch_state`` read port also sees a write presented in the same cycle, which lands at the coming edge.
- Way reservation. A miss in the C stage to the same set reserves its victim way for the lookup one behind it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Hazard
     - Resolution
   * - Lookup of a set with an older write not yet written back
     - Data forwarding from the C and W registers
   * - Epoch-state read one cycle behind a state write to the same set
     - ``epoch_state`` bypass and state forwarding in the C stage
   * - Request to a line with an outstanding miss
     - Parked behind the older entry (WAIT_LINE)
   * - Miss to a set whose four ways are reserved by outstanding fills
     - Parked until an entry frees (WAIT_SET)
   * - Miss to a line still in the victim buffer
     - Parked until the last victim beat is taken (WAIT_VICTIM)
   * - Full staging queue
     - Staging credit taken at acceptance
   * - Tag syndrome in a valid way
     - Scrub and one replay, or invalidation of the way
   * - Close or rollback with traffic, misses or victims in flight
     - Acceptance stops, the slice drains, then the change applies in one cycle

Misses and replays
------------------

The miss table has 8 entries, and the entry number is ``mu_miss_id``. Acceptance is held back by three credits, and an accepted request always finds the resources it needs.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Resource
     - Size
     - A request is accepted only while
   * - Miss entries
     - 8
     - valid entries plus operations in A, L and C stay below 8
   * - Log staging entries
     - 64
     - staging entries in use plus writes in flight in the pipeline and the table stay below 64
   * - Response queue
     - 4
     - queued responses plus lookups in A, L and C stay at most 4. A hit that then finds the queue full waits in a miss entry, so with ``cl_rsp_ready`` low up to 12 requests can be accepted.

In the C stage an operation, new or replayed, first looks for older valid entries of the same line through an age matrix. A replay whose fill failed is ordered in the same way before it answers.

- If an older entry of the line is parked, the operation parks behind it.
- If an older entry of the line has its replay in flight behind this operation (issued in this or the last cycle), the operation is re-injected at the next edge so that it falls in behind that replay.
- Otherwise a replay whose fill failed answers with ``cl_rsp_err``, a hit completes and frees its entry if it was a replay, and a miss either parks (next table) or takes an entry in state MISS, which reserves the victim way, evicts the victim and sends ``mu_miss``.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - State
     - Meaning
     - Left when
   * - WAIT_LINE
     - An older entry of the same line is parked
     - No older entry of the line is parked
   * - WAIT_SET
     - All four ways of the set are reserved
     - An entry frees
   * - WAIT_VICTIM
     - The line is in the victim buffer, or the victim is dirty and the buffer is full or 15 victims are not done
     - The buffer empties or ``mu_vict_done`` arrives
   * - ISSUED
     - The replay or re-injection is in the pipeline
     - Its lookup completes or parks again
   * - MISS
     - The miss request is sent and the way is reserved
     - Both fill beats are in
   * - FILLED
     - The line is installed and the replay is eligible
     - The replay has looked up

Fill beats land in a one-line fill buffer, and their check bytes are encoded as they arrive. When both beats are in, the fill asks for an install at priority 3. The line is installed with V=1, W=0, C=0, and the entry's replay is eligible next. The way stays reserved until that replay has looked up. The fetched line thus serves the request that fetched it and cannot be evicted before.

A fill with ``mu_fill_err`` installs nothing. Its request and the WAIT_LINE entries of the same line are answered with ``cl_rsp_err`` in acceptance order, and FILL_ERR counts once.

Victims
-------

The victim way is chosen in the L stage of the missing lookup, among ways that are not reserved by a miss entry or by a miss to the same set in the C stage. Whether the operation in C takes its miss entry is known only late in the cycle, so the L stage chooses from registers both the victim that follows if it does (its way reserved, the pointer moved) and the one that follows if it does not, and the C-stage decision selects between them. A lookup therefore never finds its victim changed by the operation ahead of it. It is the lowest-numbered invalid way if there is one, otherwise the first unreserved way at or after the victim pointer. This is one 2-bit pointer for all sets, which advances by one at each eviction of a valid line (filling an invalid way does not move it). The victim line is read in the same lookup through the way mux, corrected in the C stage and removed from the set at the W stage (V=W=C=0), so nothing hits it while the fill is outstanding.

A victim is sent only if it is dirty (C or W). It goes out of the one-line victim buffer as two beats, with ``mu_vict_written`` set to W and not C. Words that cannot be corrected are sent as read and count in DATA_UE. A 4-bit counter holds the victims whose last beat was taken and for which ``mu_vict_done`` has not yet come. A miss with a dirty victim waits while the counter is at 15, and a close or rollback waits for it to reach zero.

Checkpoints
-----------

``epoch_state`` holds 256 sets by 4 ways by 3 bits. It is read for the looked-up set and written once per operation at the W stage. The effect of each event on a line is listed in the Interface document, section Checkpoints.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Operation at W
     - ``epoch_state`` write
   * - Write hit
     - W=1
   * - Eviction
     - V=0, W=0, C=0
   * - Fill install
     - V=1, W=0, C=0
   * - Uncorrectable tag error in a valid way
     - V=0, W=0, C=0

A write hit to a line with C=1 and W=0 captures the raw old line and its raw check row from its lookup in the C stage. The W stage pushes them into the log at the same edge as the data write-back. The old line is thus in staging no later than the new data reaches the array.

Close and rollback share one sequence.

1. On ``ep_req_valid`` the slice stops accepting requests.
2. It waits until the pipeline, the miss table, the fill buffer and the victim buffer are empty and the outstanding-victim counter is zero. A rollback also waits until the log is empty, with all AXI4 write responses back.
3. For one cycle it pulses ``close`` or ``rollback`` into ``epoch_state`` and raises ``ep_req_ready``. A close adds one to ``ep_epoch``.
4. After a rollback it accepts no request and sends no miss until ``ep_restore_done``.

A write accepted before the close request was seen therefore belongs to the closing epoch. The close and rollback pulses leave a register and are buffered out to the 3,072 flops within the cycle. No state write is presented in the same cycle.

The protocol models are described in the Protocol models document.

Log staging queue
-----------------

A staging entry is 768 bits across the three log macros. ``u_log_ram_0`` holds old half 0, ``u_log_ram_1`` old half 1, and ``u_log_ram_2`` the third beat with the check bits, the line address and the epoch number. A push writes all three macros at the next edge, and a read for the AXI4 side loses to a push on the same edge.

An entry is reserved for each accepted write and released when the write completes without logging. The queue counts entries from the push until their write response (0 to 64). Bursts leave in push order, and several may be outstanding. The burst format, the beat layout and ``log_awaddr`` are given in the Interface document, section Log.

Error correction
----------------

Each 64-bit data word has 8 check bits, and each tag row protects its 26-bit tag and state bit with 7 check bits. The tag row is ``{check[6:0], state, tag[25:0]}``, and the state bit is written 1 at a fill install.

- The four tag decoders run in the L stage. Their syndromes count only in ways with V=1, because invalid rows hold power-up contents.
- A single tag error in a valid way, found in the L stage, re-injects the operation from the C stage (at E3 for an operation loaded at E0). The replay carries the corrected tag of that way, which overrides the raw tag in the L stage of the replay, and writes it back at its W stage. TAG_CE counts once.
- A double tag error in a valid way clears V, W and C of that way at the W stage, counts in TAG_UE (and LOST_DIRTY if the line was dirty), and answers ``cl_rsp_err``. Nothing else changes.
- The eight word decoders run in the C stage on the selected way. A read returns its half corrected, or ``cl_rsp_err`` if the half holds an uncorrectable word.
- A write encodes new check bits only for the words its strobes change. Words it leaves alone keep their raw data and check bits, and the check bytes of the other half are written back as read, so an uncorrectable word stays detectable.
- A write that covers part of a word with an uncorrectable error is refused with ``cl_rsp_err`` and changes nothing. A write that covers the whole word replaces it.

The ring node can arm an injection of a single or double error into the next tag, data or check write (register INJECT in the Interface document). The data banks XOR the chosen bits into that write and pulse ``inject_used``, which disarms it. All ECC paths can therefore be exercised from the ports.

Register-ring node
------------------

The ring side runs on ``ring_clk``. It passes packets on with one cycle of delay, decrements the hop count of requests, takes off requests with hop count zero and returns their responses in the first empty slot. Packet format, statuses and the register map are in the Interface document, section Register ring.

The registers and counters live in the ``clk`` domain. An access crosses with a request and acknowledge handshake through ``sync_cell`` wrappers. Apart from the handshake, only data held stable by it crosses. The ring side learns through a synchronizer that the ``clk`` domain is in reset and then answers status 3. An access in flight when the ring side is reset either completes or is dropped with no effect.

DATA_UE_LOC was added in release 1.2 (Interface document, section Register ring). The ring node registers the DATA_UE pulse, a victim flag, the eight per-word double-error flags of the C stage's decoders and a write to 0x0F, and works out the location from these one cycle later. The flags are the last signals of the C stage, and encoding them in the same cycle missed setup by 187 ps at SS on a trial layout. In that next cycle the W-stage registers ``w_set``, ``w_way`` and ``w_half`` still hold the operation that raised the pulse, because the C stage loads them for every lookup. A write in the cycle of an event is registered beside it, so the register takes the event, as the counter does. Read and victim events cannot meet, because both come from the decision of the one lookup in the C stage, and ``tag_pipe`` asserts it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 20 16 30

   * - Instance
     - Macro
     - Size (um, estimate)
     - Contents
   * - ``u_tag_pipe.u_tag_ram_w0``
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - Tag rows of way 0
   * - ``u_tag_pipe.u_tag_ram_w1``
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - Tag rows of way 1
   * - ``u_tag_pipe.u_tag_ram_w2``
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - Tag rows of way 2
   * - ``u_tag_pipe.u_tag_ram_w3``
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - Tag rows of way 3
   * - ``u_data_banks.u_data_ram_w0_h0``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - Way 0, half 0
   * - ``u_data_banks.u_data_ram_w0_h1``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - Way 0, half 1
   * - ``u_data_banks.u_data_ram_w1_h0``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - Way 1, half 0
   * - ``u_data_banks.u_data_ram_w1_h1``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - Way 1, half 1
   * - ``u_data_banks.u_data_ram_w2_h0``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - Way 2, half 0
   * - ``u_data_banks.u_data_ram_w2_h1``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - Way 2, half 1
   * - ``u_data_banks.u_data_ram_w3_h0``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - Way 3, half 0
   * - ``u_data_banks.u_data_ram_w3_h1``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - Way 3, half 1
   * - ``u_data_banks.u_check_ram_w0``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Check bytes of the 8 words of way 0
   * - ``u_data_banks.u_check_ram_w1``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Check bytes of way 1
   * - ``u_data_banks.u_check_ram_w2``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Check bytes of way 2
   * - ``u_data_banks.u_check_ram_w3``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Check bytes of way 3
   * - ``u_log_queue.u_log_ram_0``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - Old half 0 of each staging entry
   * - ``u_log_queue.u_log_ram_1``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - Old half 1
   * - ``u_log_queue.u_log_ram_2``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - Check bits, line address and epoch

Each wrapper names its macro ``u_macro``, and a flat name reads ``u_data_banks.u_data_ram_w2_h1.u_macro``. The 19 wrappers are instantiated one by one, and the floorplan finds the macros by these names.

The macros have no bit-write mask, and each write stores a full row. Since dirty is C or W, the tag is written only at a fill install or a scrub. The macro views are abstract, with a typical-only Liberty at 0.7 V and 25 C giving a 218 ps access and a 50 ps setup and hold on every input. The kit ships no usable model of ``fakeram7_64x256``. We therefore keep behavioural models of all four types in macros/.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 800 MHz (``func``), 100 MHz (``shift``)
     - All of the slice except the ring side of the ring node. It is the LPDDR5-6400 command clock, so the memory side crosses synchronously.
   * - ``ring_clk``
     - 100 MHz, asynchronous
     - The ring side of the ring node only

``clk`` enters in the middle of the south edge. A root buffer at the port drives trunks on M6 and M7 only, with a repeater about every 100 um, to the root clock gates. The trunks are balanced to one delay at the gate inputs. Each root gate sits where its domain begins, and the tree builder works below the gates to one latency target for all gate outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Root gate
     - Domain
   * - ``u_cg_req``
     - Request and tag pipeline
   * - ``u_cg_data``
     - Data path
   * - ``u_cg_epoch``
     - Epoch state
   * - ``u_cg_log``
     - Log queue and AXI4 master
   * - ``u_cg_buf``
     - Fill and victim buffers
   * - ``u_cg_macro``
     - Macro clocks
   * - ``u_cg_free``
     - Always enabled, for the free-running handshake flops and synchronizers

Only single-bit handshake flops and synchronizers run free, and they are clocked through ``u_cg_free``, an always-enabled gate of the same cell, so that gated and free branches match in depth and age alike. Wide capture registers are clocked through a gate enabled by the incoming valid. Synthesis adds enable gates below the root gates.

All gates are the kit's ICG (``ICGx1_ASAP7_75t_R``) inside ``clock_gate``, with its test enable on ``scan_en``. The caller ORs the domain's reset into the enable. A synchronous reset then reaches all flops, even behind a gate that would otherwise be closed.

Gating granularity and the gated branches:

- Synthesis adds a gate for every enable of eight bits or more, 1,075 in all. The idle ratio of the first routed layout was 4.9% against the 15% limit, so coarser gates would have room, but the gates are part of the frozen netlist and we keep eight bits.
- In the layout every gate is taken at drive 3 (``ICGx3_ASAP7_75t_SL``), because a gate of drive 1 left up to 85 ps on its output net at the slow corner.
- A gated group of eight registers can lie spread over 40 by 56 um, where the region plan keeps the fill and victim words. Before the tree is built, each group that spans more than 12 um is cut in halves across its longer side until every part spans 12 um or less, each part gets a buffer at its middle, and parts that still lie more than 12 um apart are driven through one buffer at their middle. A 12 um part with a buffer of drive 4 stays under 40 ps at the slow corner, which leaves the 60 ps limit for routing.
- The tree builder then balances the gate outputs and these buffers to one latency target. The buffers add one or two stages, about 100 ps of insertion delay; under the grade that costs about 6 ps of setup at the slow corner.
- The tree is built to 50 ps on estimated wires (40 ps on the derivative), and a few routed leaf nets still read up to 62 ps at the slow corner. The ECO stage therefore extracts the routed layout and takes the driver of every clock net with an input pin over 55 ps (50 ps on the derivative) one size up (a buffer of drive 4 to drive 6, a gate of drive 3 to drive 4), in up to four rounds, since a larger driver can be legalized further from its loads. On the derivative, a driver that is already of the largest size (BUFx16f) gets an SLVT BUFx12f halfway to each of its loads over that threshold; where the halfway point of a net with one load lies over a macro, the buffer goes to the point of its routed wire that lies clear of the macros and furthest from both ends. On ``l2_slice`` the one such buffer delayed the log macros' branch and took the skew at SS to 84.6 ps, so that level has none. The clock nets are traced from the clock ports through the tree's buffers and gates, so the inputs of tree buffers are read as well as the sinks, and a load on a clock net never gets the buffer that the stage puts halfway along a long data net. The 5 ps below the limit cover the difference between our extraction and the sign-off's, which read 3.5 to 4.5 ps more on these nets in run 24, and up to 6.7 ps more on the derivative in run 52, hence its 10 ps.

The hold time of the macro inputs (see Memories) costs hold buffers. The plan was to try an early clock branch for the macros. It was dropped for this pass: hold into the macros is met by the repairs after the tree and in the ECO stage, and the branch would add a second latency target beside the 80 ps skew target. The macros are therefore sinks of the one tree like any register (the tag, data and check macros on ``u_cg_macro``, the log macros on ``u_cg_log``), and the 80 ps limit holds over their clock pins and the registers' together.

``ring_clk`` enters on the south edge and drives the ring side of the ring node only. It reaches the ``clk`` domain only through ``sync_cell`` wrappers and the handshake described under Register-ring node.

Resets are synchronous and active low, because ASAP7 has no scan flop with an asynchronous reset. ``rst_n`` resets the ``clk`` domain alone and ``ring_rst_n`` the ring domain alone, and the other domain recovers. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 40 ``clk`` cycles
     - One cycle for the gate latch to open, four for the A, L, C and W stages, and three ``ring_clk`` cycles (3 x 10 ns / 1.25 ns = 24 ``clk`` cycles) for the ring side to see the ``clk`` domain in reset through its synchronizer. That is 1 + 4 + 24 = 29 cycles, and 40 leaves 11 in hand.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - One cycle for a gate latch, one for the node's pass and response registers and two for the synchronizer on the acknowledge from the ``clk`` domain.

Test
----

The slice has full scan. The first synthesis gave 11,796 ``clk`` flops, more than 16 chains of at most 700 can hold (11,200), so we use 18 chains on ``clk`` (chains 0 to 17, about 655 flops each) and one chain on ``ring_clk`` (chain 18 of ``scan_in`` and ``scan_out``). They are stitched by location after global placement. ``scan_en`` has a separate buffer tree and drives the test enable of every clock gate. In the ``shift`` mode both clocks run at 100 MHz, and a 700-flop chain loads in 7 us. Until the chains are stitched, ``scan_out`` is tied low.

Grade
-----

The 15-year grade is applied in the SDC by corner role. It only tightens the installed kit, and each derate has a written reason in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Corner
     - Check
     - Derate
   * - Slow (SS, 0.63 V, 100 C)
     - Setup, power at 100 C
     - Late cell derate 1.05 x 1.06 = 1.113 (on-chip variation and end of life), late net derate 1.05
   * - Fast (FF)
     - Hold
     - Capture clock derated 4% late against launch, because gated and free branches age unevenly
   * - Typical
     - IR drop, power at 25 C
     - None

The SDC limits transitions to 90 ps on data and 60 ps on clock paths at all corners. The tree is built to meet 60 ps at the slow corner, and our clock-slew script reads the slew at every pin of the tree at each corner and mode. Root-to-gate trunks use M6 and M7 only. The hand-off Liberty is the aged SS model.

Floorplan
---------

The first floorplan follows the data flow from the cluster on the west, through the tag logic and the two data halves, to the miss unit and the AXI4 log on the east. The core is about 339 x 242 um (estimate).

::

   west                                                                          east
   +----------+---------------------------+--------+---------------------------+---------+
   | cluster  |          half 0           | check  |          half 1           | log x3  |
   | ports    |  +-------+     +-------+  | column |  +-------+     +-------+  | (R0,    |
   |          |  | w0 MY | way | w1 R0 |  |  and   |  | w0 MY | way | w1 R0 |  | pins    |
   | request, |  +-------+ mux +-------+  | cor-   |  +-------+ mux +-------+  | west)   |
   | tag x4,  |   east-west bus corridor  | rector |   east-west bus corridor  |         |
   | compare, |  +-------+ and +-------+  | chan-  |  +-------+ and +-------+  | AXI4,   |
   | epoch    |  | w2 MY | L   | w3 R0 |  | nel    |  | w2 MY | L   | w3 R0 |  | fill,   |
   | state    |  +-------+ reg +-------+  |        |  +-------+ reg +-------+  | victim  |
   +----------+---------------------------+--------+---------------------------+---------+
   | south band: clk entry, root buffer and root gates, epoch control, ring node         |
   +-------------------------------------------------------------------------------------+

- Each half's four data macros form a 2x2 block. Ways 0 and 2 are mirrored (MY) and ways 1 and 3 are placed R0, which turns all four pin edges towards the vertical channel between them. That channel holds the half's way mux, L register and write-data registers.
- The four check macros stand in a column, turned so that their pin edge faces the corrector channel between the halves.
- The tag macros stand in the west band with their pins towards the tag compare logic, beside the epoch state flops. The way select runs east to both halves.
- The three log macros are placed R0, with their pins facing west towards the corrector. The AXI4 master and the fill and victim buffers lie between them and the east edge.
- The south band holds the clock entry, the root buffer and root gates, epoch control and the ring node.
- The merged halves are held to the corrector channel, and the fill and victim words to the east band, by placement regions during global placement only. The regions are released before legalization, because the legalizer keeps every cell outside a region's group out of its area. Kept to the end, they pushed the port buffers of the east edge, the repair buffers of the fill and victim words and their clock gates west of the log column, behind about 35 um of wire over the macros (run 23: 126 data pins over 90 ps at the slow corner, 25 clock-tree pins over 60 ps).
- Every constant output has a buffer of its own by its port, and every other port a buffer between it and the logic. The timing-driven global placement can take a port buffer out, so the ports are checked again after it and any missing buffer is put back (163 in run 24).

The macros obstruct M1 to M4. Above them M5 and M7 run north to south and only M6 runs east to west, so a bus crossing a macro column east to west has one layer. A data column is 168 um tall and offers 168 / 0.064 = 2,625 M6 tracks, before power vias and clock trunks, against about 1,550 wires that cross it. We therefore budget east-west wires on M6 alone and leave a standard-cell corridor between the two macro rows of each half, or along the top of the south band, for the east-west buses. Tracks are planned for the trunks and the buses together.

Signals use M1 to M7. The power mesh is on M8 and M9 with the standard-cell rails below and via stacks between them. A strap on a lower layer needs a reason from an IR run.

Power grid
~~~~~~~~~~

The grid is sized from the currents of the sustained workload and from the kit's sheet and cut resistances (M1 1.268, M2 0.832, M4 0.487, M8 and M9 0.401 ohm a square; V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut). The workload of run 15 drew 134.9 mW at the typical corner, 107.7 mW of it in the macros (their typical-only views plus the full-load figures of the limits, an estimate) and 27.2 mW in the standard cells. At 0.7 V that is 193 mA on each rail, or about 5.5 mA at each of the 35 bumps of a rail. The standard cells draw 0.5 uA/um2 on average over the 52,000 um2 outside the macros, and we size the local grid for three times that, 1.5 uA/um2.

The 17.5 mV of each rail is shared out as follows: 1 mV in the rails and their stacks, 2 mV in the macro strips and their stacks, and the rest in the M8 and M9 mesh between the bumps.

- Rails. M1 and M2 rails, 18 nm wide, give 27.7 ohm/um together. A VDD rail serves 0.54 um of height, so it carries 0.8 uA/um at 1.5 uA/um2. With a stack every 8 um along it, the worst point lies 4 um from a stack and drops 0.8 uA/um x 27.7 ohm/um x (4 um)2 / 2 = 0.2 mV.
- Rail stacks. One cut on V2 to V7 and two on V8 give 78 ohm. Each stack carries 8 um of rail, 6.4 uA, which drops 0.5 mV.
- M9. Straps of 3.0 um at a pitch of 8.0 um for each net (1.0 um apart, the deck's spacing for wide M9) cover 37.5% of the die for each net, 1.07 ohm a square north to south.
- M8. Its straps run parallel to the rails, so a strap over a rail of the other net would cut that rail's stacks. Over the standard cells each M8 strap is 0.36 um wide and centred on a rail of its own net, which keeps 0.07 um to the stacks of the other net 0.27 um away; a VDD strap and the VSS strap above it are 0.81 um apart, so each net has a strap every 1.62 um (22%, 1.8 ohm a square east to west). Over a macro the M8 straps lie in the gaps between its M4 strips, 0.19 um wide, one net in each gap (25%, 1.6 ohm a square). These straps are drawn after the grid generator, which stops on an M8 layer parallel to the rails.
- Macros. A 256x256 macro draws 8.2 mA over 109 VDD strips of 0.096 um on M4 (5.1 ohm/um), 75 uA a strip. With an M9 crossing every 8 um the strip itself drops 0.1 mV, and each two-cut stack from M4 to M9 (about 23 ohm) carries a quarter of the strip's current, 0.4 mV. Each strip has at least one crossing, the 8.93 um tag macros included.
- Links. A macro's M8 straps reach only the M9 straps over the macro. Where none of those lies under a bump, the macro's current had to run along them to the corridor between the macro rows, about 70 um from the top tag macro, whose only VSS strap (x 19.0) has no bump. Run 23 read 42.5 mV there on VSS, and 21.9 mV on VDD at ``u_data_ram_w2_h1``, midway between two VDD bump columns. Each side of a macro is therefore joined to the spreading straps beside it through a shared M9 strap outside the macro. The macro's straps run onto one part of it and the spreading straps start 0.3 um further on, each with its own vias. A shared strap joins only its own net, so the nets take turns in bands of about 8 um along each side, in opposite order on the two sides of a macro, and a channel between two macros is joined to both nets at every height. The shared strap lies at most 6 um from the macro, so a macro's straps pass over the rail stacks of at most one strap of the other net, and those stacks are removed. A side that another macro blocks (the check macros abut the data macros) is not joined. For a tag macro the path to the bumps is now 8 um of macro straps (1.6 ohm a square over its 42 um height, 0.3 ohm) and 16 um of spreading straps (0.7 ohm), about 2 mV at 2.1 mA.
- Tracks. The stacks are two cuts wide with minimum-width metal on M3 to M7, so the grid takes little of the signal layers. We budget at most 5% of the track length of each of M3 to M7 over the standard cells and over the macros, with the spacing to a wire beside each shape counted, and the floorplan check measures it. The grid of run 15, with stacks as wide as its 1.6 um straps, took 10 to 20% of every layer.

With the links the sign-off's static drop on the layout of run 27 (``signoff run --only ir``) is 1.62% on VDD (11.4 mV at a clock buffer at 136.6, 96.9 um) and 1.59% on VSS (11.1 mV at 84.9, 239.8 um), against 3.13% and 6.07% in run 23. The macros now read at most 7.5 mV on either rail (``u_check_ram_w2`` on VDD, ``u_tag_ram_w3`` 7.1 mV on VSS). The placement-stage estimate (``make ir``) reads 1.33% and 2.25%. These figures rest on the macros' typical-only views and the full-load figures of the limits, so they are estimates. On the same layout the sign-off's routing and LVS checks passed, and its DRC, which ran on 175 of the die's 875 windows, found markers only in the 15 rules that stock blocks break too.

.. list-table::
   :header-rows: 1
   :widths: 12 46 12 30

   * - Edge
     - Interfaces
     - Pins
     - Spacing
   * - West
     - Cluster request and response
     - 603
     - 242 / 603 = 0.40 um
   * - East
     - Miss unit (597), AXI4 log (366)
     - 963
     - 242 / 963 = 0.25 um
   * - South
     - Clocks, resets and scan (39), epoch control (20), register ring (130)
     - 189
     - 339 / 189 = 1.8 um

Even the east edge needs only about one pin every five M4 tracks (0.25 / 0.048).

Sizes and margins
-----------------

Core area (estimate):

- Macros: 4 x 8.93 x 42.0 + 8 x 33.25 x 84.0 + 4 x 16.72 x 42.0 + 3 x 33.25 x 46.8 = 1,500 + 22,344 + 2,809 + 4,668 = 31,321 um2.
- Standard cells: about 8,000 um2 planned. The first synthesis gave 8,300 um2, and 9,085 um2 with the scan flops, which the outline script uses.
- Core: (8,000 + 31,321) / 0.48 = 81,920 um2, or about 82,000 um2. At 1.4:1 this is sqrt(81,920 / 1.4) = 242 um tall and 1.4 x 242 = 339 um wide.
- Across the core the macro columns take 2 x 66.5 + 16.72 + 33.25 + 8.93 = 191.9 um of the 339 um, which leaves about 147 um for channels, the west band and the east strip. The 168 um columns leave 74 um of height for the corridor and the south band.

Timing budgets:

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - Path
     - Arithmetic
     - Budget
   * - Period less setup uncertainty
     - 1,250 - 40
     - 1,210 ps
   * - Macro access at the slow corner (estimate)
     - 218 x 1.10 (typical-only view) x 1.06 (end of life)
     - about 254 ps
   * - L stage: access, compare, select fan-out to 576 muxes, mux, setup (estimate)
     - 254 access + 396 logic
     - about 650 ps of 1,210
   * - C stage: 72-bit decode, forwarding, merge, re-encode
     - 1,210 - 650 = 560 ps margin
     - about 650 ps of 1,210
   * - Close or rollback fan-out to 3,072 flops
     - one cycle from a register
     - 1,210 ps
   * - Cluster, miss unit and epoch control ports, from registers at the port
     - 1,250 - 500 outside - 40
     - 710 ps inside
   * - AXI4 log ports, from registers at the port
     - 1,250 - 680 outside - 40
     - 530 ps inside
   * - Ring ports
     - 10,000 - 4,500 outside - 40
     - 5,460 ps inside
   * - Ports in the ``shift`` mode
     - 10,000 - 4,000 (40%) outside - 40
     - 5,960 ps inside

Power:

- Static IR drop is held to 2.5% of 0.7 V = 17.5 mV per rail at the typical corner.
- The macros draw 8 x 6 + 3 x 3 + 4 x 2 + 4 x 1.5 = 71 mW at full load (estimate), which is 71 / 0.7 = 101 mA on each rail before the standard cells.
- With the clock running and no traffic, standard-cell power must stay below 15% of the sustained-workload figure. This requirement puts the clock gates near the root and gates the wide capture registers by their valid.
- The limit holds at TT 25 C and at SS 100 C. It comes from the zonal module's thermal budget, which binds when the module is hot, and SS is the kit's only corner at 100 C. There leakage is most of the idle power but a small part of the workload's.
- The idle ratio is measured on the final routed netlist with each corner's extracted parasitics: the standard-cell power over the idle window of the ``test=idle`` run (clock running, no traffic) divided by that over the sustained window of the ``test=workload`` run, each from the netlist's simulated activity (``make check-idle-power``). The macros are left out of both. Run 23 gave 2.14 / 29.75 mW = 7.2% at TT (estimate). Release 1.2 gives 7.2% at TT and 19.5% at SS (runs record 17), which release 1.3 mends.
- SLVT cells are limited to 28% of instances.

Targets that the sign-off command does not measure (skew, clock slew at every tree pin, utilization, SLVT share, idle power ratio, trunk layers and aged timing at all corners) are measured by short scripts in the project.

Sizing
------

We plan 4 ways. If synthesis runs large, the requirements accept 3 ways with throughput unchanged. The slice would then hold 48 KB in 15 macros (3 tag, 6 data, 3 check, 3 log) of 31,321 - 375 - 2 x 2,793 - 702 = 24,658 um2 (estimate).

The first synthesis decided. It gave 57,156 cells with 11,818 flops and 8,300 um2 of standard cells, and the current RTL gives 56,262 cells with 11,932 flops (synthesis at the slow corner, ideal clocks, before the scan swap). That is about 12% over the planned 50,000 and far below the 100,000 ceiling of the limits, and the placed design meets the clock, so we keep 4 ways. Of the flops, 3,072 are the epoch state and about 2,900 hold the miss table's parked write data, strobes and tags (8 entries, independent of the ways), so a 3-way slice would not shrink the logic by a quarter.

RTL freeze
----------

The RTL is frozen at commit 91489ec, the last commit that changes rtl/. The bench covers 99.4% of its lines and of its branches, and the mutant bars are met, in the sign-off run recorded in the runs table (run 15). Later RTL changes need a reason from a report, a review or a failing test.

The frozen netlist synthesizes to 56,262 cells with 11,932 flops and 9,085 um2 of standard cells after the scan swap, beside 30,781 um2 of macros. At 48% starting utilization and 1.4:1 this gives a core of 341.0 x 243.5 um (83,050 um2) and a die of 344.0 x 245.7 um (84,529 um2). The outline is fixed at these figures from the freeze on: the outline script writes core 341.010 x 243.540 um and die 344.034 x 245.700 um whatever a later netlist gives, and the floorplan check fails on any other die.

Release 1.2 ECO
---------------

Release 1.2 is release 1.1's final database with DATA_UE_LOC added by a functional ECO. Release 1.1's RTL, bench and scripts stay as they are, and make rebuilds its database exactly. The RTL, reference model and bench changes are the patch in eco/, which make applies to a copy.

- The patched RTL is synthesized as release 1.1's was. Both netlists are dumped in the database's names and simulated over 16,384 random patterns, with ports, register states and macro outputs shared by name.
- A register that the database lacks is new, and one whose input function differs is changed. The patched RTL gives 27 new registers (15 location bits, the valid bit and 11 staging flops) and 17 changed ones (``reply_data[14:0]``, ``reply_data[31]`` and ``reply_unknown``). Every changed register only gains or loses the cases of address 0x0F, so its old input logic stays and one OR or AND gate joins it to the new term.
- A net of the new cone is taken from the database where a net there has the same function, or its complement behind a new inverter, and reads exactly the same registers, ports and macro outputs. Otherwise its driver is copied. Random patterns never make a tag compare true, so the support must match too. A net that never changes is a constant only if it reads nothing.
- Each copied cell is placed at the mean place of the registers that it feeds. A new register is placed among the sources of its input cone instead, because that side carries the C stage's late flags. The legalizer moves only the new cells, since every other cell is locked. The long new connections are then buffered on placement estimates, with every other net and cell held.
- The new flops take the scan twin of their cell and join the clock leaf net of the nearest register on ``u_cg_free``'s branch. Synthesis of the patched RTL put them on that branch, because the ring node runs on ``clk_free``. It gave the 16 location flops two clock gates of their own below ``u_cg_free``, and the patch turns each gate's enable into a hold loop at the flop's input (a NOR2 and an AO21 a flop), since a new gate would add a leaf level and its own latency to the tree. Their loads come from a ring write or a data error at any time, and no narrower gate's enable covers both. Each one enters the chain of that same register, just ahead of it, so the shift between the two has no skew. Chains 5, 9, 15 and 16 grow to 667, 661, 656 and 664 flops, within the 700 of the Test section.
- The touched nets are routed again. Release 1.1's ECO stage then mends what remains, in a session timed as the sign-off times the layout (runs record 13): both modes at SS and FF, each corner in its role, with the parasitics read ahead of the constraints and 5 ps of setup in hand for our extraction.
- Release 1.2's synthesized netlist is release 1.1's synthesized netlist with the same patch, made by the same script against that netlist's own names, its new flops plain and on ``u_cg_free``'s output, as synthesis maps them. It is the reference of the sign-off's equivalence check. The resynthesis of the whole patched RTL only supplies the new cones: its XOR trees of the unchanged SEC-DED decoders differ from release 1.1's, and registers behind them are then hard to prove against the layout.

The ECO's size is bounded as follows. The [frozen] table of the ECO's sign-off configuration keeps ports, pins, outline, every start cell's place and the clock tree, with the 27 new registers as its only new sinks.

================= ===== ================================================================================
Figure            Bound Derivation
================= ===== ================================================================================
cells added       400   27 flops, 17 joining gates, at most 6 cells of input logic for each new register (162), and 4 buffers on each of about 35 nets from the C stage to the ring node, 150 to 280 um, where a buffer drives about 60 um within 90 ps at SS (140)
cells removed     0     the changed registers keep their old logic, so nothing is left without a load
cells moved       0     every start cell is locked while the new cells are legalized
cells resized     50    the repair resizes only cells on the few paths that the new logic loads
nets rerouted     900   the new cells' own nets (at most 400) and the old nets that they tap, at most one for each new cell input beyond the first (about 500)
================= ===== ================================================================================


Release 1.3 leakage ECO
-----------------------

Release 1.3 is release 1.2's final database with data cells taken to a higher Vt implant where their slack covers it. The kit's R, L and SL cells of one name have the same footprint, pins and metal and differ only in their implant layers, so no cell moves and no wire changes. Function, netlist connections, scan chains and clock tree stay release 1.2's.

Release 1.2 reads 4.050 mW of standard-cell leakage at SS 100 C over the idle window, 76% of its idle standard-cell power, and misses the idle ratio there at 19.5% (runs record 17); release 1.1 reads 4.047 mW and 19.4% (runs record 19). SLVT cells carry 3.705 mW of it. The clock tree's buffers and gates, all SLVT, carry 0.998 mW and keep their implant, since the tree's latency, skew and slew are frozen. The registers keep theirs too, because their clock pins load the tree. So do the 1,933 cells whose outputs the constraints hold constant in both modes, ``scan_en``'s buffer tree among them, because the timer reads no slew on a constant net while the sign-off's electrical check does. What remains to recover is in the other data cells.

Margins:

- A swapped cell keeps 25 ps of setup slack, 2% of the period, on its worst path at the aged SS corner, in both modes. The stage reads the sign-off's parasitics but times all four scenes in one session, which reads release 1.2's worst setup 0.2 ps off the sign-off's (6.2 against 6.4 ps), and the rest leaves a later functional ECO room on the same paths: release 1.2's cost 13 ps on the victim-flag path.
- The nets that a swapped cell drives keep their slew within 85 ps at SS and FF, 5 ps inside the 90 ps limit, for the same reason.
- Hold is not a margin of the swaps, since a slower cell only adds hold slack, but the swapped cells' input loads move the worst hold by fractions of a ps either way. The stage fails if hold ends below its start and below 5 ps in any scene, the margin of the ECO stage's hold repair. A net that no swap drives can still slow down, since its loads or its driver's input edge changed, so every net over 85 ps at the end that was within it at the start takes back the swapped cells around it.
- No scene's worst setup falls below the start's, nor its worst hold. Slower data cells only add hold slack, since no clock cell changes.

Headroom on release 1.2. Each candidate alone was taken to its slower implant and retimed (``make vt-headroom``):

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Implant
     - Cells that keep both margins alone
     - Their leakage at SS 100 C, idle window
   * - SL to L
     - 22,641 of 23,150
     - 2.632 of 2.694 mW
   * - L to R
     - 9,976 of 10,001
     - 0.149 of 0.150 mW

A path shares its slack among its cells, so together fewer of them can move than alone, and some go two steps (SL to R) where the slack is large. The SL data cells alone bound the recovery at about 84% of their leakage, since an L cell leaks about a sixth of its SL twin at SS. That is enough for the target below with margin to spare.

The stage (``flow/vt_eco.tcl``, ``make vt-layout``) times both modes at SS and FF, each corner in its role, as the sign-off does, on the open timer's extraction of release 1.2's DEF, which is the sign-off's SPEF to the byte. It first takes every candidate whose worst path has at least 400, 250, 160 and then 110 ps to the next slower implant, a round at a time, and takes back those of the round that broke a margin. Below 110 ps most cells of a round share their paths, so the rest are taken one at a time, most slack first, in two passes. Where a data cell of R or L lies on one of the ten worst setup paths at SS with less than 25 ps, the SL variant is tried and kept if it raises that path without lowering any scene's worst setup or hold.

The [frozen] table of release 1.3's sign-off configuration starts from release 1.2's final database and keeps ports, pins, pin order, outline, placement, clock tree, logic and every routing and via layer with its fill, so that the change is shown to be implant-only.

================= ======= ================================================================================
Figure            Bound   Derivation
================= ======= ================================================================================
cells added       0       a swap replaces a cell's master in place
cells removed     0       as above
cells moved       0       the variants share their footprint
nets rerouted     0       the variants share their pins and metal
cells resized     32,604  the data cells that keep both margins alone, and at most 100 cells taken to SL on the ten worst paths: 32,504 and 100 on the layout tool's own extraction, which the stage read at first. On the sign-off's parasitics 32,617 cells keep both margins alone. The bound stays at the lower figure, since the stage changes 27,826 cells.
================= ======= ================================================================================

Targets, measured by our own checks on release 1.3's database:

- Standard-cell leakage at SS 100 C over the idle window at most 60% of release 1.2's 4.050 mW (``make check-leakage``).
- Idle ratio at most 15% at TT and at SS 100 C (``make check-idle-power``).
- Setup at aged SS and hold at derated FF met in both modes, the worst setup no worse than release 1.2's +6.4 ps and the worst hold no less than its +8.7 ps. Skew, clock slew, SLVT share and trunk layers as for release 1.2.


Release 2.0 compact derivative
------------------------------

Release 2.0 is a cost-down derivative, the level ``l2_slice_compact``. It has release 1.2's function, synthesized whole from the patched RTL, and the same 19 macros and limits, laid out anew in a die of at most 76,000 um2 (90% of release 1.1's 84,529 um2) at an aspect of 1.39 to 1.41. Every other target stands as for release 1.3:

- static drop at most 2.5% on each rail, clock skew at most 80 ps, clock slew at most 60 ps, SLVT cells at most 28% of instances, trunks on M6 and M7
- idle ratio at most 15% at TT and at SS 100 C
- standard-cell leakage at SS 100 C over the idle window at most release 1.3's 1.926 mW, spare cells included

The derivative also carries spare cells for later metal-only changes, and it runs release 1.3's Vt recovery as the last stage of its own flow, after routing and the ECO stage.

This section was written as the plan before the layout and revised after the first three layout runs (runs record 20). Run 38 had the log column flush with the north edge. Run 39 split it at the corridor and drove far-apart part buffers in groups, and run 40 halves those groups down to pairs. Run 40 is the released layout, and run 41 is its sign-off run (SIGNOFF PASS) with the project's own checks. Figures are derived from the released derivation, the run records and the kit's views unless a run is named.

Each level has its own settings file under flow/levels/:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Setting
     - ``l2_slice`` (releases 1.1 to 1.3)
     - ``l2_slice_compact`` (release 2.0)
   * - Core
     - 341.010 x 243.540 um
     - 322.542 x 230.310 um (5973 sites by 853 rows)
   * - Die
     - 344.034 x 245.700 um (84,529 um2)
     - 325.566 x 232.470 um (75,684 um2, aspect 1.4005)
   * - Starting utilization band
     - 46 to 50%
     - 52 to 56%
   * - Macro plan
     - ``split_checks``
     - ``stacked_checks``
   * - Log column
     - ``north``, flush with the north edge
     - ``split`` at the corridor
   * - Placement density
     - 0.45
     - 0.45
   * - Spare cells
     - none
     - a group every 20 um
   * - Spread bound of part buffers (``CLOCK_PART_SPAN``)
     - none
     - 40 um
   * - Tree builder's slew bound (``CLOCK_TREE_SLEW``)
     - 50 ps
     - 40 ps
   * - ECO stage's clock threshold (``ECO_CLOCK_SLEW``)
     - 55 ps
     - 50 ps
   * - Halfway buffers behind the largest clock drivers (``ECO_CLOCK_HALFWAY``)
     - none
     - one for each load over the threshold

Macro plan
~~~~~~~~~~

The released macro row cannot shrink. The floorplan script lays out a fixed width from west to east:

16.0 (request band) + 8.93 (tag column) + 4 x 33.25 (data columns) + 2 x 18.0 (way-mux channel of half 0, corrector channel) + 24.0 (way-mux channel of half 1) + 2 x 16.72 (check columns) + 18.0 (log channel) + 33.25 (log column) = 302.62 um

It stops (FLW-901) unless at least two channel widths, 36 um, are left for the tag-logic band and the east band. The released plan thus needs a core 338.6 um wide. At an aspect of 1.41 its smallest die is 341.658 x 242.460 um (82,838 um2, 2.0% below release 1.1's), and at 1.40 it is 83,392 um2. At 1.40 a die of 75% of release 1.1's has a core about 294.9 um wide and a die of 90% one of 323.3 um, and neither holds the released row.

The stacked plan puts the four check macros in one column west of the corrector channel, two in each macro row, stacked as the tag column is with a 0.96 um seam. One check column (16.72 um) goes, so the fixed width is 285.90 um and the core must be 321.9 um wide. The smallest die is then 324.972 x 232.200 um at 1.40 (75,458 um2, 89.3%) and 74,932 um2 at 1.41. We take 5973 sites by 853 rows with release 1.1's margins of 1.512 and 1.080 um. This core, 322.542 um wide, lies on the site grid and below the 323.3 um of a 90% die, and it leaves 36.64 um for the two bands, 0.64 um over the script's minimum. The width binds, so this plan cannot go much below 89% of release 1.1's die, and a die of 75% would need the row itself to change (see the Design review, rows C1 to C5).

The columns keep the order of the data flow: the cluster on the west, the tag logic, data half 0, the check rows and the corrector, data half 1, then the log and the miss unit on the east. Positions are those of run 40's floorplan, whose columns are those of runs 38 and 39:

.. list-table::
   :header-rows: 1
   :widths: 26 24 12 38

   * - Column
     - x (um)
     - Width (um)
     - Contents
   * - Request band
     - 1.512 to 17.512
     - 16.00
     - Cluster port buffers, request arbitration
   * - Tag column
     - 17.512 to 26.442
     - 8.93
     - Tag ways 0 to 3, MY, pins east
   * - Tag-logic band
     - 26.442 to 48.427
     - 21.99
     - Tag decoders and compare, epoch state
   * - Half 0, ways 0 and 2
     - 48.427 to 81.677
     - 33.25
     - MY
   * - Way-mux channel of half 0
     - 81.677 to 99.677
     - 18.00
     - Way mux, L register, write data
   * - Half 0, ways 1 and 3
     - 99.677 to 132.927
     - 33.25
     - R0
   * - Check column
     - 132.927 to 149.647
     - 16.72
     - Check ways 0 to 3, MY, pins east
   * - Corrector channel
     - 149.647 to 167.647
     - 18.00
     - Word decoders, forwarding, merge, re-encode
   * - Half 1, ways 0 and 2
     - 167.647 to 200.897
     - 33.25
     - MY
   * - Way-mux channel of half 1
     - 200.897 to 224.897
     - 24.00
     - Way mux, L register, buses to the east
   * - Half 1, ways 1 and 3
     - 224.897 to 258.147
     - 33.25
     - R0
   * - Log channel
     - 258.147 to 276.147
     - 18.00
     - Staging entry capture
   * - Log column
     - 276.147 to 309.397
     - 33.25
     - Log macros 0 to 2, R0, pins west
   * - East band
     - 309.397 to 324.054
     - 14.66
     - AXI4 master, fill and victim buffers, east port buffers

The data macros stand in two rows, y 43.344 to 127.344 and 147.360 to 231.360, the upper one as close to the core's north edge as the 0.048 um pin grid allows. Check ways 0 and 1 stand at y 43.344 and 86.304 and ways 2 and 3 at 146.400 and 189.360, as the tag ways do, so each pair is 0.96 um taller than a data macro. The column abuts half 0's ways 1 and 3 on their pinless edge. The check rows of ways 1 and 3, which the released plan kept east of the corrector, now reach it from the west like those of ways 0 and 2, and the corrector's placement region runs from the check column to half 1.

The log column is split at the corridor (``LOG_COLUMN = split``). Log macro 0 stands in the upper macro row at y 147.360, and macros 1 and 2 below the corridor at y 80.544 and 32.784 with a 0.96 um seam, so that macro 1 ends level with the lower data row at 127.344 um. We first planned the column flush with the north edge, at y 184.560, 136.800 and 89.040 (run 38). There it closed the corridor's east end, the buses from the corridor to the east band crossed it on M6 alone, and 27 slew misses were left after the ECO stage (runs record 20). Split, the column leaves the corridor open to the east band on every layer, but log macro 2 reaches 10.56 um into the south band.

The edges stay as the requirements fix them (``flow/pins.tcl``): ``cl_*`` on the west, ``mu_*`` and ``log_*`` on the east, all other ports on the south.

Channels, corridor and south band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every channel keeps its released width, since each holds the same logic. Only the two bands that take the spare width, and the south band, which takes the spare height, get narrower.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Band
     - Width, release 1.1 / 2.0 (um)
     - Holds, and what sets the width
   * - Way-mux channels, corrector channel, log channel
     - 18.0 / 18.0
     - Rows of 14 um after the 2 um halos, so that every channel gets taps. The corrector channel holds the merged halves and their check rows during global placement (640 instances, runs record 03).
   * - Way-mux channel of half 1
     - 24.0 / 24.0
     - Also the buses to the log column and the east side. At 18 um its mouth at the corridor needed 1,481 nets across against 1,433 tracks (runs record 02, run 3).
   * - Request band
     - 16.0 / 16.0
     - 14 um of rows and a halo, for the cluster port buffers and the request arbitration
   * - Tag-logic band
     - 23.03 / 21.99
     - Three fifths of the spare width, for the tag compare and the epoch state flops
   * - East band
     - 15.36 / 14.66
     - Two fifths of the spare width, for the AXI4 master, the 832 fill and victim flops held there during global placement and the east port buffers. Run 23's band held 50 to 110 um2 of cells in each 20 um of height (runs record 10).
   * - Corridor
     - 20.02 / 20.02
     - East-west buses between the macro rows. At 30 um the placer filled it with logic and global routing got worse (runs record 02, run 2).
   * - South band
     - 55.51 / 42.26
     - The clock entry, root buffer and root gates, epoch control, the ring node and the 193 south pins. The floorplan script asks for at least 30 um (FLW-902). It gets what the core height leaves after two 84 um rows and the corridor (230.31 - 188.05 um). Under the log column it is 31.70 um tall (30.5 um of rows below the macro's 1 um halo), and FLW-902 checks only the data rows. There log macro 2 blocks the bus route along the band's top from x 276 to 309 um.

Pins
~~~~

We count the ports of the synthesized netlist by the rules of ``flow/pins.tcl``. The patch adds no port.


.. list-table::
   :header-rows: 1
   :widths: 12 52 12 24

   * - Edge
     - Interfaces
     - Pins
     - Spacing
   * - West
     - Cluster request and response
     - 603
     - 232.5 / 603 = 0.39 um
   * - East
     - Miss unit (597), AXI4 log (366)
     - 963
     - 232.5 / 963 = 0.24 um
   * - South
     - Clocks, resets and scan (43), epoch control (20), register ring (130)
     - 193
     - 325.6 / 193 = 1.7 um

The east edge still needs only one pin every five M4 tracks (0.24 / 0.048). The south count is four more than the Floorplan section's 189, since the 19 chains give 19 ``scan_in`` and 19 ``scan_out`` pins beside the five clock and reset pins.

East-west tracks
~~~~~~~~~~~~~~~~

Over a macro only M6 runs east to west, so a cut from the south band to the north edge crosses M6 over both macro rows and M2, M4 and M6 in the corridor. We read run 4's 3,402 tracks across the corridor of half 1 as this cut. With run 4's reserves (0.25 on M2 to M4, 0.10 on M5 to M7) it gives 3,373 tracks, within 1% of the router's figure. The table uses the reserves of today's flow (0.15 and 0.10). Its last column counts the wires that cross each cut in run 40's routed layout, at x 241.5 um (half 1's ways 1 and 3), 141.3 um (check column) and 292.8 um (log column).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cut
     - Release 1.1 (tracks)
     - Release 2.0 (tracks)
     - Wires across, run 40
   * - M6 over the two rows of a data column (168.0 um)
     - 2,362
     - 2,362
     - 785
   * - M2, M4 and M6 in the corridor at a data column (20.02 um)
     - 1,109
     - 1,109
     - 761
   * - Through a data column
     - 3,471
     - 3,471
     - 1,546
   * - Through the check column (169.92 um of macros, 18.10 um of corridor)
     - more, the 42 um macros leave rows beside them
     - 3,392
     - 1,158
   * - Through the log column (split: 130.8 um of macros, 20.02 um of corridor, 37.2 um of rows north of log macro 0)
     - 4,532 (flush north, only 281 M6 tracks at the corridor's height)
     - 5,008
     - 1,230
   * - South band at a data column, M2, M4 and M6
     - 3,074 (55.51 um)
     - 2,341 (42.26 um)
     - 755
   * - South band under the log column, M2, M4 and M6 (31.70 um)
     - 3,074
     - 1,756 (748.6 on M2, 561.4 on M4, 445.8 on M6)
     - 383

The macro heights and the corridor do not change, and the netlist and the order of the columns give the same wires across each data column, so the released budget holds there. Run 40 uses 45% of the data column's tracks. Its fullest cut is the corridor at a data column, at 69%. Run 4 counted 3,424 nets on the data-column cut, but that was before the placement regions of run 10 took 1,280 flops out of half 1's channel. The stacked check column loses 79 tracks (2.3%), because its pairs stand 0.96 um into the corridor, and run 40 uses 34% of them.

The split log column offers more tracks than a data column, since the corridor and the rows north of log macro 0 carry every layer, and run 40 uses 25% of them. Flush north, the column offered only its 281 M6 tracks at the corridor's height, and 174 wires of run 38 crossed there. Run 38's placement estimate put 936 of its 3,427 tracks of overflow over the log column (2,914 gcell edges over the adjusted capacity, none over the full capacity, 98% east-west). Its global route read 321 of total congestion, and with the split column run 39 read 246 and run 40 231, against 352 for release 1.1.

The south band loses 733 tracks (24%) of the room that the Floorplan section keeps for buses along its top, and under the log column it loses 1,318 (43%). Buses there pass below log macro 2, or over it on M6. Run 40 routes 383 wires across that cut, 22% of its tracks.

Standard-cell density
~~~~~~~~~~~~~~~~~~~~~

The rows outside the macros and their halos cover 38,189 um2 of run 38's core against 46,912 um2 of release 1.1's (19% less), for the same logic. We count each placed cell (tap and spare cells included) in the zone of its centre. The figures are run 38's, and those of release 1.1 come from its placement rebuilt by today's flow beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Zone
     - Release 1.1, rows / cells (um2)
     - Run 38, rows / cells (um2)
     - Density, 1.1 / 2.0
   * - Request band
     - 2,660 / 220
     - 2,660 / 917
     - 0.08 / 0.34
   * - Tag-logic band
     - 3,639 / 1,114
     - 3,437 / 1,515
     - 0.31 / 0.44
   * - Way-mux channel of half 0
     - 2,699 / 1,117
     - 2,690 / 1,022
     - 0.41 / 0.38
   * - Corrector channel
     - 3,021 / 561
     - 2,687 / 571
     - 0.19 / 0.21
   * - Way-mux channel of half 1
     - 3,818 / 1,312
     - 3,818 / 1,547
     - 0.34 / 0.41
   * - Log channel
     - 2,745 / 790
     - 2,746 / 915
     - 0.29 / 0.33
   * - East band
     - 2,595 / 603
     - 2,464 / 649
     - 0.23 / 0.26
   * - Corridor over the macro columns
     - 3,110 / 1,133
     - 2,774 / 1,086
     - 0.36 / 0.39
   * - Rows beside a macro in its column (below the log column, beside the released check macros)
     - 3,877 / 987
     - 1,482 / 452
     - 0.25 / 0.30
   * - South band
     - 18,748 / 5,493
     - 13,431 / 5,135
     - 0.29 / 0.38
   * - All rows
     - 46,912 / 13,330
     - 38,189 / 13,809
     - 0.28 / 0.36

At the floorplan the cells fill 24% of the rows (9,262 um2 with the tap cells), and after placement and its repairs 36%. The flow keeps a placement density of 0.45: runs 1 and 7c overflowed the way-mux channel of half 1 at 0.55 and 0.50, and run 6 did worse at 0.40. The average now lies 0.09 below the target instead of 0.17, and the tag-logic band, at 0.44, is full. The placer has moved logic west into the request band instead, which release 1.1 left nearly empty. Run 40 places 13,371 um2 of cells in 38,099 um2 of rows (35%). Its zones were not counted again.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The outline script sums the synthesized cells, with 0.0729 um2 for each scan swap, and the macros' Liberty areas: 9,068.8 + 30,781.1 um2 for the netlist of 11,959 flops that runs 38 to 40 share, 53.64% of the core. Release 1.1's 48% cannot hold in a smaller die, because neither term shrinks. The same netlist starts at 53.6% in 90% of the die and at 64.2% in 75%.

- The script refuses a core whose starting utilization lies outside the level's band of 52 to 56%. In this core the band admits 7,850 to 10,820 um2 of cells.
- The floorplan check (``--level``) counts the LEF footprints with the tap cells, which gives 54.63% on run 38's floorplan, and holds that count to the same band, the die to the level's plan and the macro orientations to its plan. Release 1.1's floorplan read against the derivative's level fails on utilization (48.91%), die, and the orientation of check ways 1 and 3, and ``make test-floorplan-level`` expects the first two.
- On run 38 the check first passed every other item but one: it reported the check column as overlapping half 0's ways 1 and 3, which abut at x 132.927 um, because 99.677 + 33.25 comes out above 132.927 in floating point. The overlap test now allows 1e-6 um, and the check passes run 40 (``make compact-ci-flow``).

Power grid
~~~~~~~~~~

The grid is release 1.1's (section Power grid): M9 straps 3.0 um wide at 8.0 um for each net, M8 spreading straps centred on the rails, the macro grids' M8 straps in the gaps between the M4 strips, and the links beside each macro. The bump array keeps its 50 um pitch from the die's origin (VDD at 25 + 50k um, VSS at 50k um), so only the counts change with the die:

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Figure
     - Release 1.1
     - Run 40's floorplan
   * - M9 straps, VDD / VSS
     - 42 / 43
     - 40 / 41
   * - Bumps over a strap, VDD / VSS
     - 35 / 42
     - 35 / 35
   * - Source points of the drop analysis, VDD / VSS
     - 210 / 182
     - 195 / 169
   * - Current per bump at 194 mA a rail, VDD / VSS
     - 5.5 / 4.6 mA
     - 5.5 / 5.5 mA
   * - M8 spreading straps, VDD / VSS
     - 603 / 752
     - 572 / 628
   * - Their vias to M9, VDD / VSS
     - 3,523 / 3,812
     - 2,733 / 2,847
   * - Macro links
     - 228
     - 230
   * - Rail stack shapes removed under macro straps
     - 6,714
     - 32,886 (run 38: 32,910)
   * - Grid's share of M3 to M7 tracks (floorplan check)
     - 0.4 to 1.7%
     - 0.4 to 1.7% (run 38)

VSS loses release 1.1's bump row at y 250 um, which stood on that die's north edge. The last VSS row now lies at y 200 um, 32.5 um below the derivative's north edge, and the last VDD row at y 225 um.

The grid script removed five times as many rail stack shapes under the macro straps as on release 1.1, and the spreading straps have 22 to 25% fewer vias to M9, against 19% fewer rows. ``flow/pdn_spread.tcl`` removes the stacks that the spreading straps' clearance rules reject, and why the derivative loses so many more has not been traced. The rail-stack guard did not stop the script, so every rail keeps a stack.

Static drop (estimate, from release 1.3's sign-off figures of 1.20% on VDD and 1.48% on VSS, run 37):

- The current is release 1.3's, 135.7 mW at TT on the workload, 194 mA on each rail, since the function and macros are the same.
- Rails and stacks. The standard cells' 27.2 mW at 0.7 V is 0.75 uA/um2 over release 1.1's 52,000 um2, not the 0.5 uA/um2 of section Power grid, and 1.02 uA/um2 over the derivative's rows. At three times that, 3.06 uA/um2, a VDD rail carries 1.65 uA/um, and with a stack every 8 um the rail and its stack drop about 0.4 + 1.0 = 1.4 mV, against their share of 1 mV.
- Removed stacks. Where a stack is missing, the rail's stacks stand 16 um apart. At 3.06 uA/um2 the rail then drops about 1.5 mV and each stack beside the gap, which carries 12 um of rail, another 1.5 mV, 1.6 mV more than with every stack in place.
- VDD keeps 35 bumps at the same pitch, so the mesh between the bumps carries what it did. We expect about 1.3% (1.34% if the whole drop scales with the die's current density, x 1.117), and up to 1.6% (11 mV) where a stack is missing.
- VSS spreads the same current over 35 bumps instead of 42, 20% more for each: 1.48 x 1.2 = 1.78%. The 32.5 um above the last VSS row drain south along the M9 straps (1.07 ohm a square), and at the 2.9 uA/um2 of a data macro they drop 2.9 uA/um2 x 1.07 ohm x (32.5 um)2 / 2 = 1.6 mV more. We expect about 2.0% (14 mV), and where a stack is missing about 15.7 mV (2.2%), 1.8 mV inside the limit.

Clock tree
~~~~~~~~~~

The tree is built as for release 1.1 (section Clocks and resets): a root buffer at the ``clk`` port, the tree builder balancing the whole clock from it with SLVT buffers, the seven root gates, all gates at drive 3 in SLVT, gated groups cut into parts of at most 12 um with a drive-4 buffer each, a BUFx6f at the middle of a gate's part buffers where they spread over 12 um, and the nets from the root buffer to the root gates held to M6 and M7.

The level adds one grouping step (``CLOCK_PART_SPAN``). Where a gate's part buffers spread over more than 40 um, they are halved across their longer side until each group spans 40 um or less or holds two part buffers, and each group is driven from a BUFx6f at its middle. Run 39 grouped them without going down to pairs, so four part buffers 57 by 104 um apart formed no group, and the tree builder drove them from one BUFx16f over 232 um of wire (63.6 ps, runs record 20). A branch with a group gains one BUFx6f stage, about 36 ps at SS (43 ps in LVT), which the tree builder balances. Latency and skew in the table are the tree builder's, on placement estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Run 38
     - Run 40
   * - Part buffers (BUFx4) / group and middle buffers (BUFx6f)
     - 2,676 / 344
     - 3,227 / 497
     - 2,406 / 642
   * - Tree buffers, root buffer included
     - 766
     - 802
     - 983
   * - Trunk nets on M6 and M7
     - 17
     - 12
     - 14
   * - Latency (ps)
     - 455 to 485
     - 388 to 421
     - 378 to 412
   * - Skew of the tree builder (ps)
     - 29.2
     - 33.1
     - 34.1
   * - Farthest register from the root buffer (um)
     - 413
     - 374
     - 370

- Leaves. The leaf buffers depend on the placement, and so on the die. Run 38 had 3,724 against release 1.1's 3,020, which leak 0.12 mW more at the Liberty's default states. Run 40 has 3,048, 0.03 mW more than release 1.1, with more of them BUFx6f. Its latency includes the group stage.
- Pin. ``flow/pins.tcl`` only assigns ``clk`` to the south edge, and the pin placement puts it at x 128.46 um in run 38 and 171.66 um in run 40 (release 1.1: 167.72 um, the derivative's middle: 162.78 um). The distances in the table follow from where it is. The unrepeated slew of a minimum-width trunk grows with the square of its length, so the 140 ps of a 285 um trunk (Design review, row R11) becomes about 112 ps over 255 um (x 370 / 413), still over 60 ps. The trunk keeps a repeater about every 100 um.
- Skew. The derates make skew in proportion to the latency, and the tree builder's own skew adds to that. Release 1.3 reads 64.0 ps at SS (runs 22 and 24) on release 1.1's tree, about 470 ps by the tree builder. Scaled to run 40's 395 ps, that gives 64.0 x 395 / 470 = 54 ps. With the builder's own skew kept apart, (64.0 - 29.2) x 395 / 470 + 34.1 = 63 ps (run 38: 55 and 63 ps). We expect 54 to 63 ps at SS, against 80 ps.
- Slew. Every part still spans at most 12 um, and the ECO stage takes each clock driver with a pin over 55 ps one size up. We expect a worst tree pin near release 1.3's 56.6 ps at SS. The tree builder reads 37.8 ps at the registers of run 40, and its ECO stage began with no clock net over 55 ps (run 38: 9).

Spare cells
~~~~~~~~~~~

Each group holds what a metal-only change most often needs, judged by the changes of release 1.2's ECO:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Cells
     - Use
   * - 2 INVx2, BUFx4
     - A polarity fix, a complement of an existing net, a buffer on a long new connection
   * - 2 NAND2x1, 2 NOR2x1
     - An enable or a qualifier on an existing signal, the one gate that joins a changed register to its new term
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - A two-way select or an AND-OR term in one cell, such as the hold loop at a flop's input
   * - SDFHx1
     - A new state bit, or a register that takes a late flag to the next cycle
   * - TIELOx1, TIEHIx1
     - The group's own low tie for all its inputs, and a high constant for a later change

The 14 cells are RVT (``_ASAP7_75t_R``) and take 1.5455 um2. After global placement ``flow/spare_cells.tcl`` stands a group on each point of a 20 um square grid over the core (16 by 12 points). A point under a macro moves to the nearest free point within one pitch, so that the channels and bands keep their groups, and a point closer than half a pitch to a group already taken is dropped. On a full grid every point lies within 20 / sqrt(2) = 14.1 um of a group. Run 40 has 166 groups (2,324 cells, 256.5 um2), and every free point lies within 14.9 um of one, sampled every 2 um (run 38: 164 groups, 253.5 um2, 14.2 um).

- Every input is tied to the group's own TIELO (29 pins, about 27 fF), and the outputs are open. The TIEHI output is a net of its own.
- The flop's CLK, D, SI and SE are tied low. It has no clock and joins no chain, so the chains keep their lengths, and the scan-shift check leaves ``spare_*`` flops out.
- To the timer a tied CLK is a register clock pin without a clock. The CI flow's constraints check (``flow/checks.tcl``) accepts an unclocked pin from ``check_setup`` only where it is a spare flop's CLK on its own group's low net, and fails on any other. The sign-off's early run on run 38's placed database with its 164 groups (``signoff run --early``) passed lock, placement taps, constrained (19 of 19 items, no register clock pin without a clock), exceptions and sdc. On run 40's placed database ``check_setup`` listed exactly the 166 spare flops' clock pins, so the check passed (``make compact-ci-flow``, which failed on them before the spare flops were accepted), and run 41's constrained check reads 19 of 19 items passed (SIGNOFF PASS).
- The gates and tie cells are dont_touch, so no repair removes or resizes them. The flop is not, because the tree builder stops on a dont_touch flop.
- To use a spare flop, a metal-only change cuts its CLK from the tie net and joins it to the nearest leaf net of the branch that the new register belongs to, as release 1.2 joined its new registers. Its 0.45 fF and a few um of wire add about 1 ps there. Where that leaf net has no slew to spare, the group's BUFx4 drives the flop from it, which adds about 55 ps of latency at SS that the change must time as skew. D, SI and SE are cut from the tie net the same way.
- The cells are named ``spare_NNN_*`` and count in every cell count, area and leakage figure: 2,324 of run 40's 113,474 placed standard cells (2.0%) and 256.5 of its 13,371 um2 (1.9%).

The groups carry small changes. A group holds one flop and, as buffers, one BUFx4 and a pair of INVx2, so the largest change that the groups cover is a fix of a few gates and one or two flops at one point, or a buffer chain along a path of groups 20 um apart. A change the size of release 1.2's ECO (27 flops and 140 buffers on about 35 nets of 150 to 280 um) would take 27 groups, all within about 59 um of the point, and so needs a base-layer ECO, as release 1.2's was.

Leakage at SS 100 C. The checks and the sign-off read the kit's SS Liberty, which is characterized at 100 C, and weight each state's leakage by the simulated states of the idle window, as in section Release 1.3 leakage ECO, so no temperature scaling is needed. A spare's inputs never change, so its leakage is that of the state with every input low, and for the flop, whose stored value is unknown, the mean of its two states. If the power session reads the never-clocked flop as unknown, it takes the Liberty's default state instead, which the last column gives.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Implant of the spare cells
     - A group, inputs low (nW)
     - 166 groups (mW)
     - At the default state (mW)
   * - R, as built
     - 14.9
     - 0.0025
     - 0.0038
   * - L
     - 107.6
     - 0.018
     - 0.026
   * - SL
     - 692.0
     - 0.115
     - 0.166
   * - Release 1.3's mix (SL 8.0%, L about 8%, R the rest, estimated)
     - 76.8
     - 0.013
     - 0.018

As built the spares take 0.13% of the 1.926 mW limit. The Vt stage leaves them as they are, since R is the slowest implant and their outputs are constant.

Leakage and Vt recovery
~~~~~~~~~~~~~~~~~~~~~~~

The limit equals release 1.3's 1.926 mW, which the clock tree (0.998 mW) and the data cells and registers after recovery (0.928 mW) make up. The derivative has the same function, so it should land near that figure, with no margin unless its tree leaks less.

The Vt recovery stage (``make compact-layout``) runs after the ECO stage on the routed and extracted database, with release 1.3's margins and rounds: 25 ps of setup on each swapped cell's worst path at the aged SS corner in both modes, 85 ps of slew at SS and FF on the nets that a swap slows, rounds at 400, 250, 160 and 110 ps, two passes one cell at a time, and the SL variant tried on the ten worst setup paths. It reads the open timer's extraction of the derivative's own DEF. In release 2.0, as in release 1.3, the clock tree, the registers and the cells with constant outputs keep their implant; from releases 1.4 and 2.1 the stage first takes part buffers to LVT where the skew allows (section Releases 1.4 and 2.1). On run 40 it changed 30,165 of 96,329 candidate cells (SL to R 11,837, L to R 9,912, SL to L 8,416, none to SL), against release 1.3's 27,826. The worst functional setup at SS went from +29.6 to +25.0 ps, hold at FF stayed at +14.6 ps, and no slew or capacitance miss was left.

The clock tree is the other half of the leakage. Run 40's tree (1,077 ICGx3, 3,048 leaf buffers and 983 tree buffers, all SLVT) leaks 0.99 mW at the Liberty's default states, 0.50 mW of it in the leaf buffers (estimate). Counted the same way, release 1.2's tree gives 0.94 mW against the 0.998 mW measured on release 1.3 with the idle window's states, so run 40's may read about 1.05 mW in the check. With the spare cells' 0.0025 mW the budget stands:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree
     - Tree (mW)
     - Left for data cells and registers (mW)
     - Against release 1.3's 0.928 mW
   * - SLVT, as built in run 40
     - 0.99 to 1.05
     - 0.87 to 0.93
     - 0.06 short to even
   * - Run 40 with LVT leaf buffers
     - 0.57 to 0.60
     - 1.32 to 1.35
     - 0.39 to 0.43 to spare
   * - SLVT, run 38
     - 1.07
     - 0.85
     - 0.08 short

The kit's LVT clock cells at SS, input slew 40 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Cell
     - Load (fF)
     - SL delay / transition (ps)
     - L delay / transition (ps)
   * - BUFx4
     - 5.76
     - 37.3 / 23.7
     - 45.1 / 26.0
   * - BUFx4
     - 23.04
     - 53.9 / 64.8
     - 64.5 / 74.3
   * - BUFx6f
     - 23.04
     - 35.9 / 43.9
     - 43.0 / 50.1
   * - BUFx12f
     - 23.04
     - 29.4 / 27.2
     - 35.4 / 30.2
   * - ICGx3
     - 11.52
     - 35.1 / 43.5
     - 43.2 / 49.9

An LVT clock cell is 19 to 23% slower than its SLVT twin, its output transition is 4 to 15% longer, and it leaks 6.4 times less (BUFx4 22.6 against 143.7 nW, ICGx3 41.1 against 262.1 nW).

- Leaf buffers. A part spans at most 12 um and loads its buffer with a few registers (0.46 fF each) and about 15 um of wire, about 6 fF, where an LVT BUFx4 gives 26 ps against 60. They are one level of the tree, so the tree builder balances the 8 ps that each adds. In LVT run 40's would save about 0.42 mW, 2,406 x (143.7 - 22.6) nW + 642 x (246.3 - 38.7) nW (estimate, 0.49 mW in run 38). Release 2.0 builds none. The ECO stage sizes clock drivers among SL cells only, and with LVT transitions 4 to 15% longer release 1.3's worst tree pin of 56.6 ps would read 59 to 65 ps.
- The rest of the tree. All in LVT, run 40's tree would leak 0.16 mW. Its latency would grow by about a fifth (about 475 ps), and the derated skew with it to about 65 to 76 ps, still inside 80 ps. The slew is the limit, since every tree net now over about 48 ps would need its driver one size up. The root gates also lose time: run 40's tree reaches its first gate 330 ps before its last register, and a fifth more cell delay below the gates takes about 66 ps from the enable paths into them, which an RVT tree already missed by up to 142 ps in runs record 01.

The tree stays SLVT in release 2.0, whose leakage check on run 41 passed at 97.1%. Built in LVT throughout, the part buffers spread the latencies too far (section Releases 1.4 and 2.1), so releases 1.4 and 2.1 take them to LVT one by one in the Vt stage, where the skew allows. The gates and the tree buffers stay SLVT.

Figures to measure
~~~~~~~~~~~~~~~~~~

Run 41, the sign-off run of run 40's layout, will be judged on these figures, with release 1.3's beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run 37)
     - Release 2.0
   * - Global-route total congestion
     - 352 (release 1.1)
     - 231 (run 40)
   * - Router markers after detailed routing
     - 0
     - 0 (run 40)
   * - Setup at SS, hold at FF (sign-off)
     - +16.0 / +8.7 ps
     - +24.8 / +14.6 ps
   * - Static drop VDD / VSS (estimate)
     - 1.20 / 1.48%
     - 1.76 / 1.81%, derived 1.3 to 1.6 / 2.0 to 2.2%
   * - Clock skew SS / TT / FF
     - 64.0 / 47.0 / 43.6 ps
     - 73.1 / 55.4 / 47.7 ps, above the 54 to 63 ps derived at SS
   * - Worst clock-tree pin at SS
     - 56.6 ps
     - 57.6 ps
   * - SLVT share
     - 8.0%
     - 7.3%
   * - Cells changed by the Vt stage
     - 27,826
     - 30,165 (run 40)
   * - Standard-cell leakage at SS 100 C, idle window (estimate)
     - 1.926 mW
     - 1.870 mW (97.1%), spare cells 0.0025 mW
   * - Idle ratio TT / SS (estimate)
     - 6.2 / 13.1%
     - 7.3 / 14.1%

Releases 1.4 and 2.1
--------------------

Both levels are built from one copy of the sources, the frozen RTL, bench and design file with the patches of ``eco/`` applied in order: release 1.2's DATA_UE_LOC, and the mend of the victim choice and of the failed-fill order (sections Misses and replays and Victims). The mend changes the miss table's logic and the L stage's way select, so no layout before it can take it as a metal change. The derivative's spare groups hold a few gates each, and release 1.3's database would need a base-layer ECO of the way-mux select and the miss table.

- ``l2_slice`` (release 1.4) is laid out anew in its frozen outline and macro plan, by the flow that lays out the derivative, and gains the Vt recovery stage with the margins of section Release 1.3 leakage ECO. Its leakage must not exceed release 1.3's 1.926 mW at SS 100 C over the idle window, so that the recovery is not given back.
- ``l2_slice_compact`` (release 2.1) is laid out anew in its own outline, macro plan and spare groups, as in section Release 2.0 compact derivative, with the same leakage bound.
- Every other target of the requirements and the locked limits stands for both. The ECO stage reads the whole clock network, as section Clocks and resets says, and the skew limit holds over the macros' clock pins with the registers'.
- The derivative's tree is built to a slew bound of 40 ps, and its ECO stage works to 50 ps on the clock (section Clocks and resets). At 50 and 55 ps its first layout left four tree inputs over 60 ps behind drivers of the largest size, 69 to 118 um from them, and 82.4 ps of skew at SS (runs records 22 and 23).
- Part buffers in the Vt stage. With the tree in SLVT both levels leaked 11 to 13% over the bound (runs record 23), and the part buffers of the gated groups carry about half of the tree's leakage: an LVT BUFx4 leaks about a sixth of its SLVT twin at SS and delays its few registers by about 10 ps. Built in LVT throughout by the tree step, they spread the derivative's latencies to 98.8 ps at SS, since some branches have one and others none. So the Vt stage (``flow/vt_eco.tcl``, section LEAF BUFFERS) takes them to LVT after routing, before the data cells, each on its own merits. A part buffer qualifies when it drives only registers' clock pins. It goes to LVT where afterwards its registers still reach their clock 10 ps (``VT_LEAF_GUARD``) before that clock's latest sink, macros included, in late arrival at SS, so that the latest arrival never grows and the earliest can only rise; where its net stays within 55 ps (``VT_CLOCK_SLEW``), 5 ps inside the clock slew limit as the data nets keep 5 ps inside theirs; and where its registers' outputs keep the 25 ps setup margin and their inputs the 5 ps hold margin, or their start where that was less. The data rounds follow on the new arrivals, and the stage's end is judged against its start before the part buffers, as for the data cells. Part buffers that drive clock gates or other buffers stay SLVT.

The frozen tables and size bounds of releases 1.2 and 1.3 do not apply to layouts made anew, and their sign-off configurations stay as they were at commit 62093bd.
