Global route: the registers that sat in the way-mux channel
============================================================

Runs 1 to 6 stopped in global routing at the way-mux channel of data half 1. Widening that channel further, or the
corridor, and lowering the density all made it worse, so we read where the placer had put the wide registers of the
data path (3_place.def of run 6, median position of each register group):

=============================== ====== ================ ===================================
Registers                       Flops  Median x (um)    Where that is
=============================== ====== ================ ===================================
``c_raw_half1`` (L register)    256    228              half-1 channel, as planned
``w_merged`` (C register)       256    225              half-1 channel
``retire_merged`` (W register)  256    227              half-1 channel
``fill_half0``, ``fill_half1``  512    230              half-1 channel
``victim_upper``                256    233              half-1 channel
``log_line``                    512    284              log column, as planned
``mu_vict_data``                256    285              east band, as planned
=============================== ====== ================ ===================================

About 1,280 flops that serve both halves, the corrector and the east ports had been drawn into the 24 um channel of
one half, with their fan-in and fan-out. The congestion map agreed: 2,100 of the 3,082 congested gcells lay between x
200 and 260 um and y 100 and 160 um.

Fix
---

``flow/macros.tcl`` now holds each of these groups to where its data flow meets, as inclusive regions: the merged
halves and their check rows beside the corrector between the check columns (640 instances), and the fill and upper
victim halves in the east band by the miss unit's ports (832 instances). The L registers stay free, since binding
them to their channels (run 8) raised the total congestion.

Runs
----

All from the 18-chain netlist at commit e32278a, in scratch copies of the tree at 4 threads unless noted. Total is the
global router's total congestion after its first pass.

==== ========================================================= ============== =================================
Run  Change from run 4                                         Total          Result
==== ========================================================= ============== =================================
7a   half-1 channel +14 um                                     52,229         worse
7b   half-1 channel +10 um, half-0 channel +4 um               50,398         worse
7c   as 7a, density 0.50                                       41,328         worse
8    L registers and staging entry bound to their channels     40,134         worse
9a   lower-layer reserve 0.15 (from 0.25)                      5,359          89 edges short
9b   as 9a, detailed route with congestion allowed             5,265          stalled at 7,148 violations
10   regions above, reserve 0.15                               1,942          repair after routing: 20,268
11   fill and victim halves in the whole east side             90,546         worse
12   fill and victim halves in the south band                  51,369         worse
13   run 10 without the repair after global routing (8 thr.)   1,942          routed, 10 violations
==== ========================================================= ============== =================================

Run 13 is the committed setting (commit 2e5b63d onward). Global routing ended with one gcell edge one track short, and
detailed routing fell from 494 violations to 10 in its iterations::

    [INFO DRT-0199]   Number of violations = 494.
    [INFO DRT-0199]   Number of violations = 188.
    ...
    [INFO DRT-0199]   Number of violations = 10.

Open
----

- The repair after global routing is skipped. Timing after the tree was -17.0 ps of setup (TNS -146 ps) on the
  placement estimates, and the ECO stage on the routed database repairs what remains.
- The 10 router violations left after detailed routing go to the ECO stage and the sign-off run.
