Clock repairs of the derivative and the nets that cross the upper macros (runs 50 to 55)
=========================================================================================

Run 49 left two kinds of miss on the layouts of run 48 (runs record 22): 8 data pins over 90 ps on ``l2_slice``
(release 1.4), and on ``l2_slice_compact`` (release 2.1) 82.4 ps of skew at SS and 4 clock-tree inputs over 60 ps,
each behind a driver of the largest size. The figures below at SS come from the open timer's extraction of the
database named, which equals the sign-off command's own (runs record 22); "ECO stage" figures are that stage's own
session on the layout tool's extraction.

Data pins over 90 ps on l2_slice
--------------------------------

The 8 pins are inputs of slew-repair buffers on nets of one driver and one load, from the channel west of the upper
data macro of way 2, half 1, to the channel east of it, or back. Most carry victim data to ``victim_upper`` and
``mu_vict_data`` registers at the north-east corner, the others write data of the data macros and the log line. Each net's two ends lie
40 to 48 um apart across the macro's top third, and its routed wire runs 125 to 183 um: ``net120022``, behind
``load_slew120735/A`` (124.9 ps), leaves its BUFx12f driver at (179.0, 242.2) um, runs 45 um south on M5 and M7 to
y = 197.5 um, crosses the macro on M6 and climbs again to its load at (221.1, 241.9) um. Over a macro only M5 to M7
are free (the macros block M1 to M4 and signals end at M7), so M6 is the one layer that runs east to west there. The
global route of run 48 left 407 overflowed edges, 403 of them on M6, and 2.6% of the die over 100%; its congestion
map (``doc/congestion.png``) has them over the top third of that macro and along the east edge of the log macros. The
detailed router found the tracks that the global route lacked only further south.

Run 50 (a scratch clone of commit 6154d5d, ECO stage at four threads) gave such a load its halfway buffer at the point
of its routed wire that lies clear of the macros and furthest from both ends, instead of none. The stage placed 31,
10, 12 and 9 such buffers in its four rounds and ended at -55.3 ps of setup with 17 data pins over the limit (worst
141.6 ps), against +2.6 ps and 6 pins without them: the new nets took detours of their own through the same M6
tracks, and the buffers lengthened paths to ``w_check`` and the macros' write data. The change was dropped.

This is the third repair of these pins that has missed: halfway buffers at the straight middle in runs 45 and 46,
which lay over the macro and were legalized into the channels' north ends (up to 162 ps), the slew repair alone in
run 47 (68 to 6 pins), both in runs record 22, and run 50. Each moves buffers within the same channels, while the
cause is the number of nets that must cross the upper macro row on M6. The miss stays in ``signoff/pending`` with its
figure. Mending it needs a floorplan with more east-west room through the upper row (a horizontal channel between
its macros, or the north-east registers nearer the macros whose data they take), which is a new layout of the level.

The derivative's clock tree
---------------------------

The four pins of run 49 were behind BUFx16f drivers 69 to 118 um away: our middle buffer of a gated group with two
far groups on one net (``gated_leaf82770/A``, ``gated_leaf82849/A``), and the tree builder's own nets
(``clkbuf_leaf_1__015167_/A`` 87 um from its driver, ``clockgate$_382/CLK`` 118 um with one load). The latest
registers, ``u_response_queue.entry_data[88]`` among them at 547 ps, sat behind three levels of our part and group
buffers under a nested gate, past the slow net of ``clkbuf_leaf_0__015167_`` (74 ps at its load, 48 ps of delay in
the next buffer).

Run 51 built three trees in scratch clones of commit 6154d5d at four threads, each from its own placement or tree
through the ECO stage, and read the clock checks at SS on the open timer's extraction:

=============================== ================= ================== ====================
Tree                            no part span      part span 60 um    part span 40 um,
                                                                     tree bound 40 ps
=============================== ================= ================== ====================
tree builder's skew (ps)        41.8              38.6               26.4
ECO stage, after: clock nets    6 over 55 ps      6                  5
skew at SS (ps)                 70.3              76.1               68.3
clock pins over 60 ps           11 (68.8 ps)      4 (67.2 ps)        5 (72.0 ps)
=============================== ================= ================== ====================

The tree built to 40 ps was the best on skew and within one pin of the best on transition, and its misses were again
behind drivers of the largest size. Run 52 added halfway buffers behind such drivers to the ECO stage on that tree
(``BUFx12f_ASAP7_75t_SL``, at the middle between driver and load): 3 were placed, and 2 pins stayed over 60 ps,
``clockgate$_382/CLK`` at 72.0 ps, whose halfway point lies over a macro, and ``clockgate$_97/CLK`` at 61.0 ps, with
skew 66.2 ps. The second read 54.3 ps in the ECO stage's own extraction and 61.0 ps in the open timer's, on the same
wires, so the stage never took its driver up. On ``l2_slice`` the same stage rule placed one buffer and ended as run
48's stage did, at +2.6 ps, 6 data pins over 90 ps and one clock net over 55 ps.

Commit 13a10d6 makes this the derivative's flow: its tree at a slew bound of 40 ps (``CLOCK_TREE_SLEW``, release 1.4
keeps 50), the ECO stage's clock threshold at 50 ps there (``ECO_CLOCK_SLEW``, 55 ps on release 1.4), and for a load
with one driver whose halfway point is over a macro, the buffer on the routed wire clear of the macros.

Final layouts (run 53)
----------------------

Both levels were laid out at commit 13a10d6 at eight threads in the build folder of run 48. On ``l2_slice`` the tree
step ran again, since its inputs now hold ``tools/tools.mk``, and wrote the same DEF, so only the ECO and Vt stages
were redone. The derivative was placed again (its level settings changed) to the same DEF as run 48, and its tree and
global route came out the same as run 51's at four threads.

=================================== ======================= =======================
Figure                              l2_slice (release 1.4)  l2_slice_compact (2.1)
=================================== ======================= =======================
tree builder's skew (ps)            41.3                    26.4
global-route congestion (total)     407                     294
ECO stage, before: setup (ps)       -0.4                    -30.0
ECO stage, before: slew misses      68                      14
ECO stage, before: clock nets over  15 over 55 ps           20 over 50 ps
clock halfway buffers               1                       5
ECO stage, after: setup (ps)        +2.6                    +13.5
ECO stage, after: hold (ps)         +6.9                    +11.8
ECO stage, after: slew misses       6 (data)                0
ECO stage, after: clock nets over   1 over 55 ps            0 over 50 ps
Vt stage: cells swapped             30,050                  28,951
Vt stage, end: setup SS (ps)        +17.1                   +25.0
Vt stage, end: hold FF (ps)         +12.4                   +13.7
Vt stage, end: slew misses          8                       0
=================================== ======================= =======================

On the derivative's database before the Vt stage, with the open timer's extraction, ``make check-skew`` and
``make check-clock-slew`` at SS in the functional mode read 71.1 ps of skew (registers 421.6 to 492.7 ps, macros 433.6
to 461.0 ps) and a worst tree pin of 54.6 ps, both passing.

The ECO stage's halfway rule also placed one buffer on ``l2_slice``, ``clock_halfway120757`` behind
``clkbuf_0__015169_``, whose load had read over the stage's 55 ps threshold, under the 60 ps limit. It sits on the branch of the
log macros under ``u_cg_log``. On run 53's database the own skew check, on the sign-off command's parasitics, read
84.6 ps at SS (registers 371.6 to 448.8 ps, macros 415.8 to 456.2 ps, the log macros last), against 77.2 ps with the
macros inside the registers' range in run 49. Commit 81dddbd therefore makes the rule a level setting
(``ECO_CLOCK_HALFWAY``), on for the derivative only. Run 54 redid ``l2_slice``'s ECO and Vt stages at that commit, and
its final database is run 48's byte for byte (sha256 a75bb2ea). The derivative's ECO stage, redone at the same commit
in a scratch clone at eight threads, wrote the same final DEF as run 53's.

Sign-off and own checks (run 55)
--------------------------------

Release 2.1's sign-off run started at 21:43 UTC within ``make signoff`` at commit 13a10d6, two jobs, on run 53's
database. Release 1.4's first run, started beside it on run 53's database, was stopped once the skew miss above was
found; its second run started at 23:43 UTC with ``make signoff-release-1.4`` at commit 81dddbd on run 54's database.
Each prints its checks as they end. The table holds those that had ended when this record was written, with the own
checks on each run's parasitics (release 1.4's grade timing, layout figures, equivalence, idle power and leakage were
run by hand with the variables that ``make slice-own-checks`` sets, beside the sign-off runs):

=================================== ================================ ================================
Check                               l2_slice (release 1.4)           l2_slice_compact (release 2.1)
=================================== ================================ ================================
sign-off: lock, size, structure,    passed                           passed
design, equiv, rtl, crossings
sign-off: placement, grid, lvs,     passed                           passed
routing, macros, power, ir
sign-off: bench, coverage, gatesim  passed                           passed
sign-off: drc, mutants              not ended                        passed (drc on 159 of 792
                                                                     windows)
sign-off: parasitics, corners,      passed                           passed
slack
sign-off: electrical                open: 8, 6 and 5 data pins over  passed (13 of 13)
                                    90 ps at SS, TT and FF, worst
                                    124.9 ps
static drop, VDD and VSS            1.23% and 1.57%                  1.76% and 1.62%
grade timing, SS setup / FF hold    +17.4 / +12.5 ps; transition     +24.9 / +13.7 ps, passed
                                    misses 8, 6, 5 (the same pins)
skew SS / TT / FF                   77.2 / 60.4 / 54.2 ps (run 49)   71.1 / 54.2 / 46.5 ps
worst clock transition SS           58.2 ps (run 49)                 54.6 ps
SLVT share; trunk nets              8.7%; 9                          8.5%; 18
scan shift; four-state reset        passed (run 49)                  passed
idle ratio TT / SS                  6.1% / 13.3%                     7.3% / 14.7%
standard-cell leakage, SS idle      2.182 mW, 113.3% of 1.926 mW     2.135 mW, 110.9% of 1.926 mW
final netlist against the RTL       EQUIVALENT                       EQUIVALENT
=================================== ================================ ================================

Both releases miss the leakage bound. On release 2.1 the clock tree leaks 1.130 mW of the 2.135 mW at SS 100 C over
the idle window, and the other cells 1.005 mW; on release 1.4 the tree leaks 1.081 mW of 2.182 mW and the other cells
1.101 mW (release 1.3: 0.998 and 0.928 mW). Release 2.1's tree grew with the 40 ps bound and the 50 ps threshold,
which add and enlarge SLVT buffers. Why the other cells of both layouts leak more than release 1.3's after the same
Vt recovery was not traced. The hand-off build of release 2.1 stopped at its model step (Integration notes,
section Timing model against the flat layout), and its read-backs were finished by hand in a scratch clone.

When the work landed, release 2.1's run had passed all 23 checks that had ended (3 more N/A), and was auditing the ports
of the scan-shift mode after 2 h 40 min on the functional mode's. The clocks, sdc, constrained, exceptions, goals,
levels, faults and record checks had not ended. Release 1.4's run had passed 20, gatesim among them, and was open on
electrical, with DRC (60 of 175 windows), mutants and the audits still running. No verdict is recorded, and
``runs/signoff.csv`` is unchanged.

Memory in use, sampled every 15 s, peaked at 42.0 GB without swap at 00:17 UTC, with release 1.4's second sign-off
run in its first hour, release 2.1's in its DRC deck and release 2.1's idle-power sessions beside them. The DRC deck
runs on a fifth of the die's 10 um windows (175 of 875 on ``l2_slice``, 159 of 792 on the derivative), densest first,
one window at a time on each job; the densest took 10 to 19 minutes and the sparse ones about one, and the deck
took most of each run. A CI rehearsal from a clean clone of commit 13a10d6 under an empty environment passed (CI_RC=0)
in 50 minutes beside these runs. The flows through placement and the layout checks' failing cases passed again
(``make sources ci-layouts`` and four failing-case targets, 21 minutes) on a clean clone of commit a53976b, after the
ECO stage's rule became a level setting.
