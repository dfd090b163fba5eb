Release 1.2 run (run 34)
========================

Run 34 was one ``make signoff SIGNOFF_JOBS=3`` from an empty build folder at commit a988e91, at 8 threads for the
layout. It built release 1.1's layout and ECO stage, laid the functional ECO of release 1.2 on that database, and then
ran each release's hand-off views, sign-off run (recorded) and own checks, the two releases side by side. The layouts
took 8 minutes, and the two sign-off runs about 140 minutes side by side, most of it in the clock audits of
the sign-off's clocks check (59 minutes for the func mode at SS).

Release 1.1's final DEF came out byte for byte as run 30's (sha256 884cee70), with the supply script, the ECO stage and
the hand-off scripts changed since (the ECO stage's older session is its default). Release 1.2's came out as run 33's
(sha256 ece75e82).

::

   patch: 229 cells added (27 scan flops), 0 removed
   repair of the touched nets: 143 buffers
   before (extracted): setup -14.1 ps, hold 11.0 ps, 0 slew and 0 capacitance misses
   after round 2 (extracted): setup 8.0 ps, hold 11.0 ps, 0 slew and 0 capacitance misses
   SIGNOFF PASS l2_slice
   equiv registers: 3 of 11961 registers' next states are undecided: u_response_queue.entry_error[0],
       u_response_queue.entry_error[2], u_ring_node.event_words[5]
   figures: cells_added=372 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=766
   SIGNOFF OPEN l2_slice-eco
   SKEW clk slow func registers 11823 latency 443.2 to 507.2 ps mean 470.3 ps skew 64.0 ps
   CLOCK_SLEW slow func pins 13053 worst 56.6 ps over 0
   PASS scan shift through 19 chains, 11959 flops
   Verdict: EQUIVALENT (exit 0)

Before and after
----------------

======================================= ===================== =====================
Figure                                  Release 1.1           Release 1.2
======================================= ===================== =====================
Cells (placed, from the DEF)            118,564               118,936
Cell area (um2)                         14,678                14,720
Registers                               11,932                11,959
Nets routed again                       n/a                   766
Setup, SS func (ps, estimate)           +19.3                 +6.4
Setup, TT and FF func (ps, estimate)    +185.2, +239.4        +185.8, +239.9
Hold, FF and SS (ps, estimate)          +8.7, +39.4           +8.7, +39.4
Skew among clk registers, SS/TT/FF (ps) 64.1, 46.9, 43.5      64.0, 47.0, 43.6
Worst clock tree pin, SS/TT/FF (ps)     56.6, 53.5, 53.0      56.6, 53.5, 53.0
Clock tree pins                         13,026                13,053
Static drop VDD, VSS (estimate)         1.23%, 1.51%          1.23%, 1.51%
Router markers, LVS shorts and opens    0                     0
DRC beyond a stock block's rules        none                  none
Power at TT (mW, estimate)              136.7                 136.8
Wire length (um)                        1,417,742             1,426,170
======================================= ===================== =====================

The cell, placement and net figures are the sign-off's frozen check against release 1.1's final DEF. Setup and hold
are the sign-off's slack check, skew and clock slew our own checks, and the drop the sign-off's ir check. Figures that
rest on the macros' typical-only views are estimates.

The setup margin at SS falls from 19.3 to 6.4 ps. The worst path is now the C stage's victim pulse into
``u_ring_node.event_victim``, which the ECO stage took from -14.1 to +8.0 ps in its own session by resizing. Hold at
FF, the tree and the drop are as in release 1.1, and the 27 new sinks add no skew.

What failed or went unchecked:

- The sign-off's equivalence check of release 1.2 left three registers undecided, and its verdict is SIGNOFF OPEN on
  that row alone (``signoff/pending``). The equivalence checker proved the same netlist equal to the patched RTL
  (``make eco-equivalence``), but its failing case did not finish (runs record 14).
- ``signoff run --release`` was not run on release 1.2, since the open row bars it. (Runs record 16 gives the
  cause of the undecided registers and run 35, which signed release 1.2 off.)
- Release 1.1's own checks all passed. Release 1.2's scan shift, four-state reset, SLVT and trunk checks and its
  equivalence proof passed, but its skew, clock-slew, grade and idle-power checks read release 1.1's parasitics: make
  exported release 1.1's SPEF paths to the checks that ``eco-own-checks`` starts, and the command line named only
  the netlist and DEF. The timing checks failed as they must (``FAIL slow func: 929 loaded nets without parasitics
  and 237 partly annotated``), and the idle-power session stopped. The target now names release 1.2's parasitics
  outright, and those four checks were run again on run 34's database and parasitics with the same command line as
  the mended target (at 6 jobs): all passed.

  ::

     SKEW clk slow func registers 11823 latency 443.2 to 507.2 ps mean 470.3 ps skew 64.0 ps
     CLOCK_SLEW slow func pins 13053 worst 56.6 ps over 0
     GRADE slow func setup 6.4 ps hold 39.4 ps transition_violations 0
     GRADE fast func setup 239.9 ps hold 8.7 ps transition_violations 0
     IDLE_RATIO 7.2% (limit 15%, estimate)
