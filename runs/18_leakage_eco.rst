Release 1.3 leakage ECO (run 36)
================================

Release 1.2 leaks 4.050 mW in its standard cells at SS 100 C over the idle window and misses the idle ratio there
(19.5%, runs record 17). Release 1.3 takes data cells to a higher Vt implant where their slack covers it, on release
1.2's final database, with the margins that the Specification derives (section Release 1.3 leakage ECO). This record
gives the stage's rounds, the cells it changed, and run 36, the sign-off and own checks of the result.

The stage
---------

``make vt-layout`` at commit 790c99d read run 35's release 1.2 database and timed it as the sign-off does, both modes
at SS and FF, each corner in its role, with the open timer's extraction of its DEF (1 minute), which is byte for byte
the sign-off's SPEF. The rounds, passes and final steps took 11 minutes at 8 threads. Its timing, worst setup and
hold in ps (the sign-off reads release 1.2 at +6.4 and +8.7):

::

   start:            func_SS 6.2/39.4, func_FF 238.3/8.6, shift_SS 416.9/39.4, shift_FF 873.3/8.6
   candidates:       99423, and 1933 with constant outputs left out
   round 400 ps:     1550 cells swapped, 0 taken back
   round 250 ps:     5308 cells swapped, 2 taken back
   round 160 ps:     11617 cells swapped, 190 taken back
   round 110 ps:     8957 cells swapped, 1717 taken back; func_SS 6.7
   one by one, 1:    11513 of 18043 cells swapped; func_SS 7.5/41.5
   one by one, 2:    1248 of 12465 cells swapped
   last look:        103 cells taken back
   to SL on the path to u_ring_node.event_victim/D: hold120221 (BUFx2, was R), path slack 7.5 to 21.2 ps
   to SL on the path to u_ring_node.event_victim/D: load_slew121639 (BUFx2, was R), path slack 11.8 to 33.6 ps
   to SL on the path to u_ring_node.location[9]/D: hold98405 (BUFx2, was R), path slack 15.6 to 27.8 ps
   to SL on the path to u_data_banks.w_check[21]/D: rebuffer40630 (BUFx4f, was L), path slack 24.8 to 33.6 ps
   to SL on the path to u_data_banks.w_check[62]/D: _072730_ (OA222x2, was L), path slack 24.9 to 37.9 ps
   to SL on the path to u_data_banks.w_check[62]/D: _095624_ (XNOR2x2, was R), path slack 24.9 to 58.1 ps
   end:              func_SS 16.2/41.5, func_FF 238.3/8.6, shift_SS 384.6/41.5, shift_FF 848.6/8.6
   swaps: SL to R 12265, SL to L 6327, L to R 9230, L to SL 1, R to SL 3

Release 1.2's victim-flag staging path (``u_ring_node.event_victim``), its worst at +6.4 ps, gained about 14 ps from
two of its hold and slew buffers taken to SL, so the stage makes that path faster, not slower. The worst setup path
is now ``u_log_queue.count[6]`` at 16.2 ps, whose cells were SLVT already, and the one-by-one passes leave many paths
at exactly 25.0 ps, the margin. The session reads every slew miss of the start (5, in scenes where the sign-off reads
none) and none more at the end.

Four tries, the last of them this stage, each judged by a sign-off run or a power run on its result:

================================== ================================================= ==============================
Try                                What it did                                        Result
================================== ================================================= ==============================
1, rounds down to 30 ps            every round at once, the layout tool's extraction 63% of the start's leakage at SS
                                                                                      (target 60%); below 110 ps
                                                                                      nearly a whole round came back
                                                                                      (10,857 of 11,065 at 60 ps)
2, one by one below 110 ps         as now, the layout tool's extraction              sign-off electrical: 11 SE pins
                                                                                      at 97 ps at SS
3, constant outputs left out       scan_en's buffer tree keeps its implant           sign-off electrical:
                                                                                      rebuffer76732/A at 90.1 ps
4, the sign-off's parasitics       the open timer's extraction of the DEF            SIGNOFF PASS (run 36)
================================== ================================================= ==============================

The SE pins sit on ``scan_en``'s buffer tree, which both modes hold constant, so the timer read no slew there while
the sign-off's electrical check reads one. rebuffer76732/A is driven by rebuffer35232, which try 3 took from SL to R:
the layout tool's own extraction read 83.5 ps on that net and the sign-off's 90.1 ps, from a net of 9.6 fF against
10.2 fF and a finer RC network. The stage now reads the open timer's extraction, which gives the sign-off's SPEF to
the byte, and also gives back the swapped cells around any net that a swap slows without driving it.

Cells changed, by the unit of the nearest named register, macro or port that each drives (``make vt-headroom``):

============================= ====== ====== ====== ======= =======
Unit                          SL->L  SL->R  L->R   to SL   Total
============================= ====== ====== ====== ======= =======
u_data_banks                  3,761  8,197  5,192  2       17,152
u_tag_pipe                    870    1,214  1,937  0       4,021
u_response_queue              537    1,251  608    0       2,396
u_epoch_state                 112    643    505    1       1,261
u_ring_node                   617    362    145    1       1,125
ports                         13     313    553    0       879
u_hazard_ctrl                 76     106    99     0       281
u_log_queue                   35     46     116    0       197
shared and other              306    133    75     0       514
Total                         6,327  12,265 9,230  4       27,826
============================= ====== ====== ====== ======= =======

The final DEF differs from release 1.2's in exactly 27,826 component lines, each in its cell's Vt suffix alone.

Run 36
------

Run 36 is the stage above at commit 790c99d on run 35's release 1.2 database, then the sign-off command on the result
(``signoff run signoff/l2_slice_vt.toml -j 3 --record``), the hand-off views and the own checks, in the working
build folder. The release run (``signoff run signoff/l2_slice_vt.toml -j 3 --release --out build/signoff/release_1_3``)
ran beside it from 14:08 UTC and compared its figures with the record that the first run wrote at 17:02:

::

   SIGNOFF PASS l2_slice-vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The recorded run took 3 hours 9 minutes and the release run 3 hours 1 minute, side by side with the own checks, most
of it in the clock audits at SS (77 and 73 minutes for the two modes of the recorded run). The recorded run:

::

   SIGNOFF PASS l2_slice-vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       27 of 27 items passed
   PASS  electrical   13 of 13 items passed      worst data slew 84.8 ps at SS, 80.2 at TT, 78.2 at FF
   PASS  slack        36 of 36 items passed      setup +16.0 ps at SS func, hold +8.7 ps at FF
   PASS  drc          3 of 3 items passed        80264 markers in the 15 rules that stock blocks break too
   PASS  goals        12 of 12 items passed
   figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=27826 nets_rerouted=0
   ir: 1.20% on VDD, 1.48% on VSS; power 135.7 mW at TT (136.8 mW for release 1.2)

Own checks on release 1.3's database with the sign-off's parasitics (``make vt-own-checks``), all passed:

============================================== ===================== =====================
Own check                                      Release 1.2 (run 35)  Release 1.3 (run 36)
============================================== ===================== =====================
Scan shift                                     19 chains, 11,959     19 chains, 11,959
Four-state reset run                           15 outputs known      15 outputs known
Setup at SS, functional mode                   +6.4 ps               +16.0 ps
Hold at FF, both modes                         +8.7 ps               +8.7 ps
Clock skew, SS / TT / FF                       64.0 / 47.0 / 43.6 ps 64.0 / 47.0 / 43.6 ps
Worst clock tree pin, SS / TT / FF             56.6 / 53.5 / 53.0 ps 56.6 / 53.5 / 53.0 ps
SLVT share                                     23.6% (28,097)        8.0% (9,509)
Equivalence with the patched RTL               EQUIVALENT            EQUIVALENT
============================================== ===================== =====================

Power over the same activity (the ``test=idle`` and ``test=workload`` windows of the routed netlist), standard cells
only, estimates:

============================================ ============= ============= ============= =============
Figure                                        1.2 at TT     1.3 at TT     1.2 at SS     1.3 at SS
============================================ ============= ============= ============= =============
Leakage, idle window (mW)                     0.623         0.269         4.050         1.926
Leakage, workload window (mW)                 0.450         0.215         2.938         1.528
Idle power (mW)                               2.078         1.724         5.321         3.195
Sustained-workload power (mW)                 29.040        27.930        27.340        24.440
Idle ratio (limit 15%)                        7.2%          6.2%          19.5%         13.1%
============================================ ============= ============= ============= =============

::

   LEAKAGE SS idle 1.926 mW: SL 1.549, L 0.134, R 0.243
   LEAKAGE leakage_SS_idle_mw 1.926 mW, 47.5% of 4.050 mW (limit 60%)
   PASS standard-cell leakage
   IDLE_RATIO TT 6.2% (limit 15%, estimate)
   IDLE_RATIO SS 13.1% (limit 15%, estimate)

Leakage at SS over the idle window by unit, in mW (release 1.2 from runs record 17):

============================== ============ ============
Unit                            Release 1.2  Release 1.3
============================== ============ ============
clock tree                      0.998        0.998
u_data_banks                    1.940        0.486
u_ring_node                     0.207        0.139
u_tag_pipe                      0.320        0.132
u_epoch_state                   0.151        0.056
u_response_queue                0.248        0.039
u_log_queue                     0.027        0.018
u_hazard_ctrl                   0.027        0.011
ports                           0.048        0.010
shared and other                0.084        0.037
Total                           4.050        1.926
============================== ============ ============

The clock tree, which keeps its implant, is now half of the leakage at SS. The sustained workload draws less too
(24.44 against 27.34 mW at SS), since R and L cells also spend less internal power on each edge.

The hand-off views of release 1.3 were built from its database (``make vt-handoff``). Each corner's Liberty now
carries the block's leakage, which the timer gives with its default activity: 3.866 mW at SS for release 1.3 against
5.224 mW for release 1.2's views built the same way, 2.45 mW of either in the macros' typical-only views.

Not run or not measured
-----------------------

- ``make signoff`` as a whole with three releases, from an empty build folder: not run. Run 36 was made in the working
  build folder over run 35's release 1.2 database, so its time and peak memory are not known.
- Release 1.1 at SS 100 C: not measured.
- The three earlier tries' databases were not kept; their sign-off runs were stopped once the electrical check
  failed, so their other checks did not finish.
