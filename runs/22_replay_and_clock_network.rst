Replays in the miss table and the clock network (runs 44 to 49)
===============================================================

Two defects of the miss table
-----------------------------

Releases 1.3 and 2.0 carry two defects of the tag pipeline's miss table, both found by directed cases written from
the Interface document:

- A parked miss could block every later request. The L stage chose its victim way and pointer from a guess that the
  lookup one ahead of it, in C, would take a miss entry. When that lookup parked instead (behind its line, on the
  victim buffer, on a dirty victim with the buffer busy or with every way reserved), the lookup behind it found its
  victim changed and parked with its wake bit set. The parked misses of one set then replayed behind each other on
  every cycle: with a fill held, no other miss went out and ``cl_req_ready`` stayed low, and with the victim buffer
  held the slice never recovered.
- After a fill error the error answers of one line could leave out of acceptance order, because the C stage answered a
  failed replay before it checked for older parked or issued entries of the line.

The patch ``eco/replay_order.patch`` (commit 8368c7a) has the L stage choose both victims from registers, as if the
lookup in C takes its entry and as if it does not, and lets the C-stage decision select one, and moves the failed-fill
answer behind the same-line order checks. It adds the bench run ``+test=replay``, whose four cases are described in
the bench's README.

The bench was built with Verilator as ``make bench-assert`` builds it, with and without ``--assert``, on the sources
with release 1.2's patch only and on the sources with both patches. The first messages were the same in both builds:

================ =========================================================================== =====================
Case             Sources without the patch                                                   With the patch
================ =========================================================================== =====================
``parked``       ``no miss for line 00001f68c 44 cycles after read #3 ... with a way of set   passed (322 cycles)
                 140 free``; the read of the other set's line not accepted within 8 cycles
``victim_held``  ``no miss for line 00001fe96 in the 300 cycles since mu_vict_ready rose``;    passed (538 cycles)
                 5 requests never answered
``victim_ready`` passed (890 cycles)                                                         passed (890 cycles)
``fill_error``   ``read #26 ... answered out of order on its line, ahead of write #25``        passed (1,026 cycles)
================ =========================================================================== =====================

Every other run of the design file passed on both sources and with both builds, and ``make bench-assert`` passed all
11 runs at commit 0cc6e6f. The ``victim_ready`` case, a dirty eviction with ``mu_vict_ready`` high followed by misses
to another set of dirty lines and by reads of the evicting set, passes without the patch too, so it does not show the
defect. The random runs were not given stalls of ``mu_vict_ready``. In ``parked`` the misses of the other lines leave
exactly at the bench's 5-cycle bound.

Clock checks
------------

The skew check dropped the macros' clock pins, and the clock-transition check read only the pins that the timer
marks as clock pins: the sinks and the gates' clock inputs, none of a tree buffer. Both now read the network traced
from the clock ports (commit 67766bf). On run 44's layout (below) the timer's own clock-network query returned exactly
the traced pins:

=============================== =========================== ===========================
At SS, func                     Before                      After
=============================== =========================== ===========================
Pins read for transition        13,220                      22,725 (5,373 tree cell inputs, 5,373 outputs, 11,977 sinks)
Worst clock transition          68.9 ps (a gate input)      75.6 ps (``gated_leaf82849/A``, a tree buffer input)
Pins over 60 ps                 2                           14
Sinks in the skew               11,822 registers            11,822 registers and 19 macros
Skew                            268.9 ps                    268.9 ps (macros 432.9 to 458.4 ps)
=============================== =========================== ===========================

``make test-clock-network`` fails the transition check on a slow input at the first ``clk`` buffer, which every sink
hides, and the skew check on late macro clock pins.

Layouts from the patched sources
--------------------------------

Both levels are now synthesized from the sources with both patches and laid out by the flow in their own outlines,
each with the Vt recovery stage last: release 1.4 of ``l2_slice`` and release 2.1 of ``l2_slice_compact``. The
synthesized netlist has 57,822 cells, 11,958 registers and 39,087 um2, the same for both levels. The timing below is
the ECO stage's session on the layout tool's extraction (setup with the stage's 5 ps margin kept in hand) and the Vt
recovery stage's session on the open timer's extraction, both at aged SS for setup and derated FF for hold.

Run 44 was a trial of the derivative from a scratch clone with the mended RTL and the ECO stage as it stood. Its ECO
stage ended at -11.6 ps, and the Vt stage at -7.7 ps with 14 slew misses. The worst paths started at registers of
``u_cg_free``'s branch whose clock came 130 to 205 ps late: the stage had buffered 11 clock-tree inputs as long data
loads, with ``BUFx4_ASAP7_75t_R`` halfway along (``far_load121536`` 69.0 ps, ``far_load122451`` 59.8 ps on one
branch), because its filter skipped only the pins that the timer marks as clock pins. The skew over registers read
268.9 ps at SS (419.9 to 688.8 ps), 63.1 ps without the 639 sinks behind those buffers.

Run 45 traced the clock nets in the ECO stage (commit c6829f9 in its final form), so that clock loads take no halfway
buffer and the drivers of tree buffers over 55 ps are sized up as well. Both levels then began the stage with 14 and
15 clock nets over 55 ps, against 0 to 9 in runs 38 to 40, where buffer inputs went unread. Two rounds left 3 and 7
of them, and run 46 allowed four rounds. On ``l2_slice`` the stage's halfway buffers made the slew worse: 38 of them
were placed halfway over a macro and legalized into the north ends of other channels, and their new nets read up to
162 ps. Run 47 left such loads to the slew repair, which took ``l2_slice`` from 68 to 6 slew misses, and tried to
clone clock drivers of the largest size. The clone's input joined the net of a gate output over the whole distance
and read 110 to 125 ps, so cloning was dropped again.

Run 48 is the final layout of both levels (ECO stage of commit c6829f9, Vt stage of commit 00c3a09, whose hold check
no longer fails on a fall of 0.06 to 0.08 ps far above zero):

=================================== ======================= =======================
Figure                              l2_slice (release 1.4)  l2_slice_compact (2.1)
=================================== ======================= =======================
setup after the tree (ps)           +2.8                    -6.5
global-route congestion (total)     407                     312
ECO stage, before: setup (ps)       -0.4                    -13.1
ECO stage, before: slew misses      68                      21
ECO stage, before: clock nets >55   15                      14
ECO stage, after: setup (ps)        +2.6                    0.0
ECO stage, after: hold (ps)         +6.9                    +14.6
ECO stage, after: slew misses       6 (data, 97.7 to 128.5) 4 (clock, 61.1 to 87.1)
ECO stage, after: clock nets >55    2                       5
Vt stage: cells swapped             29,995                  28,392
Vt stage, end: setup SS (ps)        +17.7                   +25.0
Vt stage, end: hold FF (ps)         +12.4                   +14.7
Vt stage, end: slew misses          8                       4
=================================== ======================= =======================

The misses left are of two kinds. On ``l2_slice`` the slew repair's own buffers on the write-data and injection nets
of the data macros (``load_slew120735/A`` 128.5 ps, ``load_slew120748/A`` 119.2 ps, ``rebuffer78348/A`` 110.3 ps)
lie in the north ends of the channels between the upper data and check macros, where the nets that cross over the
macros' top edges find few tracks. On the derivative four tree inputs are over 60 ps behind drivers of the largest
size (``gated_leaf82770/A`` 87.1 ps behind a part-group buffer, ``clkbuf_leaf_1__015167_/A`` 70.4 ps and
``clockgate$_382/CLK`` 63.9 ps behind the tree builder's BUFx16f). Neither kind is mended by sizing, and the next step
for each is in the README.

Sign-off and own checks (run 49)
--------------------------------

``make signoff`` at commit 00c3a09 found both layouts current, built their hand-off views and started both sign-off
runs with two jobs each at 16:52 UTC. Memory in use, sampled every 15 s, peaked at 28.1 GB without swap over the
first 74 minutes, and at 45.1 GB once both levels' own checks were started beside the sign-off runs at 18:06 on the
sign-off's own parasitics (which equal the open timer's extraction of the final DEFs apart from the date line). The
sign-off runs had not ended when the work landed, so neither verdict is recorded and ``runs/signoff.csv`` is
unchanged. From their timing reports and the own checks that had ended:

=================================== ======================= =======================
Figure                              l2_slice (release 1.4)  l2_slice_compact (2.1)
=================================== ======================= =======================
data pins over 90 ps, SS/TT/FF      8 / 7 / 6 (124.9 ps)    0 / 0 / 0
skew, SS/TT/FF (ps)                 77.2 / 60.4 / 54.2      82.4 / 67.2 / 60.9
macros' latency at SS (ps)          415.8 to 441.9          433.0 to 458.8
worst clock transition, SS (ps)     58.2 (22,535 pins)      87.6 (22,703 pins)
tree pins over 60 ps, SS/TT/FF      0 / 0 / 0               4 / 3 / 3
scan shift                          19 chains, passed       19 chains, passed
four-state reset run                passed                  passed
=================================== ======================= =======================

The macros lie inside the registers' latency range on both levels, so the skew is the registers'. The derivative's
skew at SS and its four tree pins over 60 ps stand in ``signoff/pending``. The grade timing per corner, the layout
figures, the idle power and leakage and the equivalence proof of the final netlists had not ended either, and are not
reported.

A CI rehearsal from a clean clone of commit da0a1bc under an empty environment passed (CI_RC=0) in 52 minutes beside
these runs: the bench with the new run and the mutants (all caught), both flows through placement with their checks,
the equivalence proofs of both placed netlists, the early sign-off of both, the bench with assertions and every
failing case.
