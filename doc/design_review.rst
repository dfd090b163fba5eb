Design review of l2_slice
=========================

Before any design work, the plan was reviewed from the requirements alone, and the fixed plan then had a second pass. Rows R1 to R13 are the failing cases found by the first review and S1 to S5 those of the second pass. Rows C1 to C5 come from reading an earlier proposal for release 2.0, which put the derivative in 75% of release 1.1's die (63,400 um2) and led to the goal of 90%, and rows C6 on come from the review of the Specification's section Release 2.0 compact derivative after the first layouts (runs 38 to 40) and before its sign-off run. Where our own derivation gives another figure than the proposal, the row gives both. Each row gives its fix in the Specification and the tests or runs that cover it.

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
   * - C1
     - The 48% starting utilization cannot hold in a smaller die. The same netlist and macros start at 64.2% of a core of 294.9 x 210.6 um (75% of the die) by the outline script's count and at 65.3% by the floorplan check's, and release 1.1's frozen outline and band would stop the flow.
     - High
     - Each level sets its own core, die, utilization band and macro plan. The outline script refuses a core outside the level's band, and the floorplan check holds utilization, die and orientations to the level. The derivative starts at 53.64% in a band of 52 to 56%.
     - The floorplan check on run 38's floorplan with the derivative's level (54.63%, die as planned). Its overlap test first misread the abutting check column in floating point and now allows 1e-6 um, and it passes run 40 (``make compact-ci-flow``). Release 1.1's floorplan read against the derivative's level fails on utilization (48.91%), die and the orientation of check ways 1 and 3, and ``make test-floorplan-level`` expects the first two and the outline script's refusal of release 1.1's core
   * - C2
     - The released macro row does not fit a 75% die. Its fixed width is 302.62 um, and with the 36 um that the floorplan script keeps for the tag-logic and east bands it needs 338.6 um against a core of 294.9 um. Even the stacked plan needs 321.9 um.
     - High
     - The four check macros stand in one column west of the corrector channel (plan ``stacked_checks``), which saves 16.72 um, and the die goal is at most 90%, whose core at 1.40 is about 323.3 um wide. The chosen core of 322.542 um lies on the site grid below it and leaves 36.64 um for the two bands.
     - The derivation in the Specification, section Release 2.0 compact derivative, and run 38's floorplan and placement (macros as planned, tag-logic band 21.99 um, east band 14.66 um), whose columns runs 39 and 40 keep
   * - C3
     - At 210.6 um of core height the south band falls to 22.6 um, under the 30 um that the floorplan script asks for (``flow/macros.tcl`` stops with FLW-902). Kept at 30 um, it leaves a corridor of 12.6 um, which loses 37% of its east-west tracks (411 of 1,109, and 12% of the 3,471 on a cut through a data column).
     - High
     - At 90% of the die the core is 230.31 um tall, which keeps the corridor at 20.02 um and the south band at 42.26 um. The stacked check column narrows the corridor to 18.10 um at that column only (3,392 tracks on its cut). Under the split log column the south band is 31.70 um tall (row C6).
     - The global route of runs 38 to 40 (321, 246 and 231 of total congestion, against 352 for release 1.1), each routed with no router violation (runs record 20). Run 38's placement estimate has no gcell edge over its full capacity.
   * - C4
     - The standard-cell density outside the macros and halos rises above the flow's placement density of 0.45, which overflowed the way-mux channel of half 1 at 0.55 and 0.50 in runs 1 and 7c. In 75% of the die the rows cover about 26,000 um2, and run 38's 13,809 um2 of placed cells would fill 53% of them.
     - High
     - At 90% the rows cover 38,189 um2, and the cells fill 24% of them at the floorplan and 36% after placement, so the density stays at 0.45. The densest zone, the tag-logic band, reaches 0.44.
     - Run 38's placement (zone densities in the Specification, section Release 2.0 compact derivative) and its placement-stage congestion estimate, then the global route of runs 38 to 40 (321, 246 and 231 of total congestion)
   * - C5
     - Spare cells at release 1.3's Vt mix add about 0.03 mW of leakage at SS (about 0.2 mW as SLVT), against a limit that equals release 1.3's 1.926 mW. From the kit's Liberty at SS 100 C, 164 groups with their inputs tied low leak 0.013 mW at release 1.3's mix (SL 8.0%, L about 8%, R the rest) and 0.113 mW as SLVT, or 0.018 and 0.164 mW at the Liberty's default states.
     - Medium
     - Every spare cell is RVT: 0.0025 mW with the inputs tied low, 0.0038 mW at the default states, 0.13 to 0.20% of the limit. The Vt stage leaves them as they are.
     - The leakage check on the derivative (``make compact-own-checks``, 1.926 mW at 100%), with the spare cells' share summed from its per-cell leakage (0.0025 mW of 1.870 mW at SS 100 C (0.13%, run 41's ``make compact-own-checks``))
   * - C6
     - The plan placed the log macros at y 184.560, 136.800 and 89.040 (north column, run 38), but the flow now sets ``LOG_COLUMN = split``. Log macro 2, at y 32.784 to 79.584, reaches 10.56 um into the 42.26 um south band. Under the log column the band is then 31.70 um tall (30.7 um after the halo), its east-west cut falls to about 1,756 tracks against the 2,341 of the plan's table, and the macro blocks the bus route along the band's top at x 276 to 309 um. FLW-902 tests only the data rows.
     - High
     - The split column is in the plan with its reason (run 38 closed the corridor's east end and kept 27 slew misses after the ECO stage) and its positions (x 276.147 um, y 147.360, 80.544 and 32.784 um). The south-band cut under the column (31.70 um, 30.5 um of whole rows below the halo, 748.6 tracks on M2, 561.4 on M4, 445.8 on M6) and the log-column cut (5,008 tracks) are derived again.
     - Run 40's global route (231 of total congestion on 2,371,094 tracks of demand, against 321 on 2,742,905 in run 38) and its ECO stage (2 slew misses, none after one round), runs record 20
   * - C7
     - The leakage budget closed only with LVT leaf buffers, which nothing builds. Without them 1.926 - 1.07 (run 38's tree) - 0.0025 (spares) leaves 0.853 mW for the data cells and registers, against release 1.3's 0.928 mW. LVT leaf buffers would save about 0.494 mW (3,227 x (143.7 - 22.6) nW + 497 x (246.3 - 38.7) nW), but the ECO stage's clock sizes are SL only, and LVT transitions are 4 to 15% longer, so release 1.3's worst tree pin of 56.6 ps would read 59 to 65 ps.
     - High
     - The budget is stated both ways. Run 40's SLVT tree (0.99 to 1.05 mW) leaves 0.87 to 0.93 mW, and LVT leaf buffers would leave 1.32 to 1.35 mW. The tree stays SLVT in this layout. The leakage check on run 41 decides, and LVT leaf buffers with L sizes in the ECO stage are the next step if it misses.
     - The leakage check of ``make compact-own-checks`` on run 41: 1.870 mW, 97.1% of 1.926 mW, passed with the tree in SLVT. Run 42, a trial with LVT leaf buffers, read 1.513 mW on wire estimates and was not signed off (runs record 20)
   * - C8
     - Spare flops with CLK tied low are register clock pins without a clock, which the timer's ``check_setup`` reports as unclocked. The CI flow's constraints check and the sign-off's constrained check could fail on them.
     - High
     - The CI check accepts an unclocked pin only where it is a spare flop's CLK on its group's own low net, and fails on any other. Run 38's placed database, with its 164 groups, passed the sign-off's early run (``signoff run --early``: lock, placement taps, constrained 19 of 19, exceptions, sdc).
     - ``make compact-ci-flow`` on run 40's placed database (exactly the 166 spare flops' clock pins unclocked, passed; ``make test-checks-unclocked`` is the failing case), and run 41's constrained check (19 of 19 items passed)
   * - C9
     - The plan said that the leaves do not depend on the die, but run 38 had 3,724 part buffers against release 1.1's 3,020, and ``CLOCK_PART_SPAN`` adds a grouping level. The extra SLVT buffers add about 0.10 mW, and a group adds a stage of 36 to 43 ps of latency, which the latency and skew estimates left out.
     - Medium
     - The grouping is described (bound 40 um, halved down to pairs, a BUFx6f at each group's middle), and the tree is counted again from run 40: 3,048 leaf buffers (2,406 BUFx4, 642 BUFx6f) and a latency of 378 to 412 ps that includes the group stage.
     - Run 40's tree (FLW-0943), whose ECO stage began with no clock net over 55 ps, and run 41's ``make check-skew`` and ``make check-clock-slew`` (73.1 ps and 57.6 ps at SS, passed)
   * - C10
     - The spare cells cannot carry a change the size of release 1.2's ECO (27 flops and 140 buffers on about 35 nets of 150 to 280 um). A group has one flop and two buffer functions, so 27 flops need 27 groups within about 59 um.
     - Medium
     - The plan states the largest change that the groups cover (a fix of a few gates and one or two flops at one point, or a buffer chain along a path of groups), and that a change like release 1.2's needs a base-layer ECO, as release 1.2's was.
     - None beyond the statement
   * - C11
     - The track budget gave capacity only. The check-column cut has 3,392 tracks against run 4's 3,424 nets on a data-column cut, and the log-column cut was missing.
     - Medium
     - The cut through the split log column is added (5,008 tracks, and 281 M6 tracks at the corridor's height when flush north), and each cut is set against the wires that cross it in run 40's routed layout (1,546 at a data column, 1,158 at the check column, 1,230 at the log column, 755 and 383 in the south band).
     - The global route of runs 38 to 40 (321, 246 and 231 of total congestion, runs record 20), in which the split of run 39 removed the congestion at the log column, and the wire counts of the routed layouts of runs 38 and 40
   * - C12
     - The skew estimate of 53 ps set the tree builder's latency against the sign-off's. Like for like, proportional scaling gives 55 ps, and keeping the builder's own skew apart gives 63 ps.
     - Low
     - Restated on the tree builder's latencies of release 1.1 and run 40: 54 to 63 ps at SS (run 38: 55 and 63 ps), against 80 ps.
     - ``make check-skew`` on run 41: 73.1 ps at SS, above the 54 to 63 ps derived but within 80 ps
   * - C13
     - The standard cells' average current density is 0.75 uA/um2 (27.2 mW / 0.7 V / 52,000 um2), not 0.5, and about 1.02 uA/um2 on the derivative. At three times that the rails and stacks drop about 1.42 mV against their 1 mV share. The grid script removed 32,910 rail-stack shapes on the derivative against 6,714 on release 1.1, and one removed stack doubles a rail's stack spacing to 16 um (about 2.1 mV), so VSS could reach about 15.5 mV of its 17.5 mV.
     - Low
     - Both are carried into the estimate. Our derivation gives 1.4 mV with every stack and 3.0 mV where one is missing (about 1.5 mV in the rail and 1.5 mV in a stack that carries 12 um of it), so VSS could reach about 15.7 mV and VDD about 11 mV. ``flow/pdn_spread.tcl`` removes the stacks that the spreading straps' clearance rules reject, and why the derivative loses five times as many has not been traced.
     - The sign-off's ir check on run 41: 1.76% on VDD and 1.81% on VSS (12.7 mV), passed; the removed stacks are not traced
   * - C14
     - The plan put ``clk`` in the middle of the south edge, but ``flow/pins.tcl`` assigns edges only, and run 38 placed it at x 128.46 um. A 90% die at 1.40 has a core about 323.3 um wide, not 322.5 um. Two zone densities round to 0.34 and 0.30, not 0.35 and 0.31.
     - Low
     - The plan claims no pin position, and the distance to the farthest register follows from where the pin is (run 40: x 171.66 um, 370 um). The chosen core of 322.542 um is stated as on the site grid and below 90%. The densities read 0.34 and 0.30.
     - No test. The pin positions of runs 38 and 40 and the zone counts of run 38's placement
