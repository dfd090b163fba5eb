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
messages-epochs   2     1    2       2       1       close, roll. 3,233,786  76 s
messages-ways     3     2    2       2       1       none         1,028,138  20 s
================= ===== ==== ======= ======= ======= ============ ========== ======

Times are on four threads. The lines form a scalarset, so symmetric states count once. Data are one bit per line, and a write always changes its line's value. The model leaves out beats (a fill, a victim and a log burst each move as one message), the response queue, cl_rsp back-pressure, data and tag errors, the ring, resets and epoch numbers beyond "open or not".

Pipeline model
--------------

``model/pipeline.m`` runs the lookup pipeline one clock edge per step, with the stages A, L, C and W and the W register kept for forwarding. It contains the tag, data and epoch arrays of one set with their read and write edges, the epoch read in L with its bypass from the write in W, the raw tag compare and way mux in L, the C-stage state and data forwarding from the C and W registers, the victim choice with reservations, the miss table with ages and re-injection, the write-back slot three edges after each write, the install and replay priorities, staging credits and pushes at W, and one injected tag error (single or double) per run. The miss unit, the victim drain and the log responses answer after any number of cycles.

On top of the properties of the message model it checks these:

- a read hit is answered within 7 cycles of its acceptance (a read counts as a hit if its line is valid and not in the miss table when it is accepted),
- a logged write pushes the checkpoint value of its line no later than its data write-back,
- no macro is read and written on the same edge.

The run uses three lines, two ways, two miss entries and two staging entries. Epoch changes are left out; the run starts instead with one checkpointed line, so that the logging path is reached. Close and rollback are covered by the message model.

The pipeline run does not finish yet. Our last run was stopped by the five-minute limit after about 27 million states, with no error found up to then, so ``make model`` fails on it until the model is cut further. The next cuts to try are one staging entry and single tag errors only.

================= ========================================== ==================
Run               Size                                       Result
================= ========================================== ==================
pipeline          3 lines, 2 ways, 2 entries, 2 staging      stopped at 300 s
================= ========================================== ==================

Broken variants
---------------

``make model`` also builds one broken variant of each model and requires the checker to catch it.

=============== ================================================ =============================================
Variant         Change                                           Caught by
=============== ================================================ =============================================
messages-broken A miss to a line in the victim buffer is sent    "latest value visible", 3,814 states
pipeline-broken Write data are not forwarded from the W register not run yet
=============== ================================================ =============================================

In the first, a write to line 1 is evicted dirty, and a read of line 1 is sent to the miss unit while the victim still sits in the victim buffer. The miss unit answers from memory, which still holds the old value.

Findings
--------

The checker found the following cases. Each is a bench test, listed with the sequence that the bench must drive.

The message model found no fault in the rules of the interface document at the sizes above. The reading that we model for the memory side keeps the kept copies and the log entries of an epoch until the next close, even across a rollback, and replays all log entries that carry the open epoch's number. The epoch number does not change at a rollback, so the log entries written before a first rollback are replayed again at a second one. They hold checkpoint values, so this is harmless, but a memory side that consumes log entries at a restore must also drop its kept copies at that restore.

The pipeline model found these cases while it was being built:

#. **Uncorrectable tag error right behind a write.** A write hits line X in way 0 with W=0, and a read of X is accepted in the next cycle. A double tag error is present in way 0 when the read's tags are read. The read's L stage sees W=0, because the write's epoch update is still in C, so a tag-error check that uses the L-stage bits misses the dirty state and does not count LOST_DIRTY. We decided that the tag-error check in C uses the forwarded V, W and C bits, like the hit check. Bench test: write X, then read X one cycle later with a double tag error injected in X's tag row, and expect ``cl_rsp_err`` for the read, TAG_UE and LOST_DIRTY both at 1.
#. **Uncorrectable tag error in a way just evicted.** A miss to line Y evicts way 0, which holds X, and a read of X one cycle behind finds a double tag error in way 0. The eviction is only forwarded at C, so with L-stage bits the read invalidates way 0 a second time after it was reserved for Y. This is harmless only because the install's own V=1 comes later, and the read is still answered with ``cl_rsp_err``. With forwarded bits the way is already invalid, the error is not counted and the read simply misses. Bench test: miss to Y evicting X, read of X in the next cycle with a double tag error in way 0; expect no TAG_UE count and a correct read of X through a refetch.
#. **Staging credit and the write in W.** Two writes to checkpointed lines, one cycle apart, with one free staging entry. The staging credit has to count the write in W whose log push is still to come, otherwise the second write is accepted and its push is refused. Bench test: fill the staging queue to 62 entries with the AXI4 responses held, then send two writes to checkpointed lines back to back; expect ``cl_req_ready`` low for the second until a response returns, and no lost log entry.
#. **Forwarding that changes the hit.** A younger op one cycle behind an install, an eviction or a tag invalidation of its set sees a different V bit in C than in L. The way mux of L then holds the wrong way's line, so a replay right behind its own install would read the victim way. The microarchitecture decisions do not say what C does in that case. The model re-injects the op when forwarding changes the hit or the hit way; we have not yet run the model without this re-injection, so the case is a candidate fault until then. Bench tests: a fill whose replay follows the install by one cycle (read and write), and a read of the evicted line one cycle behind a miss that evicts it.
#. **What counts as a read hit.** A read accepted while its line is being installed is re-injected behind the fill replay and can take more than 7 cycles. We count a read as a hit only if its line is valid and not in the miss table at acceptance. Bench test: read of X accepted one cycle after the fill of X completes; the latency check must not apply to it.
