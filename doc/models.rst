Protocol models of the L2 slice
===============================

We check the checkpoint protocol and the lookup pipeline of the slice with two small Murphi models, run by rumur. ``make model`` builds and runs them, together with one deliberately broken variant of each, and fails if a run does not finish in five minutes, finds an error, or if a broken variant passes. The runs are not part of CI.

Message model
-------------

``model/messages.m`` is the slice as seen from its ports. Every lookup is one atomic step, so the model contains no pipeline. It covers the following agents and messages:

- the cluster, with reads and writes of one of two values,
- the slice, with its ways, V/W/C bits, the miss table with its age matrix and the park states of the interface document (same line, victim buffer, full set), the one-line victim buffer, the count of victims not done and the log staging queue,
- the miss unit, which takes misses, answers them only after any victim of the same line that it has taken, and may answer with ``mu_fill_err``,
- memory, which keeps a copy of a line at its first flagged victim in an epoch and drops the copies at a close,
- the log region, written in push order by the AXI4 responses, with each entry tagged as belonging to the open epoch or not,
- the checkpoint controller, which requests a close or a rollback, restores the kept copies and then the log entries of the open epoch, and pulses ``ep_restore_done``.

A message that its receiver does not expect (a fill for an entry that awaits none, ``mu_vict_done`` with no victim out, ``ep_restore_done`` with no rollback, a miss sent before restore done) stops the run with an error.

The model checks these properties:

- one line in at most one way, no hit on a line being fetched, a filled way still reserved for its replay, distinct reservations,
- every read returns the latest write of the current timeline, and requests to one line take effect in acceptance order,
- the value seen outside the slice (slice, victim buffer, victims in flight, memory) is the latest write, except between a rollback and restore done,
- after restore done every line is at its checkpoint value, and a staged log entry of the open epoch always holds its line's checkpoint value,
- from every state the miss table can empty and a close or rollback can complete (rumur liveness, that is, a reachable state where the property holds).

We run it in two sizes, because one size with three lines, two ways and the checkpoint controller did not finish in five minutes (more than 50 million states).

================= ===== ==== ======= ======= ======= ============ ========== ======
Run               Lines Ways Entries Staging Victims Epochs       States     Time
================= ===== ==== ======= ======= ======= ============ ========== ======
messages-epochs   2     1    2       2       1       close, roll. 3,233,786  79 s
messages-ways     3     2    2       2       1       none         1,028,138  20 s
================= ===== ==== ======= ======= ======= ============ ========== ======

Times are on four threads. The lines form a scalarset, so symmetric states count once. Data are one bit per line, and a write always changes its line's value. The model leaves out beats (a fill, a victim and a log burst each move as one message), the response queue, cl_rsp back-pressure, data and tag errors, the ring, resets and epoch numbers beyond "open or not".

Pipeline model
--------------

``model/pipeline.m`` runs the lookup pipeline one clock edge per step, with the stages A, L, C and W and the W register kept for forwarding. It contains the tag, data and epoch arrays of one set with their read and write edges, the epoch read in L with its bypass from the write in W, the raw tag compare and way mux in L, the C-stage state and data forwarding from the C and W registers, the victim choice with reservations, the miss table with ages and re-injection, the write-back slot three edges after each write, the install and replay priorities, staging credits and pushes at W, and one injected tag error per run. The miss unit, the victim drain and the log responses answer after any number of cycles.

On top of the properties of the message model it checks these:

- a read hit is answered within 7 cycles of its acceptance (a read counts as a hit if its line is valid and not in the miss table when it is accepted),
- a logged write pushes the checkpoint value of its line no later than its data write-back,
- no macro is read and written on the same edge.

Epoch changes are left out. Every run starts instead with one checkpointed line, so that the logging path is reached. Close and rollback are covered by the message model.

The model has these switches besides the sizes. The shipped runs keep the defaults.

============================== ======= ===============================================================
Constant                       Default Effect
============================== ======= ===============================================================
``TAG_ERRORS``                 1       0 none, 1 correctable only, 2 also uncorrectable
``CHECK_PROGRESS``             true    false makes the liveness properties hold trivially
``REINJECT_ON_CHANGE``         true    re-inject an op whose hit or hit way changes in C
``REINJECT_ON_NEW_HIT``        true    false keeps the re-injection for a lost or moved hit only
``REPLAY_AFTER_INSTALL_WRITE`` false   true holds a filled entry's replay until its install has left W
``NO_W_FORWARD``               false   the fault of ``pipeline-broken``
============================== ======= ===============================================================

Cuts
""""

The first pipeline run (three lines, two staging entries, single and double tag errors, liveness) was stopped by the five-minute limit at about 27 million states. Most of a three-line run goes to liveness. rumur proves it after the search, in a single thread and with one pass over the whole state set per round. With one staging entry and correctable errors only, the search took 75 s for 6.2 million states, and the liveness passes then proved about a thousand states per second, so liveness cannot be proved at three lines in useful time.

We therefore cut the model as follows:

- Fields that no later stage reads are undefined when an op leaves L and C. The W register keeps only the data, the way and the V/W/C value that forwarding uses. This loses nothing.
- The three-line runs check safety only. Liveness (every request answered) is checked at two lines, once with two ways and once with one way, so that two lines compete for one way.
- The main run has one staging entry and correctable tag errors only.
- A second three-line run has two staging entries and no tag errors.

The cuts leave out exactly these cases:

- A livelock or deadlock that needs three lines in one set.
- A write behind a write in the same run as a tag scrub at three lines. With one staging entry the credit admits one write at a time, so the main run has no write behind a write, and ``pipeline-writes`` has no tag errors. Both together are checked at two lines.
- Uncorrectable tag errors at three lines. They are checked at two lines, where ``pipeline-one-way`` still has an eviction right ahead of a read of the evicted line.
- As before, more than one tag error per run, data errors, epoch changes, the response queue and ``cl_rsp`` back-pressure.

The collisions that the cuts keep are the same line back to back, the same set with both ways reserved, a write behind a write, and an install with its replay one cycle behind.

Runs
""""

================== ===== ==== ======= ======= ============ ======== ========== ======
Run                Lines Ways Entries Staging Tag errors   Liveness States     Time
================== ===== ==== ======= ======= ============ ======== ========== ======
pipeline           3     2    2       1       correctable  no       6,090,439  73 s
pipeline-writes    3     2    2       2       none         no       2,320,096  28 s
pipeline-progress  2     2    2       2       both         yes      115,605    7 s
pipeline-one-way   2     1    2       2       both         yes      404,875    21 s
================== ===== ==== ======= ======= ============ ======== ========== ======

Times are on four threads. ``make model`` ran every model and both broken variants in 4 min 58 s, compiles included. The figures above are from that run.

Broken variants
---------------

``make model`` also builds one broken variant of each model. Each must fail on its own property, so a pass, a time-out or a different error fails the target. We checked this once with a copy of the script whose broken run keeps the forwarding (two lines, ``NO_W_FORWARD`` false). That run passed in 1 s and the script failed with "the fault was not caught".

=============== ================================================ =============================================
Variant         Change                                           Caught by
=============== ================================================ =============================================
messages-broken A miss to a line in the victim buffer is sent    "latest value visible", 3,408 states
pipeline-broken Write data are not forwarded from the W register "read returned a stale value", 1,280 states
=============== ================================================ =============================================

The state counts at the error vary from run to run, because the four threads reach it in a different order.

In the first, a write to line 1 is evicted dirty, and a read of line 1 is sent to the miss unit while the victim still sits in the victim buffer. The miss unit answers from memory, which still holds the old value. In the second, a read of a line two cycles behind a write to it takes the old line from its own lookup, because the write's data are in the W register.

Re-injection on a changed outcome
---------------------------------

The microarchitecture decisions do not say what C does when its state forwarding changes the hit or the hit way that L found. The way mux of L has then selected the wrong way's line. The model re-injects such an op (``REINJECT_ON_CHANGE``). We ran it without the re-injection to confirm the fault.

====================================================== ========= ================================== =============
Settings of the pipeline run                           States    Result                             Case
====================================================== ========= ================================== =============
``REINJECT_ON_CHANGE=false``                           1,231     "read returned a stale value"      install
``REINJECT_ON_NEW_HIT=false``                          1,680     "read returned a stale value"      install
``REINJECT_ON_CHANGE=false``, replay after install     58,634    read of undefined ``victim_line``  eviction
``REINJECT_ON_NEW_HIT=false``, replay after install    6,357,213 no error, 81 s                     none
====================================================== ========= ================================== =============

Install case, first run. Line 0 is checkpointed in way 0. A read of line 2 misses and reserves way 1. A write to line 0 meets a correctable tag error, is re-injected and then writes line 0 (value 1). The fill of line 2 is installed in way 1 and the read's replay follows the install by one cycle. In the replay's L stage way 1 is still invalid, because the install sets V only at its W stage, so L takes way 0 as the victim and muxes line 0. C forwards V=1 from the install, hits in way 1 and answers with line 0's data.

Eviction case, third run. Way 0 holds line 0 (checkpointed) and way 1 holds line 2 (written). A read of line 1 misses and evicts way 0. A read of line 0 is accepted one cycle later. Its L stage still sees line 0 valid, hits way 0 and muxes line 0. C forwards the eviction, so the read becomes a miss whose victim is the dirty way 1, while the mux holds line 0. The victim buffer would receive line 0's data under line 2's address.

Making a filled entry eligible for its replay only once its install's epoch write has been applied (install + 4 cycles) removes the install case on its own, as the fourth run shows. It does not remove the eviction case, which still needs the re-injection of a lost or moved hit (or a stall of the op behind an eviction or tag invalidation of its set). The shipped model keeps ``REINJECT_ON_CHANGE`` on.

Findings
--------

The checker found the following cases. Each is a bench test, listed with the sequence that the bench must drive.

The message model found no fault in the rules of the interface document at the sizes above. The reading that we model for the memory side keeps the kept copies and the log entries of an epoch until the next close, even across a rollback, and replays all log entries that carry the open epoch's number. The epoch number does not change at a rollback, so the log entries written before a first rollback are replayed again at a second one. They hold checkpoint values, so this is harmless, but a memory side that consumes log entries at a restore must also drop its kept copies at that restore.

The pipeline model found these cases:

#. **Uncorrectable tag error right behind a write.** A write hits line X in way 0 with W=0, and a read of X is accepted in the next cycle. A double tag error is present in way 0 when the read's tags are read. The read's L stage sees W=0, because the write's epoch update is still in C, so a tag-error check that uses the L-stage bits misses the dirty state and does not count LOST_DIRTY. We decided that the tag-error check in C uses the forwarded V, W and C bits, like the hit check. Bench test: write X, then read X one cycle later with a double tag error injected in X's tag row, and expect ``cl_rsp_err`` for the read, TAG_UE and LOST_DIRTY both at 1.
#. **Uncorrectable tag error in a way just evicted.** A miss to line Y evicts way 0, which holds X, and a read of X one cycle behind finds a double tag error in way 0. The eviction is only forwarded at C, so with L-stage bits the read invalidates way 0 a second time after it was reserved for Y. This is harmless only because the install's own V=1 comes later, and the read is still answered with ``cl_rsp_err``. With forwarded bits the way is already invalid, the error is not counted and the read simply misses. Bench test: miss to Y evicting X, read of X in the next cycle with a double tag error in way 0, and expect no TAG_UE count and a correct read of X through a refetch.
#. **Staging credit and the write in W.** Two writes to checkpointed lines, one cycle apart, with one free staging entry. The staging credit has to count the write in W whose log push is still to come, otherwise the second write is accepted and its push is refused. Bench test: fill the staging queue to 62 entries with the AXI4 responses held, then send two writes to checkpointed lines back to back, and expect ``cl_req_ready`` low for the second until a response returns, and no lost log entry.
#. **Forwarding that changes the hit.** This is a fault in the decisions, confirmed by the runs in the section above. C must re-inject an op whose hit or hit way changes through state forwarding, or the replay right behind its own install reads the victim way and a read right behind the eviction of its line loads a wrong victim. Bench tests: a fill whose replay follows the install by one cycle (read and write), and a read of the evicted line one cycle behind a miss that evicts it, with the other way of the set dirty.
#. **Reservation of a filled way through a re-injected replay.** ``pipeline-one-way`` found a livelock while the model still released the way when the replay of a FILLED entry was issued. Two reads of lines X and Y share the only way. The replay of X follows its install and is re-injected, because the install's V=1 reaches it only by forwarding. The way is free in that cycle, so the parked miss of Y, which is older, takes it and evicts X. The same then happens to Y, and neither request is ever answered. The rule that a way stays reserved until the replay "has looked up" must mean until the replay's lookup completes, through any re-injection (a tag scrub re-injects a replay too). The model now keeps the way until then. Bench test: with every way of a set reserved by misses and one more miss to the set parked, return one fill with a correctable tag error injected in its install, and expect the filled request answered before the parked miss takes a way.
#. **What counts as a read hit.** A read accepted while its line is being installed is re-injected behind the fill replay and can take more than 7 cycles. We count a read as a hit only if its line is valid and not in the miss table at acceptance. Bench test: read of X accepted one cycle after the fill of X completes, and the latency check must not apply to it.
