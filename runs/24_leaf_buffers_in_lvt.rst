Part buffers in LVT, a synthesis without the full adder, and new sign-off runs (runs 56 to 59)
===============================================================================================

Runs record 23 left both releases over the leakage bound of 1.926 mW at SS 100 C over the idle window, release 1.4 at
2.182 mW and release 2.1 at 2.135 mW, with 1.081 and 1.130 mW of it in the clock tree. The part buffers of the gated
groups (``gated_leaf``, BUFx4 in SLVT) carry about half of the tree's: on run 55's per-cell leakage (``make
check-idle-power``), 3,281 gated-leaf BUFx4 leak 0.545 mW on release 1.4 and 3,126 leak 0.514 mW on release 2.1. An
LVT BUFx4 leaks about a sixth of its SLVT twin at SS. The same record left release 2.1's hand-off model step failing
on the full adder's CON to SN arc, which the layout tool's model writer drops.

Run 56: sign-off runs of the old databases, stopped
---------------------------------------------------

Sign-off runs were started on run 53's database of release 2.1 (03:09 UTC, five jobs, commit e1f2f03) and on run 48's
of release 1.4 (03:50 UTC, four jobs, commit 8503f74), beside the trials below. At 04:04 UTC the kernel's
out-of-memory killer ended the sign-off command's own process of release 2.1's run, which held 7.6 GB; two trial
layouts with their ECO and Vt stages and release 1.4's run were beside it. Its tools went on without it and were
stopped by hand. By then it had passed 21 checks, none failed. Release 1.4's run had passed 19 checks and was open on
electrical with its 8, 6 and 5 data pins when it was stopped at 04:48 UTC, once run 58 had made new databases. Neither
wrote a verdict, and ``runs/signoff.csv`` is unchanged by them.

Run 57: LVT part buffers from the tree step, and synthesis without the full adder
---------------------------------------------------------------------------------

Trials in scratch clones of commit 8503f74 at eight threads, each from the stage that its change reaches:

- ``CLOCK_PART_BUFFER = BUFx4_ASAP7_75t_L`` on the derivative, from placement to the Vt stage. The tree builder's
  spread of the registers' arrivals, derates included, grew from 114.9 to 147.5 ps. The ECO stage ended at +17.9 ps
  of setup and +9.8 ps of hold with two clock nets over 50 ps. The own skew check on the open timer's extraction of
  that database read 98.8, 70.8 and 58.7 ps at SS, TT and FF in the functional mode (limit 80 ps): the earliest
  register came 34.6 ps earlier than in run 53 (387.0 against 421.6 ps), while the latest reached 485.8 ps. The
  slower buffer sits on some branches and not on others, and the tree builder does not make up for it. Dropped.
- The same, with ``FAx1_*`` barred in synthesis as well, on both levels, so that no full adder is left for the model
  writer to drop an arc of. Synthesis gave 58,770 cells and 39,155 um2, against 57,803 cells and 39,087 um2 with the
  adder. On the derivative the tree step left -90.8 ps at ``u_cg_buf.u_cell/ENA`` (-7.5 ps in run 53), and the ECO
  stage ended at -38.1 ps there, with the check bits ``u_data_banks.w_check`` at -24.2 ps, which the adders had
  built as three-input XORs. Dropped; the release 1.4 trial was stopped at its global route. A hand-off model that
  times through the adders as flat timing does stays open (``signoff/pending``).

Run 58: part buffers to LVT in the Vt stage
-------------------------------------------

Commit 87a0f23 gives the Vt stage a first step (Specification, section Releases 1.4 and 2.1): a part buffer that drives
only registers' clock pins goes to LVT where afterwards its registers still reach their clock at least 10 ps before the
clock's latest sink in late arrival at SS, its net stays within 55 ps, and its registers' outputs keep the 25 ps setup
margin and their inputs the 5 ps hold margin, or their start where that was less. The data rounds then run on the new
arrivals, and the stage's end is judged against its start before the part buffers. In scratch clones of that commit at
eight threads the flow ran again from run 53's and 48's databases: the ECO stage, whose script commit 8503f74 had
changed, wrote the same final DEFs as runs 53 and 54, and the Vt stage ran with the new step.

=================================== ======================= =======================
Figure (Vt stage's session)         l2_slice (release 1.4)  l2_slice_compact (2.1)
=================================== ======================= =======================
part buffers driving only registers 2,452                   2,189
taken to LVT (taken back)           2,375 (44)              2,175 (4)
after them: setup SS / hold FF (ps) +4.6 / +11.7            +21.0 / +10.2
cells changed in all                32,179                  31,136
end: setup SS / hold FF (ps)        +14.3 / +11.9           +25.0 / +12.8
end: slew misses                    8 (the data pins)       0
=================================== ======================= =======================

Part buffers that drive clock gates or other buffers (about 370 on the derivative) stay SLVT. On release 1.4 the
step lowered the functional setup at SS from +6.5 to +4.6 ps in the stage's own session; the data rounds and the SL
variants on the worst paths raised it to +14.3 ps, above the start, as the stage's end check requires.

The own checks ran on the open timer's extraction of each final DEF, which the Vt stage reads, at two or three
sessions at a time beside the sign-off runs. Its resistances and capacitances equal those of run 59's sign-off SPEFs
line for line; the files differ only in the cell names that the SPEF gives for each driver.

=================================== ================================ ================================
Own check (run 58)                  l2_slice (release 1.4)           l2_slice_compact (release 2.1)
=================================== ================================ ================================
skew SS / TT / FF, both modes       76.9 / 60.1 / 53.6 ps            67.5 / 52.2 / 46.1 ps
  (databases of runs 48 and 53)     (77.2 / 60.4 / 54.2 ps)          (71.1 / 54.2 / 46.5 ps)
earliest to latest register at SS   371.9 to 448.8 ps                425.3 to 492.7 ps
worst clock transition SS / TT / FF 58.2 / 53.3 / 52.3 ps            54.6 / 48.2 / 47.8 ps
grade, setup SS / hold FF           +17.0 / +12.0 ps; transition     +21.8 / +12.8 ps, passed
                                    misses 8, 6, 5 (the data pins)
grade, setup TT / hold SS           +189.4 / +38.5 ps                +196.3 / +35.5 ps
SLVT share; trunk nets              7.0% (8,572); 9                  6.7% (8,151); 18
scan shift; four-state reset        passed                           passed
idle ratio SS                       12.3%                            13.7%
standard-cell leakage, SS idle      1.862 mW, 96.7% of 1.926 mW      1.832 mW, 95.1% of 1.926 mW
  (databases of runs 48 and 53)     (2.182 mW)                       (2.135 mW)
final netlist against the RTL       EQUIVALENT                       EQUIVALENT
=================================== ================================ ================================

On the derivative the grade check reads +21.8 ps of functional setup at SS where the Vt stage's session read
+25.0 ps. The grade check reads the constraints afresh, whose port budgets count from the register nearest the mean
latency of the moment, while the stage's session keeps those of its start; which paths make the difference was not
read. The four-state run reads the patched RTL and does not depend on the
layout. The grade check ran at two sessions at a time and the idle-power sessions of the slow corner alone, the
typical corner's afterwards; a first try of each beside the sign-off runs was stopped by a watch on free memory that
ends the trial checks below 4 GB.

The databases were then copied into main's build folder, where ``make compact-layout`` and ``make slice-layout`` at
commit 87a0f23 found nothing to redo.

Run 59: sign-off runs of run 58's databases
-------------------------------------------

Both runs started at 04:48 UTC at commit 87a0f23 with four jobs each (``make compact-signoff-run`` and ``make
slice-signoff-run`` with ``SIGNOFF_JOBS=4``), the own checks above beside them at two sessions at a time.

Release 1.4's run ended at 07:47 UTC after 2 h 59 min with SIGNOFF OPEN: 27 checks passed, 6 N/A, and electrical open
on the 8, 6 and 5 data pins of ``signoff/pending`` (worst ``load_slew120735/A`` at 124.9 ps, as in run 55). Its static
drop read 1.23% on VDD and 1.54% on VSS, its mutant check caught 30 of 30 and 20 of 20 control mutants, and DRC on 175
windows found nothing beyond a stock block's markers. Release 2.1's run ended at 08:09 UTC after 3 h 20 min with SIGNOFF PASS: 28 checks passed and 6 not
applicable. Its worst data transition read 84.6 ps at SS (limit 90 ps), its static drop 1.76% on VDD and 1.61% on
VSS, its mutant check caught 30 of 30 and 20 of 20 control mutants, and DRC on 159 windows found nothing beyond a
stock block's markers. ``runs/signoff.csv`` holds both runs' figures.

From the output of release 1.4's run, some lines, with the open item's reason cut short::

    OPEN  electrical   7 of 13 items passed, 2565 s
            fail slew/func/SS: 8 pins over; worst load_slew120735/A 0.1249 ns (at most 0.09), load_slew120748/A 0.1223 ns (at most 0.09) [open: ...]
    PASS  slack        36 of 36 items passed, 2568 s
    PASS  drc          3 of 3 items passed, 6844 s
    PASS  mutants      2 of 2 items passed, 6996 s
    PASS  constrained  19 of 19 items passed, 10728 s
    PASS  clocks       16 of 16 items passed, 10728 s
    PASS  sdc          23 of 23 items passed, 10730 s
    SIGNOFF OPEN l2_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict of release 2.1's run::

    PASS  sdc          23 of 23 items passed, 12008 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS l2_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Memory available, sampled every 5 s, fell to 3 GB of 47 twice while own checks ran beside the two runs; a watch on it
stopped the own checks both times, and the sign-off runs went on. The sign-off command's own process held 7.4 to
9.7 GB in each run. A CI rehearsal from a clean clone of commit 87a0f23 under an empty environment passed (CI_RC=0)
in 55 minutes beside them.
