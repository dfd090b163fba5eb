Closing run (run 23)
====================

Run 23 was made with ``make signoff`` from an empty build folder at commit 6deef40: synthesis to the final GDS, the
ECO stage, the hand-off views, the whole sign-off command with ``--record`` (``runs/signoff.csv``) and the project's own
checks. The layout took 6 minutes to the routed database and the ECO stage 5 more at 8 threads; the sign-off command
ran with 4 jobs. Figures that rest on the macros' typical-only views are estimates.

What changed since run 22
-------------------------

- The ECO stage reads setup and hold again after its slew repair. On run 22 that repair cut the sign-off's slew
  misses at SS from 259 to 150 pins but took setup from +44.6 ps to -123.5 ps on the fill buffer's input paths, which
  it had not read again.
- Each constant output's buffer is placed by its port.

Run 22 had moved signal routing off M1 (``MIN_ROUTING_LAYER = M2``): router wires on M1 had widened cell pins beside
their V0 cuts, the two V0.M1.AUX.3 markers of runs 15 and 18.

Layout
------

::

   [INFO CTS-0901]  Latency 463.5 - 494.0 ps, skew 30.6 ps, largest slew at a register 36.5 ps, wire 62912 um
   Total         11508109       2544399           22.11%             3 /  2 / 448
   [INFO DRT-0199]   Number of violations = 0.
   before (extracted): setup -0.3 ps, hold 7.2 ps, 344 slew and 0 capacitance misses
   changed: 307 cells added, 2091 nets routed again
   after (extracted): setup -4.1 ps, hold 10.0 ps, 259 slew and 0 capacitance misses

The ECO stage's own session reads setup a few ps lower than the sign-off: on run 22 it read +34.3 ps where the
sign-off read +44.6 ps.

Sign-off
--------

::

   PASS  slack        (every setup, hold and port item; 36 of 38 items, the two others the stale pending rows)
   FAIL  electrical   6 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cl_req_data[96]
           fail slew/func/SS: 126 pins over; worst log_awid[3] 0.1934 ns (at most 0.09)
   OPEN  ir           fail drop/VDD: 3.1311 % (at most 2.5), 21.9 mV at u_data_banks.u_data_ram_w2_h1.u_macro
                      fail drop/VSS: 6.0693 % (at most 2.5), 42.5 mV at u_tag_pipe.u_tag_ram_w3.u_macro
   OPEN  clocks       fail slew/func/TT: 66.02 ps (at most 60), u_data_banks.victim_upper[245]$_DFFE_PP_/CLK; 7 of 11932 pins over
   figures: ... power_mw=137.44 period_ns=1.25 setup_slack_ns=6e-06 hold_slack_ns=0.011713 ...
   SIGNOFF FAIL l2_slice (not signed off): 20 passed; failed: routing, drc, lvs, slack, electrical, record;
                open: ir, clocks

The slack, routing, DRC, LVS and record checks failed only on rows of the pending list that they found closed (the
run-15 rows of setup, hold, shorts, seam markers, the three DRC rules and the missing record); those rows are removed.
The port without a buffer was not yet in the list, and is now. Lock was not applicable in the run's worktree, which
has no lock folder beside it; ``signoff run --only lock`` in the project's own checkout passes.

Own checks
----------

``make -k own-checks`` on the sign-off command's netlist and parasitics of run 23:

::

   PASS scan shift through 19 chains, 11932 flops
   PASS no control output unknown after reset, 15 outputs
   SKEW clk slow func registers 11796 latency 455.8 to 529.0 ps mean 484.3 ps skew 73.2 ps
   SKEW clk typical func registers 11796 latency 340.2 to 403.4 ps mean 364.1 ps skew 63.2 ps
   SKEW clk fast func registers 11796 latency 288.2 to 350.1 ps mean 312.1 ps skew 61.9 ps
   PASS clock skew at most 80 ps (every corner and mode)
   CLOCK_SLEW slow func pins 13026 worst 84.0 ps over 25
   CLOCK_SLEW typical func pins 13026 worst 66.0 ps over 11
   CLOCK_SLEW fast func pins 13026 worst 62.0 ps over 1
   GRADE slow func setup 0.0 ps hold 37.9 ps transition_violations 126
   GRADE typical func setup 200.5 ps hold 27.7 ps transition_violations 46
   GRADE fast func setup 254.3 ps hold 11.7 ps transition_violations 18
   SLVT 30259 of 122078 standard cells, 24.8% (limit 28%)
   PASS SLVT share, and 17 trunk nets to 7 root gates on M6 and M7
   workload  standard cells 29.750 mW, macros 36.400 mW (estimate)
   idle      standard cells 2.141 mW, macros 2.450 mW (estimate)
   IDLE_RATIO 7.2% (limit 15%, estimate)

The shift mode reads the same skew, clock slew and hold, and setup of +433.7, +740.5 and +875.9 ps. The own checks ran
beside the sign-off command's last checks on its finished netlist and parasitics, not after it as ``make signoff``
orders them, to save time; their inputs were the same files.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 23
   * - Setup SS, func (estimate)
     - -106 ps
     - 0.0 ps (met)
   * - Hold FF (estimate)
     - -21 ps
     - +11.7 ps
   * - Data pins over 90 ps at SS
     - 6,131
     - 126
   * - Router markers, LVS shorts
     - 7, 3
     - 0, 0
   * - DRC beyond a stock block's
     - 232,920 markers in 3 rules
     - none
   * - Static drop VDD / VSS (estimate)
     - 7.42 / 15.15%
     - 3.13 / 6.07%
   * - Clock skew, slow corner
     - 126 ps
     - 73.2 ps
   * - Clock tree pins over 60 ps, slow corner
     - 17 (82.6 ps)
     - 25 (84.0 ps)

What stays open
---------------

- Static drop (three grids tried). The tag column lies midway between the VSS bump columns at x = 0 and 50 um and is
  fed only over M8, whose straps must keep clear of the other net's rail stacks; the sign-off takes each macro's power
  at one node in its centre. On VDD the worst point is a data macro midway between two bump columns.
- Data transition. The east-edge ports beside the log column have no rows by their pins, so their drivers stand west
  of the column behind about 35 um of wire over the macros. The 64 constant outputs share one tie net of 64 buffers.
  A strip of rows between the log column and the east edge for the port buffers, and one tie cell for each constant
  output, were not tried.
- ``cl_req_data[96]`` meets logic with no port buffer; not yet traced.
- Clock transition: 25 tree pins over 60 ps at SS, 11 at TT and 1 at FF, and 7 register clock pins at 66.0 ps at TT
  by the sign-off. They are gated leaf nets of the fill and victim words in the east band: the parts are cut at 12 um
  on placement estimates, and their routed wires run longer. A smaller part or a buffer of drive 6 for each part was
  not tried.
- The idle ratio rose from 4.9% (run 15) to 7.2% with the part buffers of the gated groups, which run in the idle
  cycles too. It stays under the 15% limit.
