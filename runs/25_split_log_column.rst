Release 1.4 with the log column split at the corridor (run 60)
==============================================================

Runs record 23 left release 1.4 open on electrical: 8 data pins over 90 ps at SS, slew-repair buffers on nets that
cross the top third of the upper data macro of way 2, half 1, on M6, where run 48's global route left 403 of its 407
overflowed edges. The derivative had met the same kind of miss in run 38 (runs record 20): there the log column,
flush with the north edge, closed the corridor's east end, and the buses that leave the corridor for the east band
crossed the column on M6 alone. Splitting the column at the corridor (``LOG_COLUMN = split``: log macro 0 in the upper
macro row, macros 1 and 2 below the corridor) mended it on that level. Release 1.4 still had the column flush with
the north edge.

Run 60 is four trials of ``flow/levels/l2_slice.mk`` in a scratch clone of commit 502bb26 at eight threads, each made
by ``make slice-layout`` from the floorplan, since the level's settings are an input of every stage. The figures are
the global router's final congestion report and the ECO stage's own session on its extraction, at SS in the
functional mode; the Vt stage was stopped in 60a to 60c.

=============================== ============ ============ ============ ============ ============
Figure                          run 58       60a          60b          60c          60d
=============================== ============ ============ ============ ============ ============
log column                      north        split        split        split        split
part span (um)                  none         none         40           40           40
tree slew bound (ps)            50           50           50           40           50
halfway clock buffers           no           no           no           no           yes
global route: M6 / total        403 / 407    218 / 237    166 / 172    178 / 190    166 / 172
ECO before: setup (ps)          -0.4         +22.9        +50.3        +25.4        +50.3
ECO before: slew misses         68           49           20           18           20
ECO after: setup / hold (ps)    +2.6 / +6.9  +22.9 / +8.7 +49.8 / +14.1 +19.3 / +10.7 +13.7 / +14.1
ECO after: data pins over 90 ps 6            0            0            0            0
ECO after: clock pins over 60   0            11           2            5            0
=============================== ============ ============ ============ ============ ============

Run 58's column is that of its ECO stage, whose database the Vt stage kept (runs record 24); its six data pins read
up to 128.5 ps in that session. With the column split, the overflow over the upper data macro of way 2, half 1, is
gone, and what is left lies at the corridor's mouths between the data macros of half 1 and along the east edge of the
lower one, as on the derivative. No data pin is over 90 ps in any trial.

- 60a left 11 part buffers of gated groups over 60 ps at their inputs (up to 67.6 ps at ``gated_leaf101729/A``),
  each driven with others from one buffer over a long net, as the derivative's were in run 39. 60b drives the part
  buffers of a group that spread over more than 40 um in groups of their own (``CLOCK_PART_SPAN = 40.0``, the
  derivative's setting). Two clock-gate inputs stayed over 60 ps, ``clockgate$_902/CLK`` at 63.4 ps and
  ``clockgate$_379/CLK`` at 62.9 ps, on tree nets behind BUFx16f drivers, which have no larger size.
- 60c built the tree to 40 ps, as the derivative's is. It left more clock misses (5, up to 73.4 ps at
  ``clkbuf_3_4__f__015172_/A``) and 30 ps less setup. Dropped.
- 60d keeps 60b's tree and lets the ECO stage put a buffer halfway behind a clock driver of the largest size
  (``ECO_CLOCK_HALFWAY = 1``, the derivative's setting). On run 48's layout such a buffer raised the skew at SS from
  77.2 to 84.6 ps (runs record 23), so the skew of this layout must be measured before it is kept.

Run 60d ran on through the Vt stage. Its ECO stage put three buffers halfway: behind ``clkbuf_0_gated_leaf103042``
and ``clkbuf_0_gated_leaf103462`` for the two clock-gate inputs of 60b, and in its last round behind
``gated_leaf102555`` for ``gated_leaf102549/A``. Setup at SS fell from +49.8 to +13.7 ps with them in the stage's
session; the paths were not traced. The Vt stage took 2,829 of 2,843 part buffers that drive only registers to LVT
(3 taken back) and ended at +25.0 ps of setup at SS and +14.0 ps of hold at FF in the functional mode, with no slew or
capacitance miss, in its own session.

Own checks on run 60d's final database, pointed at the open timer's extraction of the final DEF as in runs record 24,
with the variables that ``make slice-own-checks`` sets, in the scratch clone (four jobs each, side by side):

=================================== ================================ ================================
Own check                           run 60d                          run 58
=================================== ================================ ================================
skew SS / TT / FF, functional       76.1 / 63.9 / 58.8 ps, passed    76.9 / 60.1 / 53.6 ps
  earliest to latest at SS          424.3 to 500.4 ps                371.9 to 448.8 ps
worst clock transition SS           58.0 ps over 25,007 pins, passed 58.2 ps
grade, setup SS / hold FF           +24.9 / +14.0 ps, no transition  +17.0 / +12.0 ps, transition
                                    miss at any corner, passed       misses 8, 6, 5
grade, setup TT / hold SS           +198.0 / +38.3 ps                +189.4 / +38.5 ps
=================================== ================================ ================================

Both modes passed at every corner in all three checks. The scan shift, four-state reset, idle power, leakage and
equivalence checks, the hand-off views and the sign-off command's run on this layout are still to be made. Until then
release 1.4's signed-off figures are run 58's (commit 87a0f23) and its sign-off run 59's, and ``signoff/pending``
keeps its electrical row.
