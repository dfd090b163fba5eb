Release 1.2 signed off (run 35)
===============================

Run 34 left release 1.2 SIGNOFF OPEN on one item: the sign-off's equivalence check left three registers of the ECO's
final netlist undecided against the resynthesis of the patched RTL (runs record 15). This record gives the cause, the
change of reference that removed it, and run 35, the whole release run of both releases that followed.

The undecided registers
-----------------------

The check builds one miter of both netlists with the registers cut, and runs ABC's ``&fraig -x -C 50000`` and
``&sat -C 50000`` on it. Each of the three left over (``u_response_queue.entry_error[0]``, ``[2]`` and
``u_ring_node.event_words[5]``) reads the data words' SEC-DED decoders. In the final netlist those decoders are
release 1.1's cells, untouched by the ECO; in the resynthesis of the patched RTL, whose data banks gained an output
that reads the same syndromes, the flat synthesis built their XOR trees otherwise. Two XOR trees of different shape
share no inner nets for fraiging to merge, and SAT alone does not settle such a pair within the conflict limit.

Four attempts, on run 34's database:

======================================== ======================================================== ==============================
Attempt                                  What it changes                                          Result
======================================== ======================================================== ==============================
1, run 34 (patience 3)                   nothing: the resynthesis of the patched RTL as reference 3 of 11,961 undecided
2, runs record 14 (patience 30)          the tools' time-outs; the conflict limit stays 50,000    3 of 11,961 undecided
3, the same command again (signoff 1.6d) nothing: the 'tool:' row tried again                     3 of 11,961 undecided (459 s)
4, reference made by the patch           release 1.1's synthesized netlist with the same patch    11,961 of 11,961 proved (45 s)
======================================== ======================================================== ==============================

The fourth changes what the check compares, not how hard it tries. Release 1.2's synthesized netlist is now release
1.1's synthesized netlist with the functional patch (``make eco-synth``, Specification, section Release 1.2 ECO): the
patch script runs once more, against a dump of that netlist instead of the routed database, and finds the same 27 new
and 17 changed registers, copies the same 132 cells of new logic, and adds 25 inverters where the database needed 21
(its complements lie elsewhere). flow/patch_netlist.tcl makes those edits with the commands that the functional ECO
uses (now shared in flow/eco_edits.tcl), with plain flops on ``u_cg_free``'s output in place of scan flops on a leaf,
and writes the netlist (233 cells added). The final netlist's unchanged logic then faces the logic that it was built
from, as in release 1.1's own check, and the new cones face the same cones.

The proof that this reference is the patched RTL's comes from two further checks, both run in run 35: the sign-off's
rtl check compares the final netlist with the patched RTL (11,377 of 11,961 registers proved, the rest over 64 random
runs of 20,000 cycles), and the equivalence checker proves the final netlist equal to the patched RTL in full
(``make eco-equivalence``, EQUIVALENT). The tool row in signoff/pending was removed; the sign-off command itself had
said that nothing failed under it any more.

The equivalence checker is seen to fail
---------------------------------------

Until now the checker had no failing case. On copies of release 1.2's final netlist at 2 and 4 threads:

- cl_req_ready's output buffer made an inverter: NOT-EQUIVALENT (exit 1) in 4 minutes, the difference found at that
  port. The same edit on release 1.1's placed netlist is now ``make test-equivalence`` in CI, with
  tests/cases/equivalence_inverted_output.sed (3 minutes at 4 threads).
- One AND gate of the new location-load logic (``eco12__070851_``) made an OR: INCONCLUSIVE (exit 2) after 39
  minutes, its search budget used up without a counterexample. The make target fails on it, since only exit 0
  passes, but the checker does not find that deep a difference by itself; the sign-off's rtl and equivalence checks
  and the bench's ten planted faults in the new logic are what catch such a fault.

Run 35
------

Run 35 was one ``make signoff SIGNOFF_JOBS=3`` from an empty build folder at commit c760eb0, at 8 threads for the
layout, in a clean clone. Both final DEFs came out byte for byte as run 34's (release 1.1 sha256 884cee70, release
1.2 ece75e82), so every layout figure of runs record 15 stands. The layouts took 10 minutes, and the two sign-off
runs side by side from 05:19 to about 07:25 UTC, most of it in the clock audits of the clocks check.

::

   SIGNOFF PASS l2_slice          28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2_slice-eco      30 passed; not applicable: antenna, rebuilt, levels, record
   equiv registers: 11961 of 11961 registers' next states proved equal to the synthesised netlist
   figures: cells_added=372 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=766
   l2_slice-eco synth_cells 56476 (55846 for the resynthesis in run 34)

The own checks passed on both databases, with each release's own parasitics, and gave run 34's figures (release 1.2's
as in its rerun of runs record 15). The whole make took 177 minutes and ended without an error.

============================================== ===================== =====================
Own check                                      Release 1.1           Release 1.2
============================================== ===================== =====================
Scan shift                                     19 chains, 11,932     19 chains, 11,959
Four-state reset run                           15 outputs known      15 outputs known
Skew among clk registers, SS/TT/FF (ps)        64.1, 46.9, 43.5      64.0, 47.0, 43.6
Worst clock tree pin, SS (ps)                  56.6 of 13,026        56.6 of 13,053
Grade timing, SS func setup / FF func hold     +19.3 / +8.7 ps       +6.4 / +8.7 ps
SLVT share, trunk nets                         23.7%, 18 on M6/M7    23.6%, 18 on M6/M7
Idle power ratio (estimate)                    7.0%                  7.2%
Equivalence with the patched RTL               n/a                   EQUIVALENT
============================================== ===================== =====================

Release run
-----------

``signoff run --release`` on run 35's database, with its own output folder, is the bar for the tag ``release-1.2``.
It ran at commit 6f62b71, with run 35's record committed, at ``-j 3`` alone on the machine, and took 147
minutes. Its record check compared the figures with run 35's row.

::

   SIGNOFF PASS l2_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
