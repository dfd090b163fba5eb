Release 1.4's group drivers in LVT (runs 61 and 62)
===================================================

Run 60d (runs record 25) mended release 1.4's data transitions, and the sign-off command's run on its database (started
at commit 05ce7e7 in a scratch clone of it with main's build folder, four jobs) read no data pin over 90 ps: its
electrical check failed only on the pending row ``l2_slice:electrical``, which nothing failed under any more. Its
lock, size, structure, design, equiv, crossings, placement, coverage, lvs, grid, bench, parasitics, slack, corners, rtl
and power checks passed. That run was stopped after 51 minutes, because the own leakage check failed on the same
database:

=================================== ====================== ====================== ======================
Standard-cell leakage, SS 100 C     run 58                 run 60d                run 61
=================================== ====================== ====================== ======================
idle window                         1.862 mW, 96.7%        2.037 mW, 105.8%       1.876 mW, 97.4%
of it SLVT / LVT / RVT              n/r                    1.527 / 0.263 / 0.248  1.333 / 0.296 / 0.247
=================================== ====================== ====================== ======================

The percentages are of release 1.3's 1.926 mW, the bound. The check read the per-cell leakage that ``make
check-idle-power`` writes. Weighted by each cell type's mean leakage in run 60d, the cell counts of run 58's and run
60d's final netlists differ by 0.173 mW, and 0.185 mW of it is BUFx6f in SLVT, 848 in run 58 against 1,548 in run 60d.
Of these, the gated groups' buffers (``gated_leaf``) went from 418 to 1,051: with ``CLOCK_PART_SPAN = 40.0`` the tree
drives the parts of a spread group in groups of their own, each from a BUFx6f that drives only part buffers. The Vt
stage took part buffers that drive only registers to LVT (runs record 24), not these group drivers.

Run 61 (commit 2a3c04e, scratch clone with a copy of run 60d's build folder, eight threads): the Vt stage takes the
group drivers to LVT under the part buffers' rules, after the part buffers. A group driver's registers are those of
all its part buffers; it goes to LVT only where they then still reach their clock at least 10 ps before its latest
sink at SS, and it is taken back where its own net or its part buffers' nets go over 55 ps or the registers' setup or
hold margin falls below 25 or 5 ps (or its start). ``vt.mk`` turns this on for ``l2_slice`` alone
(``VT_GROUP_DRIVER_LEVELS``), so release 2.1's stage does what it did. Since only the Vt stage's inputs changed, make
redid that stage alone on run 60d's ECO database.

- The stage found 720 group drivers, took 711 to LVT and 6 back. Of the level's gated-group BUFx6f, 340 stay in
  SLVT: they drive other group drivers, or tree buffers of other names (``clkbuf_*``, the ECO stage's buffers) beside
  or instead of part buffers, which the stage leaves alone (a count on the final netlist). Setup at SS in the functional mode fell from +19.8 to +15.6 ps and
  hold from +36.5 to +32.7 ps in the stage's session; the recovery rounds then ended at +25.0 ps setup at SS and
  +14.0 ps hold at FF, with no slew or capacitance miss, as run 60d did.
- Swaps: 11,933 SLVT to RVT, 11,174 LVT to RVT, 12,440 SLVT to LVT, one RVT and one LVT to SLVT.

Own checks on run 61's final database, pointed at the open timer's extraction of the final DEF as in runs record 24,
with the variables that ``make slice-own-checks`` sets, in the scratch clone (two jobs each, side by side):

=================================== ================================ ================================
Own check                           run 61                           run 60d
=================================== ================================ ================================
skew SS / TT / FF                   76.1 / 63.9 / 58.8 ps, passed    76.1 / 63.9 / 58.8 ps
worst clock transition SS / TT / FF 58.0 / 53.4 / 52.0 ps over       58.0 / 53.4 / 52.0 ps
                                    25,007 pins, passed
grade, setup SS / hold FF           +24.8 / +14.0 ps, no transition  +24.9 / +14.0 ps
                                    miss at any corner, passed
grade, setup TT / hold SS           +200.2 / +33.5 ps                +198.0 / +38.3 ps
standard-cell leakage, SS idle      1.876 mW, 97.4%, passed          2.037 mW, 105.8%, failed
idle ratio TT / SS                  6.22% / 12.47%, passed           6.30% / 12.95%
SLVT share                          6.3% (7,861 of 125,602), passed  6.8% (8,549 of 125,602)
trunk nets on M6 and M7             15 to 7 root gates, passed       15
scan shift                          19 chains, 11,958 flops, passed  passed
four-state reset                    n/r (run 60d's passed; the       15 outputs, passed
                                    check reads the RTL)
equivalence, final netlist          EQUIVALENT (a proof), passed     n/r
=================================== ================================ ================================

The hand-off build (``make slice-handoff``, four threads) ran on run 61's database and passed its model step at every
corner: the kindest input hold at SS is ``mu_fill_data[254]``, 0.66 ps kinder in the model than in flat timing, within
the 1 ps bound, where run 58's views failed at ``mu_fill_data[126]`` by 1.6 ps. Every view was read back and the
manifest written. The figures are in the Integration notes.

Run 62 is the sign-off command's run on run 61's database, from main at commit 5c15a21 with the build folder of run
61, four jobs, with ``--record`` (17:35 to 20:53 UTC, most of it in the port audits of both modes):

::

   PASS  electrical   13 of 13 items passed      worst data slew 84.6 ps at SS, 74.7 at TT, 73.6 at FF
   PASS  slack        36 of 36 items passed      setup +24.8 ps at SS func, hold +14.0 ps at FF
   PASS  ir           2 of 2 items passed        1.57% on VDD, 1.61% on VSS
   PASS  drc          3 of 3 items passed        82,679 markers in the 15 rules that stock blocks break too (175 windows)
   PASS  mutants      2 of 2 items passed        30 of 30 and 20 of 20 caught
   SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 21 figures are in ``runs/signoff.csv``. Run 63 is the release run on the same database (``signoff run
signoff/l2_slice.toml -j 4 --release --out build/signoff/release_1_4``), from main at commit 5c15a21 beside run 62,
18:17 to 21:32 UTC. Its record check compared 23 figures with the record that run 62 had written at 20:53:

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS l2_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The CI command ``.ci/run`` passed from a clean clone of commit 5c15a21 under an empty environment and home folder in
50 minutes, beside runs 62 and 63.

``make slice-layout`` in a clean clone of commit 51b31d1 with an empty build folder, eight threads, beside runs 62 and
63, rebuilt run 61's final DEF, database and netlist and the ECO stage's DEF byte for byte (sha256) in 31 min 53 s.
Release 2.1's ``make compact-layout`` at commit 2a3c04e, on a copy of run 58's build folder, redid every stage from
synthesis, since the level's settings are an input of each, and wrote every stage's DEF, the final database and the
final netlist as run 58 had; its GDS differs from run 58's only in the date stamps of its library and structure
records.
