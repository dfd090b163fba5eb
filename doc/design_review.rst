Design review of l2_slice
=========================

Before any design work, the plan was reviewed from the requirements alone, and the fixed plan then had a second pass. Rows R1 to R13 are the failing cases found by the first review and S1 to S5 those of the second pass. Each row gives its fix in the Specification and the tests or runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read of line L accepted one cycle behind a write to L could read the arrays only after the write-back at E4 and answered in cycle 7. Three writes ahead of the read did the same, and one added stage gave cycle 9.
     - High
     - The merged half-line and check row are forwarded from the C and W registers. The write-back slot is reserved at acceptance. The 7-cycle limit binds the worst case, and a stage may be added only within it.
     - ``test=hazards`` (writes and reads of one line back to back, six and sixteen writes then reads), ``test=workload`` (mixed hits and writes), and the 7-cycle read-hit check in every bench run
   * - R2
     - Miss A picks invalid way 2, and a miss to B in the same set one cycle later takes way 2 as well. Fill B then overwrites the written data of A with no victim.
     - High
     - Miss entries hold set and way. Reserved ways, including the one taken by a miss just ahead, are left out of the victim choice. A miss to a set with all four ways reserved waits.
     - ``test=hazards`` (two and five misses to one set with late fills out of order, four misses to one set behind older entries with the fills held), ``test=random``, ``make model`` (pipeline runs)
   * - R3
     - Dirty victim A waits with ``mu_vict_ready`` low. A read of A misses, its miss request overtakes the victim, and memory returns the old A.
     - High
     - The missing line is compared with the victim buffer, and its miss waits until the last victim beat is taken. The miss unit answers a miss only after any victim it took for that line.
     - ``test=hazards`` (read of a line whose victim waits on ``mu_vict_ready``), ``make model`` (message runs, and ``messages-broken`` caught)
   * - R4
     - A write miss is outstanding when a close applies to an empty pipeline. The fill returns, the write sets W in the new epoch, and a rollback to that checkpoint loses a write accepted before it.
     - High
     - A close drains the miss entries with their replays and the victim buffer, as a rollback does.
     - ``test=hazards`` (close with a write miss outstanding, then rollback), ``make model`` (``messages-epochs``)
   * - R5
     - A double error in a valid tag cannot be scrubbed, so requests to the set replay without end and close and rollback hang. Power-up rows in invalid ways give random syndromes at the first lookup of nearly all sets.
     - High
     - Syndromes of ways with V=0 are ignored. A single error is scrubbed and replayed once. A double error in a valid way invalidates it, answers ``cl_rsp_err``, counts in TAG_UE and, for a dirty line, in LOST_DIRTY.
     - ``test=ecc`` (single and double tag errors at installs and scrubs, on clean and dirty lines), ``test=sweep`` (every INJECT bit index), ``test=reset`` also run from random start states (``+verilator+rand+reset+2``, seeds 1 to 3)
   * - R6
     - A write of bytes 0 to 3 into a word with two flipped bits in bytes 4 to 7 encodes fresh check bits over wrong data, and the next read sees a clean syndrome. The maskless check macro also rewrites the check bytes of the other half.
     - High
     - Unchanged words and the check bytes of the other half are written back raw as read. A write that partly covers an uncorrectable word is refused with ``cl_rsp_err``.
     - ``test=ecc`` (double data error, refused partial write, read expecting ``cl_rsp_err``), ``test=sweep`` (whole-word writes over each uncorrectable word)
   * - R7
     - A victim with W=1 held across a close leaves in the next epoch still flagged, and memory keeps a copy older than the checkpoint. A victim with C=1 and W=1 was flagged although its checkpoint value is in the log.
     - High
     - ``mu_vict_written`` is W and not C. A close drains the victim buffer (R4). The controller restores the kept copies before it writes back the log.
     - ``test=hazards`` (each ``mu_vict_written`` value, a line evicted twice in one epoch), ``make model`` (``messages-epochs``)
   * - R8
     - Logged writes every second cycle outrun a drain of one entry per three AXI4 beats and fill the 64 entries in about 64 / (1/2 - 1/3) = 384 cycles. A stall then holds a read hit behind the drain, and newer writes take each entry freed for a replayed write.
     - High
     - A staging entry is reserved for each accepted write, and ``cl_req_ready`` is low while free entries do not cover the writes in flight. A logged write does not wait in the pipeline.
     - ``test=hazards`` (``log_awready`` held low under a write stream, staging credit at 63 entries), ``make bench-assert`` (the queue-overrun assertion, seen to fire in ``make bench-assert-selftest``)
   * - R9
     - At power-up the gate enables come from random pipeline state. The epoch-state gate can stay closed, V is not cleared, and a read in the first cycle after reset hits on garbage.
     - Medium
     - Each domain's reset forces the enables of its gates on. The minimum reset length counts the gate latch and the pipeline depth.
     - ``make check-xprop`` (four-state run from X), ``test=reset`` also run from random start states (``+verilator+rand+reset+2``, seeds 1 to 3) with a request accepted on the first edge after reset
   * - R10
     - A read whose tag needs one scrub registers the syndrome at E2, scrubs at E3, reads again at E4 and answers at E6. Any added stage breaks the 7-cycle limit.
     - Medium
     - The scrub replay is part of the worst case that bounds added stages (R1).
     - ``test=ecc`` (read hits that meet a stored single tag error, and three such reads back to back, each answered within 7 cycles)
   * - R11
     - A 285 um minimum-width trunk on M6 and M7 gives about 140 ps of wire slew against the 60 ps limit and 53 ps between near and far gates before any tree. Free-running registers skip the gates that their neighbours pass through.
     - High
     - Trunks on M6 and M7 with repeaters about every 100 um, balanced at the gate inputs. Gates where each domain begins. Free-running registers clocked through an always-enabled gate of the same cell. One latency target below the gates.
     - ``make check-skew`` passes on run 23 (73.2 ps at SS, 61.9 ps at FF) and ``make check-layout`` finds the 17 trunk nets on M6 and M7. ``make check-clock-slew`` failed on run 23 (25 tree pins over 60 ps at SS, on gated leaf nets) and passes on run 30 (worst 56.6 ps at SS)
   * - R12
     - Only M6 runs east to west above the M1 to M4 obstruction of the macros. About 1,550 wires cross one data column against 2,625 M6 tracks, before power vias and trunks.
     - Medium
     - East-west wires are budgeted on M6 alone, and a standard-cell corridor between the macro rows of each half, or along the south band, carries the buses.
     - No test. The global router's total congestion stands in the runs table for each run (448 tracks for run 23, which then routed with no marker)
   * - R13
     - About 610 wide port capture flops clocked in each idle cycle are over a third of the clock load of the workload and push the idle ratio past 15%.
     - High
     - Only handshake flops and synchronizers run free. Wide capture registers are clocked through a gate enabled by the incoming valid.
     - ``make check-idle-power`` on run 23: 7.2% (2.14 mW idle against 29.75 mW of standard cells, from the ``test=idle`` and ``test=workload`` activity of the routed netlist; estimate)
   * - S1
     - After a rollback, a read of a rolled-back line misses and fetches the discarded value before the controller has restored memory.
     - High
     - New input ``ep_restore_done``. After the rollback cycle the slice accepts no request and sends no miss until it is pulsed. The controller restores the kept copies, writes back the log, then pulses it.
     - ``test=hazards`` (read of a rolled-back line with ``ep_restore_done`` late), ``make model`` (``messages-epochs``)
   * - S2
     - The victim buffer is empty at a rollback, but the miss unit still holds a victim it took and writes it over restored memory.
     - High
     - New input ``mu_vict_done``, one pulse per victim once it and any kept copy are in memory. The slice counts outstanding victims (at most 15), and close and rollback wait for zero.
     - ``test=hazards`` (``mu_vict_done`` held across a close and a rollback), ``make model`` (``messages-epochs``)
   * - S3
     - A line is evicted twice in one epoch with ``mu_vict_written`` high. The second victim replaces the copy that memory kept, and the checkpoint value is lost.
     - High
     - None in the slice. The contract has memory keep a copy only at the first flagged victim of a line in each epoch and discard kept copies at a close.
     - ``test=hazards`` (a line evicted twice in one epoch, then rolled back), ``test=random`` (bench memory follows the contract), ``make model`` (``messages-epochs``)
   * - S4
     - A rollback did not drain replays, and a parked write was applied after the rollback.
     - High
     - A rollback drains as a close does (pipeline, miss entries with their replays and responses, fill buffer, victim buffer, outstanding victims), and also the staging queue with all AXI4 responses.
     - ``test=hazards`` (a write miss waiting for its replay at a rollback), ``make model`` (``messages-epochs``)
   * - S5
     - Another miss evicts a filled line before the replay of the request that fetched it. The replay misses again, and the cycle can repeat without end.
     - High
     - The way stays out of the victim choice until the replay of the fetching request has looked up. Table replays go oldest first and ahead of new requests.
     - ``test=random``, ``test=hazards`` (every way of a set requested right behind the miss that evicts one of them), ``make model`` (``pipeline-progress`` and ``pipeline-one-way`` liveness)
