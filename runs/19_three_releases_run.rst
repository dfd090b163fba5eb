Three releases from a clean checkout (run 37)
=============================================

``make signoff`` at commit 5602892, from a fresh clone and an empty build folder, rebuilt releases 1.1, 1.2 and 1.3,
built each one's hand-off views, judged each with the sign-off command (``--record``) and ran the project's own
checks on each database, the three releases side by side with ``SIGNOFF_JOBS=2``. Its time and memory were measured
with ``/usr/bin/time -v`` and by sampling ``free`` every 15 s.

A first try at commit 4321710
-----------------------------

The same command on the machine as it was (47 GB, no swap) built the three databases in 18 minutes and started the
three sign-off runs at 18:02. At 18:23 the kernel's out-of-memory killer stopped release 1.3's sign-off run after its
grid check: its own process held 10.3 GB, the other two runs' 9.9 and 7.0 GB, and their tools 22 GB more (six
``openroad`` sessions of 0.5 to 5.9 GB and one synthesis). Each run's own process keeps its size for the whole run.
That try was stopped; its release 1.3 DEF had the same sha256 as run 36's.

``make signoff`` now checks first that memory and swap together reach ``SIGNOFF_MEMORY_GB`` (72 GB), and stops
before building anything otherwise (commit 5602892). A 32 GB swap file was added to the machine for run 37.

Run 37
------

========================================== ===================== =========================================
Step                                       Time (UTC)            Notes
========================================== ===================== =========================================
start, memory check                        18:31:26              79 GB of memory and swap
release 1.1 layout, release 1.2 and 1.3    18:31 to 18:47        release 1.3's final DEF at 18:47:24
ECOs
hand-off views of the three releases       18:47 to 18:48
sign-off, release 1.1 (``l2_slice``)       18:48:26 to 21:16:10  SIGNOFF PASS, 28 passed
sign-off, release 1.2 (``l2_slice-eco``)   18:48:24 to 21:14:57  SIGNOFF PASS, 30 passed
sign-off, release 1.3 (``l2_slice-vt``)    18:48:25 to 21:51:11  SIGNOFF PASS, 29 passed
own checks, releases 1.1 and 1.2           21:15 to 21:43        idle ratio at SS fails on both (below)
own checks, release 1.3                    21:51 to 22:08        leakage check failed on ordering (below)
headroom and splits                        22:08 to 22:17
end                                        22:17:47              3 h 46 min 21 s, exit status 2
========================================== ===================== =========================================

Peak memory in use was 47.6 GB with 8.3 GB in swap, 55.5 GB together; without the swap file the run would have been
killed as the first try was. The largest single process held 13.4 GB. CPU time was 74,160 s over 3 h 46 min, 5.5
cores on average of 15.

The sign-off verdicts, as printed:

- ``SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS l2_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, record``
- ``SIGNOFF PASS l2_slice-vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``

The three runs rewrote ``runs/signoff.csv`` with their figures, and the file came out byte for byte as committed: each
figure equals that of run 35 (releases 1.1 and 1.2) or run 36 (release 1.3).

Databases
---------

The final DEF and ODB of each release have the same sha256 as runs 35 and 36 (release 1.1 884cee70 and 5444539c,
release 1.2 ece75e82 and 2ce904d5, release 1.3 e1138a79 and 3734e159). The GDS files differ in their bytes: each
carries the time it was written in its library and structure headers (18:47:21 for release 1.3). Their contents were
not compared further, since run 36's build folder was removed to make room for this run.

Release 1.3's stage gave the same rounds and result as run 36 (27,826 cells changed), and the headroom analysis the
same 32,617 cells.

Own checks
----------

All three releases passed scan shift through 19 chains, the four-state reset run, skew, clock slew at every tree pin,
grade timing at every corner and mode, and SLVT and trunk layers, with the figures of runs 35 and 36. The equivalence
checker proved releases 1.2's and 1.3's final netlists equal to the patched RTL (EQUIVALENT).

============= ============== ============== ================ ================ =========== ===========
Release       Leakage TT     Leakage SS     Idle std cells   Idle std cells   Idle ratio  Idle ratio
              idle (mW)      idle (mW)      TT (mW)          SS (mW)          TT          SS
============= ============== ============== ================ ================ =========== ===========
1.1           0.623          4.047          2.031            5.290            7.0%        19.4%
1.2           0.623          4.050          2.078            5.321            7.2%        19.5%
1.3           0.269          1.926          1.724            3.195            6.2%        13.1%
============= ============== ============== ================ ================ =========== ===========

Sustained-workload standard-cell power: release 1.1 28.99 mW at TT and 27.20 mW at SS, release 1.2 29.04 and 27.34,
release 1.3 27.93 and 24.44. Every figure here rests on the macros' abstract views for their own share and on the
gate-level activity of the bench; the ratios are estimates.

Release 1.1 was measured at SS 100 C for the first time: it misses the idle ratio there as release 1.2 does (19.4%),
so ``make check-idle-power`` fails on both older releases, and ``make signoff`` ends with an error as it must.
Release 1.3 passes at both corners.

The leakage check of release 1.3 failed in this run with ``FAIL unreadable figures``: ``vt-own-checks`` named
``own-checks check-leakage`` in one command, and under the ``make -j 3`` of ``make signoff`` both goals ran at once,
so the leakage check read the idle-power figures before they were written. It failed as a check that cannot run
must. Commit 17c9d6b runs it after the other checks. On run 37's database it then gave ``LEAKAGE
leakage_SS_idle_mw 1.926 mW, 47.5% of 4.050 mW (limit 60%)`` and PASS, run alone with ``make check-leakage``. The mended ``make -j 3 vt-own-checks`` was then run again on the
same database, from 22:20 to 22:38 at commit 17c9d6b: every check passed with the figures above (leakage 47.5% of
release 1.2's, idle ratio 6.2% at TT and 13.1% at SS, EQUIVALENT) and it exited 0.

Not run or not measured
-----------------------

- ``make signoff`` was not run whole again with the mended ordering; the mended target was run on its own, under
  ``make -j 3``, on run 37's database.
- The GDS files were not compared with run 35's and 36's beyond their hashes.
- The run needs swap on this machine. Its time without swap, with fewer runs at once, was not measured.
