Layouts of the compact derivative (runs 38 to 42)
=================================================

Release 2.0, the level ``l2_slice_compact``, was laid out by the same flow as release 1.1 with its own level
settings (``flow/levels/l2_slice_compact.mk``): a core of 322.542 x 230.310 um (die 325.566 x 232.470 um, 75,684 um2,
89.5% of release 1.1's die, aspect 1.4005), the stacked check column, spare cells every 20 um and placement density
0.45. Its synthesized netlist is the patched RTL's, and the floorplan started at 53.64% utilization. Runs 38 to 40
were made on the working tree over commit f65cc3e with ``FLOW_THREADS=8``; run 39's global route was first tried at
four threads in a scratch build folder and gave the same figures.

Run 38: the log column closes the corridor
------------------------------------------

Placement, tree and routing passed (no router violation), but the routed layout read 54 slew misses and 9 clock nets
over the ECO stage's 55 ps, and after two ECO rounds 27 misses remained, up to 129 ps on data pins and 68 ps on clock
pins:

::

    load_slew126508/A                      90.00  129.19  -39.19 (VIOLATED)
    far_load137314/A                       90.00  126.66  -36.66 (VIOLATED)
    clockgate$_30/CLK                      60.00   68.19   -8.19 (VIOLATED)
    gated_leaf104277/A                     60.00   65.18   -5.18 (VIOLATED)

The data misses were two-pin nets from the log channel (x 273 um) to the east band (x 312 um) at the height of the
corridor, y 133 to 147 um, routed over 110 to 137 um for a 40 um span. The log column stood flush with the north edge
from y 89 to 231 um and so closed the corridor's east end: the buses that leave the corridor for the east edge (fill
and victim data, the log's write data) crossed the column on M6 alone, where the placement-stage congestion map
showed its densest markers along the column's west edge. The clock misses were part buffers of one gated group spread
over 105 um of the log channel, driven from a single buffer at their middle.

Run 39: log column split at the corridor
----------------------------------------

The level now places log macro 0 in the upper macro row and macros 1 and 2 below the corridor (``LOG_COLUMN =
split``), so the corridor runs through to the east band on every layer. Part buffers of a gated group that spread
over more than 40 um are driven in groups from a buffer of their own (``CLOCK_PART_SPAN``). The global route fell from
321 to 246 of total congestion and its wire demand by 13%, and the ECO stage began with one slew miss. One clock pin
stayed over 60 ps: four part buffers in the corners of the way-mux and log channels, 57 by 104 um apart, each far from
the others, formed no group, and the tree builder drove all four from one BUFx16f over 232 um of wire (63.6 ps at
``gated_leaf84786/A``).

Run 40: part groups down to pairs
---------------------------------

Groups are now halved until each spans no more than the bound or holds two part buffers, so far-apart parts are driven
in pairs. The routed layout began the ECO stage with 2 slew misses, which one round mended.

=================================== =========== =========== ===========
Figure                              Run 38      Run 39      Run 40
=================================== =========== =========== ===========
global-route congestion (total)     321         246         231
global-route wire demand (tracks)   2,742,905   2,384,134   2,371,094
router violations                   0           0           0
setup after the tree (ps)           +2.1        +2.2        +4.4
ECO stage, before: slew misses      54          1           2
ECO stage, before: clock nets >55   9           1           0
ECO stage, after: setup (ps)        +45.5       +16.2       +31.5
ECO stage, after: hold (ps)         +13.9       +13.6       +7.5
ECO stage, after: slew misses       27          1           0
=================================== =========== =========== ===========

Release 1.1's global route for comparison reads 352 of total congestion on 2,445,320 tracks of demand (run 37). A
clean clone of commit b94ea27 rebuilt run 40's final DEF and database byte for byte in 18 minutes (sha256 dfb12ffe and
2cb2bff6), and one of commit 8d57b57 again.

Vt recovery stage
-----------------

The stage ran with release 1.3's margins (setup 25 ps, slew 85 ps) on the ECO stage's database and swapped 30,165 data
cells (SL to R 11,837, L to R 9,912, SL to L 8,416). Setup at SS in the functional mode went from +29.6 to +25.0 ps
in the stage's own session, and hold at FF stayed at +14.6 ps.

Run 41: sign-off
----------------

``make compact-signoff-run SIGNOFF_JOBS=6`` at commit b94ea27 on run 40's database took 1 h 35 min (01:39 to 03:14
UTC, largest process 12.8 GB) and recorded its figures in ``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed, 660 s
    PASS  ir           2 of 2 items passed, 1500 s
    PASS  drc          3 of 3 items passed, 2685 s
    PASS  constrained  19 of 19 items passed, 5665 s
    SIGNOFF PASS l2_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make compact-own-checks`` on the same database and the sign-off's parasitics then passed every check in 37 minutes:
scan shift through 19 chains and 11,959 flops (the 166 spare flops left out), no control output unknown after reset,
skew 73.1 ps at SS, worst clock transition 57.6 ps at SS, setup +24.8 ps at aged SS and hold +14.6 ps at derated FF
in both modes, SLVT 7.3% and 15 trunk nets on M6 and M7, idle ratio 7.3% at TT and 14.1% at SS, standard-cell leakage
at SS 100 C 1.870 mW (97.1% of release 1.3's 1.926 mW; the spare cells 0.0025 mW of it), and the equivalence checker's
proof of the final netlist against the patched RTL (EQUIVALENT). The figures stand beside release 1.3's in the
README. The static drop read 1.76% on VDD and 1.81% on VSS, above release 1.3's 1.20% and 1.48% but within 2.5%.

``signoff run signoff/l2_slice_compact.toml --release -j 4`` on the same database, started beside the recorded run
and finished after it had been written, passed the release bars in 1 h 44 min (02:44 to 04:27 UTC), its record check
comparing 23 figures with run 41's:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS l2_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A clean clone of commit 8d57b57 rebuilt run 40's final DEF and database and release 1.1's, 1.2's and 1.3's as run 37
made them, all byte for byte, in 41 minutes.

Run 42: LVT leaf buffers, a trial
---------------------------------

The clock tree carries 1.045 mW of run 40's 1.870 mW of leakage at SS 100 C (``scripts/leakage_split.py``), all SLVT.
In a scratch build folder at four threads, run 40's flow was run again with the part and group buffers of the gated
groups in LVT (``CLOCK_PART_BUFFER=BUFx4_ASAP7_75t_L CLOCK_GROUP_BUFFER=BUFx6f_ASAP7_75t_L`` on make's command line).
The ECO stage began with one clock net over 55 ps and took its LVT driver to SLVT; it ended at +44.5 ps of setup and
+7.9 ps of hold with no slew miss. After the Vt stage, the idle-power check on the placement's wire estimates (not on
extracted parasitics) read:

=============================================== ============ ============
Figure (wire estimates)                          Run 40       Run 42
=============================================== ============ ============
standard-cell leakage at SS 100 C, idle window   1.875 mW     1.513 mW
idle ratio at TT                                 7.6%         7.1%
idle ratio at SS 100 C                           14.5%        12.8%
=============================================== ============ ============

Run 42 was not signed off, and its skew and tree transitions on extracted parasitics were not measured. Run 40's tree
already reads 73.1 ps of skew at SS against the 80 ps limit, and LVT cells switch 4 to 15% more slowly, so the trial
stays a measured option for more leakage margin rather than the release.
