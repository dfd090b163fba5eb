Timing checks against the sign-off
==================================

The project's timing checks time the routed ``l2_slice`` in one openroad session for each corner and mode, from
the final DEF and the sign-off's extracted parasitics. ``check-skew`` holds the register skew of each clock to 80 ps,
``check-clock-slew`` each clock-tree pin to 60 ps, and ``check-grade`` reads setup, hold and transition. On run 15
they read 709 ps of ``clk`` skew, -377 ps of setup at SS and -236 ps of hold at FF, where the sign-off read -106 and
-21 ps. We ran them again on run 15's DEF and the sign-off's SPEF files, for example::

   make check-skew SIGNOFF_OUT=<run 15 sign-off> CHECK_DEF=<run 15 final DEF> CHECK_OUT=build/after

and read one register's clock path and one failing path in both sessions beside the sign-off's reports.

Causes
------

Two faults were in our session, and one in the skew measure.

The SDC takes the port delays from the registers' mean clock arrival through the sign-off's helper, which adds a
``-reference_pin`` only once ``::clock_tree_built`` is set and the tree is propagated. Our session read the SDC
before the parasitics and before ``set_propagated_clock``, and did not set that variable. The ports therefore counted
from the ideal clock edge, about 440 ps ahead of the registers at SS. The worst setup path at SS was an output::

   before    0.0 1250.0   clock network delay (propagated)
          -680.0  530.0   output external delay
                 -377.3   slack (VIOLATED)
   after     0.7 1739.8 ^ u_data_banks.a_data[187]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
          -680.0 1019.8   output external delay
                  112.5   slack (MET)

The sign-off's SDC as read at SS names the same reference pin, for example ``set_input_delay 0.000000 -clock
[get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_data_banks.a_data[187]$_DFFE_PP_/CLK}]``, and its
``output_setup/func/SS`` item reads 0.11247 ns on that path. The hold path at SS from ``scan_in[3]`` moved from -311.3
to +81.8 ps.

The platform's SEQ files give the ICG's falling CLK to GCLK arc the condition ``(ENA) + (!ENA * SE)``. Where
constants make that condition true, the timer disables the unconditioned rising arc beside it, so no rising edge
passes the gate. ``u_cg_free`` has its ENA tied high, and in shift mode ``scan_en`` holds SE of all gates at 1::

   u_cg_free.u_cell CLK GCLK constant ENA=1 SE=0                                  (report_disabled_edges)
   before  (clk v) r ---:--- f 1077.12:1171.73     u_hazard_ctrl.forward_half0[0]$_SDFF_PP1_/CLK
   after   (clk ^) r 436.51:529.80 f ---:---

The registers behind such a gate were untimed, and the skew script took their falling-edge arrival instead, half a
period (625 ps) late. That made the latest latency 1,172 ps and the skew 709 ps, and in shift mode all gated
registers read over 5,000 ps. The sign-off reads its own copies of the SEQ files, in which that condition is blank.

With both mended, the late arrivals at SS spread over 134.7 ps and the midpoints between early and late arrival over
125.8 ps, which is the sign-off's ``clock_skew_ns`` (0.12579). Its ``clock_latency_ns`` (0.4414) is the mean
midpoint at SS. The skew check now measures the midpoint.

Two suspects were ruled out:

- Annotation. ``report_parasitic_annotation`` finds 487 drivers without parasitics in each session, and none of
  them has a load (482 full-adder CON outputs and the five unread ``cl_req_addr`` ports). The sign-off counts 0 of
  115,730 loaded nets without parasitics.
- Derates. Our old session already set ``SIGNOFF_ROLE`` to slow, typical and fast, as the sign-off does. The
  sign-off's SDC as read holds the role derates that the constraints intend: 1.113 late on cells at SS, 1.092 late on
  clock cells at FF, 0.95 early on the other cells and nets, and 0.90 early and 1.10 (1.166 at SS) late on the
  macros. No constraint fault was found, and the SDC files are unchanged.

Fix
---

- The session reads the corner libraries of ``flow/libraries.tcl``, then the parasitics, then the SDC with
  ``::clock_tree_built`` and the sign-off's ``SIGNOFF_CORNER``, ``SIGNOFF_ROLE`` and ``SIGNOFF_MODE`` as Tcl and
  environment variables. It propagates the clocks, sets on-chip variation with recovery, removal and gating checks,
  and reads the parasitics again, because the SDC's port loads come after the timer has reduced the wires for the
  mean arrival.
- ``flow/libraries.tcl`` reads each SEQ file through a copy under ``build/liberty`` with the ICG condition blanked.
- A register's latency is the midpoint of its rising-edge arrivals. A register that no rising edge reaches fails the
  skew check instead of being measured on the falling edge.
- A loaded net without parasitics fails the session. Each of the three checks prints an ``ANNOTATION`` line, lists
  up to ten nets without parasitics and fails with ``FAIL CORNER MODE: N loaded nets without parasitics`` before it
  measures anything. The self-tests show this on ``tests/cases/missing_nets.spef``, which holds only the ``clk``
  port's net, so that 115,729 loaded nets go without parasitics.

Results
-------

Run 15, before (scripts of e4a5212) and after the fix, against the sign-off's figures. Skew and latency are of
``clk`` (before the late arrival, after the midpoint, with the mean in parentheses). A path that touches a macro
rests on the abstract SRAM views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Skew before (ps)
     - Skew after (ps)
     - Latency before (ps)
     - Latency after (ps)
     - Setup before / after (ps)
     - Hold before / after (ps)
     - Sign-off setup / hold (ps)
   * - SS func
     - 709.2
     - 125.8
     - 462.5 to 1,171.7
     - 417.2 to 543.0 (441.4)
     - -377.3 / -106.5
     - -367.5 / +15.9
     - -106.5 / +15.9
   * - SS shift
     - 126.7
     - 125.8
     - 5,472.8 to 5,599.5
     - 417.2 to 543.0 (441.4)
     - +4,959.5 / +446.1
     - -121.2 / +15.9
     - +446.1 / +15.9
   * - TT func
     - 683.2
     - 94.8
     - 324.7 to 1,007.9
     - 297.9 to 392.7 (319.6)
     - -77.8 / +141.4
     - -260.7 / +8.3
     - +141.4 / +8.3
   * - TT shift
     - 111.1
     - 94.8
     - 5,329.8 to 5,440.9
     - 297.9 to 392.7 (319.6)
     - +5,150.3 / +744.8
     - -78.2 / +8.3
     - +744.8 / +8.3
   * - FF func
     - 672.7
     - 85.2
     - 266.9 to 939.6
     - 240.7 to 325.8 (262.6)
     - +39.3 / +211.9
     - -236.4 / -21.3
     - +211.9 / -21.3
   * - FF shift
     - 102.9
     - 85.2
     - 5,270.7 to 5,373.5
     - 240.7 to 325.8 (262.6)
     - +5,242.4 / +884.2
     - -69.0 / -21.3
     - +884.2 / -21.3

The ``ring_clk`` skew in shift mode fell from about 5,000 ps to 3.8 ps (SS), 5.4 ps (TT) and 6.0 ps (FF). The
clock-tree transition and the transition counts did not change (82.6 ps at ``clockgate$_335/CLK`` with 17 pins over
60 ps at SS, 11 pins at TT and FF, and 6,131, 2,955 and 1,688 transition misses).

The checks still fail on run 15, now on the sign-off's misses: setup at SS in func mode, hold at FF, the
transitions, and clock skew over 80 ps at every corner, which the sign-off does not bound. A session now takes
about five minutes in place of 80 s, with two reads of the SPEF and the SDC's mean-arrival search. With four
sessions at a time, ``check-skew`` took 428 s, ``check-clock-slew`` 356 s and ``check-grade`` 505 s. All twelve
self-tests of ``make own-checks-selftest`` passed on run 15's data, in 18 minutes.

One library list
----------------

The layout checks, the drop estimate, the placed timing, the ECO stage and the timing checks now load the list of
``flow/libraries.tcl``. The sign-off's session scripts of run 15 list the same platform files (AO, INVBUF, OA and
SIMPLE for RVT, LVT and SLVT, and the four macro views), and the SEQ files from a separate folder. Those differ
from the platform's only in the blanked condition, one line for each of the ten ICG cells of a file, and our nine
copies are equal to them byte for byte. The sign-off reads SEQ before SIMPLE, which changes nothing. The placed
timing and the ECO stage had also read the platform's DFFHQN*V2X views, which no cell of the netlist uses. Run by
the layout tool on run 15's placed and final databases, the reports of the placed timing, the layout checks, the
drop estimate and the ECO stage's first state were the same before and after.

Not checked
-----------

- The ECO repair and the hand-off views were not run with the new list, since run 15's layout cannot be extracted.
  ``flow/handoff.tcl`` still reads the corner files by a pattern of its own.
- On run 15 the skew, clock-slew and grade checks fail without their SDC bad inputs too, so those three self-tests
  show the message but not that the bad input caused it. The skew case does move the figure, to 150.4 ps at TT
  against 94.8 ps without it.
