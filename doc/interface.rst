Interface of l2_slice
=====================

The slice is one quarter of the cluster's shared L2. It holds 64 KB in 4 ways of 256 sets with 64-byte lines, answers the cluster on 256-bit beats, fetches and evicts lines through the miss unit, and keeps the data needed to roll back to the last checkpoint. Everything below is what can be seen at the ports and in the ring registers. All signals are active high unless the name ends in ``_n``. Every handshake is valid/ready: a transfer happens on a rising edge of its clock when both are high, valid never waits for ready, and the payload is stable while valid is high and ready is low.

Addresses and lines
-------------------

Physical addresses are 40 bits. A line is 64 bytes, so a line address is ``addr[39:6]`` (34 bits). The slice splits a request address as follows.

========== =========================================
Field      Bits
========== =========================================
tag        ``addr[39:14]`` (26 bits)
set        ``addr[13:6]`` (8 bits, 256 sets)
half       ``addr[5]`` (the 32-byte half-line)
ignored    ``addr[4:0]``
========== =========================================

A 256-bit beat holds one half-line. Byte ``k`` of the half-line is ``data[8k+7:8k]`` and is qualified by ``strb[k]``. Beats of a whole line (fill, victim, log) always go half 0 first, then half 1.

Ports
-----

Clocks, resets and test (south edge)
""""""""""""""""""""""""""""""""""""

================ ===== ===== =====================================================
Port             Dir   Width Meaning
================ ===== ===== =====================================================
``clk``          in    1     Main clock, 800 MHz in the functional mode
``rst_n``        in    1     Reset of the ``clk`` domain, synchronous, active low
``ring_clk``     in    1     Register-ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``   in    1     Reset of the ring domain, synchronous to ``ring_clk``
``scan_en``      in    1     Scan shift enable; held low in the functional mode
``scan_in``      in    19    Scan chain inputs; chain 18 is the ``ring_clk`` chain
``scan_out``     out   19    Scan chain outputs (low until the chains are stitched)
================ ===== ===== =====================================================

Cluster (west edge)
"""""""""""""""""""

================= ===== ===== ===================================================
Port              Dir   Width Meaning
================= ===== ===== ===================================================
``cl_req_valid``  in    1     Request valid
``cl_req_ready``  out   1     Request accepted on this edge if valid
``cl_req_write``  in    1     1 for a write, 0 for a read
``cl_req_addr``   in    40    Byte address; ``[5]`` selects the half-line
``cl_req_data``   in    256   Write data (ignored for reads)
``cl_req_strb``   in    32    Byte strobes of a write (ignored for reads)
``cl_req_id``     in    6     Tag returned with the response
``cl_rsp_valid``  out   1     Response valid
``cl_rsp_ready``  in    1     Response taken on this edge if valid
``cl_rsp_data``   out   256   Read data of the half-line; zero for a write
``cl_rsp_id``     out   6     The request's ``cl_req_id``
``cl_rsp_write``  out   1     1 if this answers a write
``cl_rsp_err``    out   1     The request failed (see Errors)
================= ===== ===== ===================================================

Miss unit (east edge)
"""""""""""""""""""""

==================== ===== ===== ================================================
Port                 Dir   Width Meaning
==================== ===== ===== ================================================
``mu_miss_valid``    out   1     Miss request valid
``mu_miss_ready``    in    1     Miss request taken
``mu_miss_addr``     out   34    Line address to fetch
``mu_miss_id``       out   3     Miss entry; the fill must carry it back
``mu_fill_valid``    in    1     Fill beat valid
``mu_fill_ready``    out   1     Fill beat taken
``mu_fill_data``     in    256   Half 0, then half 1 of the line
``mu_fill_id``       in    3     The ``mu_miss_id`` of the miss being answered
``mu_fill_last``     in    1     High on the second (half 1) beat
``mu_fill_err``      in    1     The line could not be read; valid on the last beat
``mu_vict_valid``    out   1     Victim beat valid
``mu_vict_ready``    in    1     Victim beat taken
``mu_vict_addr``     out   34    Line address of the victim, the same on both beats
``mu_vict_data``     out   256   Half 0, then half 1 of the line
``mu_vict_last``     out   1     High on the second beat
``mu_vict_written``  out   1     Memory must keep its current copy (see Checkpoints)
``mu_vict_done``     in    1     One-cycle pulse for each accepted victim once it, and any kept copy, is in memory
==================== ===== ===== ================================================

Log, AXI4 write master (east edge)
""""""""""""""""""""""""""""""""""

The log port is an AXI4 master with the write channels only. Its fixed fields are driven as constants.

================ ===== ===== =========================================================
Port             Dir   Width Meaning
================ ===== ===== =========================================================
``log_awvalid``  out   1     Write address valid
``log_awready``  in    1
``log_awid``     out   4     Always 0, so responses and writes stay in order
``log_awaddr``   out   40    ``{LOG_BASE, sequence[12:0], 7'b0}`` (see Log)
``log_awlen``    out   8     2 (three beats)
``log_awsize``   out   3     5 (32 bytes)
``log_awburst``  out   2     1 (INCR)
``log_awlock``   out   1     0
``log_awcache``  out   4     4'b0010 (normal, non-cacheable, non-bufferable)
``log_awprot``   out   3     3'b000
``log_wvalid``   out   1
``log_wready``   in    1
``log_wdata``    out   256
``log_wstrb``    out   32    All ones
``log_wlast``    out   1     High on the third beat
``log_bvalid``   in    1
``log_bready``   out   1     Always high out of reset
``log_bid``      in    4     Anything but 0 counts in LOG_ERR
``log_bresp``    in    2     Anything but OKAY counts in LOG_ERR
================ ===== ===== =========================================================

Epoch control (south edge)
""""""""""""""""""""""""""

=================== ===== ===== ==========================================================
Port                Dir   Width Meaning
=================== ===== ===== ==========================================================
``ep_req_valid``    in    1     Close or rollback requested; held until ``ep_req_ready``
``ep_req_rollback`` in    1     1 for a rollback, 0 for a close; stable with valid
``ep_req_ready``    out   1     High for the one cycle in which the close or rollback is applied
``ep_epoch``        out   16    Number of the open epoch; 0 after reset, +1 at each close
``ep_restore_done`` in    1     One-cycle pulse: memory has been restored after a rollback
=================== ===== ===== ==========================================================

Register ring (south edge)
""""""""""""""""""""""""""

==================== ===== ===== ==========================================
Port                 Dir   Width Meaning
==================== ===== ===== ==========================================
``ring_in_valid``    in    1     A packet is in this ring slot
``ring_in_data``     in    64    Packet
``ring_out_valid``   out   1     A packet is in the outgoing slot
``ring_out_data``    out   64    Packet
==================== ===== ===== ==========================================

Cluster requests
----------------

A read returns the addressed half-line. A write stores the bytes whose strobes are set and returns a response with ``cl_rsp_write`` high; a write with no strobe set is legal and is answered as usual, but it stores no byte, sets no W, logs nothing and leaves an armed injection armed. Every request gets exactly one response, carrying its ``cl_req_id``. Ids need not be unique.

Order of responses:

- Requests to the same line (equal ``addr[39:6]``) take effect and are answered in the order of acceptance. A read sees every write to its line accepted before it, and no write accepted after it.
- Requests to different lines may be answered in any order. A hit is typically answered ahead of an older miss.
- ``cl_rsp_valid`` stays high with a stable payload until ``cl_rsp_ready``.

Latency and throughput:

- A read hit accepted on edge E0 is answered with ``cl_rsp_valid`` high from edge E3, so with ``cl_rsp_ready`` held high it is taken on E4 (4 cycles). The slice guarantees at most 7 cycles from acceptance to the first response edge for every read hit, including a read behind writes to its own line, a read under a full log staging queue and a read that meets a correctable tag error.
- Read hits are accepted and answered at one per cycle while ``cl_rsp_ready`` is high.
- A write takes the data arrays for one more cycle. ``cl_req_ready`` is low in the third cycle after each accepted write (an accept on edge E0 blocks edge E3), whether the write then hits or misses. A write that must log the old line costs nothing more.
- ``cl_req_ready`` is also low while a replay, fill install or tag scrub uses the arrays, while the queued responses plus the lookups in the pipeline's A, L and C stages would exceed the 4 entries of the response queue, while free miss entries (8) or free log staging entries (64) do not cover the requests or writes in flight, while a close or rollback is pending, between a rollback and ``ep_restore_done``, and while ``rst_n`` is low.
- A hit that finds the response queue full waits in a miss entry until a place frees, so with ``cl_rsp_ready`` held low up to 12 requests can be accepted.

Misses
------

A request that does not hit is parked in one of 8 miss entries and answered later. A parked request never blocks a later hit to another line.

- The victim way is chosen in the missing lookup from the ways not reserved by another miss entry: the lowest-numbered invalid way, or else the first unreserved way at or after the victim pointer. This is one 2-bit pointer for all sets, which advances by one at each eviction of a valid line (filling an invalid way does not move it). The victim is removed from the set at once, so nothing hits it while the fill is outstanding.
- If all four ways of the set are reserved, or the line is in the victim buffer, or another entry already fetches the line, or the victim is dirty and the victim buffer is full, the entry waits and retries its lookup later.
- ``mu_miss_addr`` carries the line address and ``mu_miss_id`` the entry. Each fill is two beats with that id, half 0 then half 1, and the two beats of one fill are not interleaved with another fill's. A fill beat with an id that awaits no fill is taken and dropped.
- The filled line is installed with V=1, W=0, C=0. The entry's request is then replayed ahead of any new request and completes; the way stays reserved until that replay has looked up, so the line that was fetched always serves the request that fetched it.
- A fill with ``mu_fill_err`` installs nothing. Its request, and every request waiting on the same line, is answered with ``cl_rsp_err`` and changes nothing.

Victims
-------

A victim is sent only if it is dirty (C or W set). It is sent as two beats on ``mu_vict``, with ``mu_vict_written`` = W and not C. The victim buffer holds one line.

- A miss to a line that is still in the victim buffer is not sent until the victim's last beat has been taken.
- The miss unit must answer a miss only after any victim that it has already taken for the same line.
- The miss unit pulses ``mu_vict_done`` once for every victim whose last beat it took, when that line and any copy it keeps are in memory. The slice counts victims taken and not yet done (at most 15; no victim is sent at 15) and a close or rollback waits for the count to reach zero.

Checkpoints
-----------

Every line has three state bits in flops: V (valid), W (written in the open epoch) and C (checkpointed dirty, its checkpoint value is in the slice). Dirty means C or W.

============================== =========================================================
Event                          Effect on the line
============================== =========================================================
fill install                   V=1, W=0, C=0
write hit, C=1 and W=0         old line into the log staging queue, then the write; W=1
write hit otherwise            the write; W=1
eviction                       V=0, W=0, C=0; victim sent if it was dirty
close                          every line: C = C or W, W = 0
rollback                       every line: V = V and C and not W, C = C and not W, W = 0
uncorrectable tag error        V=0, W=0, C=0 (see Errors)
============================== =========================================================

A write hit to a line with C=1 and W=0 changes nothing until its old line is in the staging queue. The old line is taken, raw with its check bits, from the write's own lookup.

Close:

1. ``ep_req_valid`` with ``ep_req_rollback`` low stops acceptance. A request can still be accepted on the edge that first samples ``ep_req_valid`` high, and it belongs to the closing epoch. None is accepted on later edges until the close is applied.
2. The slice drains its pipeline and every miss entry (each parked request has been replayed and its response queued), the fill buffer and the victim buffer, and waits until every victim taken is done. The close or rollback completes only once every parked request's response is in the queue, so with more than four responses owed it waits for the cluster to take some. Responses still in the response queue may be taken after the close.
3. In one cycle it applies the close to every line and raises ``ep_req_ready``. ``ep_epoch`` shows the new number from the edge on which the close is taken. A write accepted before the close request was seen belongs to the closing epoch. The staging queue is not drained by a close.

Rollback:

1. ``ep_req_valid`` with ``ep_req_rollback`` high stops acceptance, as for a close.
2. The slice drains as for a close, and also drains the log staging queue until every AXI4 write response is back.
3. In one cycle it applies the rollback to every line and raises ``ep_req_ready``. ``ep_epoch`` keeps its value.
4. It then accepts no request and sends no miss until ``ep_restore_done`` is pulsed. Clean lines are dropped by the rollback because memory may be restored under them.

Contract with the checkpoint controller and the memory side:

- At a rollback the controller first restores every copy that memory kept, then writes back the log entries of the rolled-back epoch in log order, so that a line logged by the slice ends at its logged value, and only then pulses ``ep_restore_done``.
- Memory keeps a copy of a line at the first victim of that line with ``mu_vict_written`` high in an epoch. A later flagged victim of the same line in the same epoch neither replaces nor adds a copy. Kept copies are discarded at each close. At a rollback memory may keep or discard them once the controller has restored them.
- A victim with ``mu_vict_written`` low simply replaces memory's line.

Log
---

Each staged entry is one line's old value with its check bits, its line address and the epoch number. Entries leave in the order of the writes that made them, one AXI4 burst of three beats each, on a single AXI id. The slice may have several bursts outstanding. A staging entry is freed when its write response arrives.

=========== ============ ==========================================================
Beat        Bits         Contents
=========== ============ ==========================================================
0           255:0        old half 0
1           255:0        old half 1
2           63:0         check bits, byte ``k`` for 64-bit word ``k`` of the line
2           97:64        line address
2           113:98       epoch number
2           255:114      zero
=========== ============ ==========================================================

``log_awaddr`` is ``{LOG_BASE[19:0], sequence[12:0], 7'b0}``, where the sequence counts bursts from 0 after reset and wraps, so every burst stays inside one 128-byte slot of a 1 MB region.

Errors
------

Each 64-bit data word has 8 check bits, and each tag row protects its tag and state bit with 7 check bits, both as single-error-correcting, double-error-detecting (SEC-DED) codes.

- Tag errors count only in ways with V=1. A correctable tag error is counted in TAG_CE, the tag is rewritten, and the request is replayed once; it is still answered within the read-hit latency limit. An uncorrectable tag error in a valid way invalidates that way, counts in TAG_UE, and answers the request with ``cl_rsp_err``. If the line was dirty it also counts in LOST_DIRTY, and the data is lost.
- A read of a half-line with a correctable error returns corrected data and counts once in DATA_CE, at every such read. A read whose half-line has an uncorrectable word returns ``cl_rsp_err`` and counts once in DATA_UE, and not in DATA_CE even if another word of the half is correctable. A write refused for an uncorrectable word is not counted.
- A write stores new check bits only for the words that it changes. Words it leaves alone, and the check bytes of the other half, are written back exactly as read, so an uncorrectable word stays detectable. A write that covers part of a word with an uncorrectable error is refused with ``cl_rsp_err`` and changes nothing. A write that covers the whole word replaces it.
- A victim is sent with its data corrected where possible, and the corrected words are not counted in DATA_CE. An uncorrectable word in a victim is sent as read and counts in DATA_UE.

Register ring
-------------

The ring carries 64-bit packets, one per ``ring_clk`` cycle, with no back-pressure. The node delays every packet it passes by one cycle.

============ =====================================================================
Bits         Field
============ =====================================================================
63           0 request, 1 response
62           write (requests)
61:56        hop count
55:48        register address
47:40        status (responses): 0 done, 1 busy, 2 no such register, 3 slice in reset
39:32        zero
31:0         write data, or read data in a response (no meaning in a response with status 1, 2 or 3)
============ =====================================================================

A request with a hop count above zero is passed on with the count less one. A request with hop count zero is for this node, which takes it off the ring and later puts its response into the first empty slot. Responses are passed on unchanged. A response of this node carries the request's write bit and register address, hop count 0 and the status. A read returns the register's value, and a write returns the register's value from before the write. The node is busy with a request until its response has left. A request addressed to the node while it is busy, including while that response waits for an empty slot, is answered at once with status busy in its own slot. A register access takes at most 12 ``ring_clk`` cycles, from the edge that takes the request off the ring to the edge that puts its response into a slot, given an empty slot.

Registers (all in the ``clk`` domain, 32 bits, unlisted bits read 0):

======= ============ ====== ==========================================================
Address Name         Access Contents
======= ============ ====== ==========================================================
0x00    ID           RO     0x4C325401
0x01    STATUS       RO     [0] close or rollback pending, [1] waiting for ``ep_restore_done``, [8:2] staging entries in use, [12:9] miss entries in use
0x02    EPOCH        RO     [15:0] ``ep_epoch``
0x03    LOG_BASE     RW     [19:0] bits 39:20 of the log region; reset 0
0x04    INJECT       RW     [1:0] target (1 tag, 2 data, 3 check), [2] double, [3] armed, [15:8] bit; reset 0. Target 0 injects nothing, and [3] then stays set.
0x08    TAG_CE       RW     [15:0] count; any write clears it
0x09    TAG_UE       RW     as TAG_CE
0x0A    DATA_CE      RW     as TAG_CE
0x0B    DATA_UE      RW     as TAG_CE
0x0C    LOST_DIRTY   RW     as TAG_CE
0x0D    LOG_ERR      RW     as TAG_CE
0x0E    FILL_ERR     RW     as TAG_CE
0x0F    DATA_UE_LOC  RW     [7:0] set, [9:8] way, [10] half, [12:11] word, [14:13] source (1 read, 2 victim), [31] valid; any write clears it; reset 0. Added in release 1.2.
======= ============ ====== ==========================================================

Counters saturate at 0xFFFF. A write to a counter clears it, and an event in the ``clk`` cycle of the write is still counted, so the counter then reads 1. A write to a read-only register is ignored and answered as done.

DATA_UE_LOC tells the chip's safety manager which line held the first uncorrectable data error, so that it can retire the line and choose between a rollback and a reset. It is loaded by an event that counts in DATA_UE while [31] is 0, and then holds until it is written or ``rst_n`` resets the slice. ``ring_rst_n`` leaves it as it is. The fields are those of the line and word in which the event was found.

- A read (source 1) gives the set, the way and the half (``addr[5]``) of the half-line that was read.
- A victim (source 2) gives the set and the way that the line was evicted from. The half is the lower-numbered half that holds an uncorrectable word.
- The word is the lowest-numbered uncorrectable 64-bit word of that half. Word ``k`` is ``data[64k+63:64k]`` of the half-line.

DATA_UE_LOC follows DATA_UE by one ``clk`` cycle. An event that DATA_UE counts at one edge is in DATA_UE_LOC from the next edge on, and a write takes effect there one edge later as well, so a read in the cycle between the two edges still returns the earlier value. A write and a counted event in the same ``clk`` cycle leave the register valid with that event's location, in the same way as the counter is cleared and counts the event. At most one event counts in DATA_UE in a cycle, because both kinds come from the one operation in the pipeline's C stage, which is either a read hit or a miss that evicts a dirty line. DATA_UE and every other register behave as in release 1.1.

Error injection: writing INJECT with [3] set arms it. The next write of the chosen macro kind (a tag row at a fill install or scrub, a data half-row at a write-back or fill install, a check row at either) is stored with bit ``[15:8]`` inverted, and with bit ``[15:8] xor 1`` inverted too when [2] is set, so a double error always falls in one 64-bit word. The bit counts within the 34-bit tag row (taken modulo 34), the 256-bit data half-row (half 0 at a fill install) or the 64-bit check row (taken modulo 64), in which byte ``k`` holds the check bits of word ``k`` of the line. Bit [3] then clears.

Resets
------

``rst_n`` resets the ``clk`` domain alone and ``ring_rst_n`` the ring domain alone.

============== ================================= ===============================================
Reset          Minimum length                    Effect
============== ================================= ===============================================
``rst_n``      40 ``clk`` cycles                 Every line invalid, all miss entries, buffers and the staging queue empty, epoch 0, registers and counters at reset values. The array contents are kept but unreachable.
``ring_rst_n`` 4 ``ring_clk`` cycles             The ring node empties. Packets that arrive during the reset are dropped.
============== ================================= ===============================================

Every output is driven by a register, so the reset acts at clock edges. From the first ``clk`` edge that samples ``rst_n`` low until the first edge that samples it high again, ``cl_req_ready``, ``cl_rsp_valid``, ``mu_miss_valid``, ``mu_fill_ready``, ``mu_vict_valid``, ``log_awvalid``, ``log_wvalid``, ``log_bready`` and ``ep_req_ready`` are low, and no transfer on those channels takes place. A handshake on the first edge that samples ``rst_n`` low is void for both sides, because the cluster, the miss unit, the memory side and the checkpoint controller share ``rst_n`` with the slice. Outstanding misses, victims and log bursts are forgotten. A register request that reaches the node while the ``clk`` domain is in reset is answered with status 3, and one that reaches it within 4 ``ring_clk`` cycles after ``rst_n`` rises (the synchronizer's delay) may still be answered with status 3.

From the first ``ring_clk`` edge that samples ``ring_rst_n`` low until the first edge that samples it high, ``ring_out_valid`` is low and ``ring_in`` is ignored. A packet in the outgoing slot at the first such edge is void. A register access cut short by either reset has no effect, or the effect of one complete write.

``cl_req_ready`` can be high in the first cycle after the first edge that samples ``rst_n`` high, so a request can be accepted on the next edge.
