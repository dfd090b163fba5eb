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
     - free places cover all operations in flight that will respond

In the C stage an operation, new or replayed, first looks for older valid entries of the same line through an age matrix.

- If an older entry of the line is parked, the operation parks behind it.
- If an older entry of the line has its replay in flight behind this operation (issued in this or the last cycle), the operation is re-injected at the next edge so that it falls in behind that replay.
- Otherwise a hit completes and frees its entry if it was a replay. A miss either parks (next table) or takes an entry in state MISS, which reserves the victim way, evicts the victim and sends ``mu_miss``.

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

A fill with ``mu_fill_err`` installs nothing. Its request and the WAIT_LINE entries of the same line are answered with ``cl_rsp_err``, and FILL_ERR counts once.

Victims
-------

The victim way is chosen in the L stage of the missing lookup, among ways that are not reserved by a miss entry or by a miss to the same set in the C stage. It is the lowest-numbered invalid way if there is one, otherwise the first unreserved way at or after a 2-bit pointer that advances at each eviction. The victim line is read in the same lookup through the way mux, corrected in the C stage and removed from the set at the W stage (V=W=C=0), so nothing hits it while the fill is outstanding.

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
- The tree is built to 50 ps on estimated wires, and a few routed leaf nets still read up to 62 ps at the slow corner. The ECO stage therefore extracts the routed layout and takes the driver of every clock net with a pin over 55 ps one size up (a buffer of drive 4 to drive 6, a gate of drive 3 to drive 4), in up to two rounds, since a larger driver can be legalized further from its loads. The 5 ps below the limit cover the difference between our extraction and the sign-off's, which read 3.5 to 4.5 ps more on these nets in run 24.

The hold time of the macro inputs (see Memories) costs hold buffers. The plan was to try an early clock branch for the macros. It was dropped for this pass: hold into the macros is met by the repairs after the tree and in the ECO stage, and the branch would add a second latency target beside the 80 ps skew target.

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
   * - ``rst_n`` to the cluster, miss unit and epoch handshake outputs
     - 1,250 - 500 - 500 - 40
     - 210 ps
   * - ``rst_n`` to ``log_awvalid``, ``log_wvalid`` and ``log_bready``
     - 1,250 - 500 - 680 - 40
     - 30 ps, open

The Interface document requires the nine handshake outputs to be low while ``rst_n`` is low, which makes ``rst_n`` a path to each of them. The last ``rst_n`` row cannot be met by a gate. It stays open until the reset rule for the log outputs is settled against the Interface document.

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
- The nets that a swapped cell drives keep their slew within 85 ps at SS and FF, 5 ps inside the 90 ps limit, for the same reason. A net that no swap drives can still slow down, since its loads or its driver's input edge changed, so every net over 85 ps at the end that was within it at the start takes back the swapped cells around it.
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
