Grade note for l2_slice
=======================

``l2_slice`` is closed in ASAP7 at 800 MHz at the slow corner (SS, 0.63 V, 100 C) under the 15-year automotive grade. The grade only tightens the installed kit, with the four changes below, which the Specification, section Grade, derives.

Grade changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - Where it is applied
     - How it is measured
   * - Corner roles with their derates
     - Section DERATES of both mode SDCs (``constraints/func.sdc``, ``constraints/shift.sdc``), chosen by the corner role that each timing session sets. The macros take 0.90 early and 1.10 late against 0.95 and 1.05 on the other cells and nets.
     - The sign-off command's slack check, one session for each mode and corner. The flow times both of its corners in the slow role.
   * - Transition limits of 60 ps on clock paths and 90 ps on data
     - Section DESIGN RULES of both SDCs, at every corner.
     - The sign-off command's electrical check (data) and clock check (register clock pins, at TT). ``make check-clock-slew`` reads every pin of the tree at every corner and mode.
   * - Root-to-gate trunks on M6 and M7 only
     - ``flow/clock_tree.tcl``, whose trunk nets from the root buffer at ``clk`` to the seven root gates the router holds to M6 and M7.
     - ``make check-layout`` fails on trunk wire on another layer beyond the pin access.
   * - End-of-life derate
     - The slow role of both SDCs, which takes the late cell derate 6% up (1.166 on the macros).
     - The same slack check at SS. The hand-off SS Liberty is written under these derates.

Figures
-------

The figures below are release 1.4's. They come from run 62, the sign-off command's run on run 61's database, which gave SIGNOFF PASS (28 checks passed, the others not applicable), and from the own checks of run 61 (``make slice-own-checks``'s variables, pointed at the open timer's extraction of the same final DEF, whose resistances and capacitances equal those of the sign-off parasitics).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (release 1.4, runs 61 and 62)
     - SS
     - TT
     - FF
   * - Setup slack, functional mode, aged at SS (estimate)
     - +24.8 ps
     - +200.2 ps
     - +257.8 ps
   * - Hold slack, both modes, derated at FF (estimate)
     - +33.5 ps
     - +25.1 ps
     - +14.0 ps
   * - Clock skew over registers and macros, both modes
     - 76.1 ps
     - 63.9 ps
     - 58.8 ps
   * - Data pins over 90 ps, worst transition
     - 0, 84.6 ps
     - 0, 74.7 ps
     - 0, 73.6 ps
   * - Clock tree pins over 60 ps, worst transition
     - 0 of 25,007, 58.0 ps
     - 0, 53.4 ps
     - 0, 52.0 ps
   * - Trunk nets off M6 and M7
     - 0 of 15
     - 0 of 15
     - 0 of 15

Release 1.4 is release 1.3's function with the mend of the miss table, laid out anew (Specification, section Releases 1.4 and 2.1). Release 1.3 differed from release 1.2 only in the Vt implants of data cells, which the leakage ECO took higher where their slack allowed (Specification, section Release 1.3 leakage ECO). Release 1.3's figures (run 36) were +16.0, +185.4 and +239.9 ps of setup and +41.5, +27.3 and +8.7 ps of hold at SS, TT and FF, worst data transitions of 84.8, 80.2 and 78.2 ps, worst clock tree pins (the sinks alone) of 56.6, 53.5 and 53.0 ps, and 18 trunk nets on M6 and M7. The earlier releases' figures are these:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 30)
     - Release 1.2 (run 35)
   * - Setup slack at SS, functional mode (estimate)
     - +19.3 ps
     - +6.4 ps
   * - Hold slack at FF, both modes (estimate)
     - +8.7 ps
     - +8.7 ps
   * - Worst data transition (SS)
     - 82.8 ps
     - 82.8 ps
   * - Worst clock tree pin (SS)
     - 56.6 ps
     - 56.6 ps

Release 1.1's closing run before the release, run 23, had met setup and hold but left 126, 46 and 18 data pins over 90 ps and 25, 11 and 1 clock tree pins over 60 ps (worst 84.0 ps at SS). The runs records Port buffers, east band and clock leaves and Release run give the causes and the fixes.

The macros have a typical-only Liberty (0.7 V, 25 C) and no layout, so the slack figures and every arc of the hand-off Liberty that passes a macro are estimates. Transition counts and trunk layers do not depend on the macro views.

At the chip level
-----------------

To keep the grade, chip integration must:

- Time the slice with the corner roles above, each corner in a session of its own, with clocks propagated. The slice's models already hold their role's derates, on the setup and hold checks too, so the role's derates go on the chip's own cell and net delays only (``set_timing_derate -cell_delay`` and ``-net_delay``). The slice's instance keeps a cell-delay derate of 1.0 (Integration notes, section Timing model against the flat layout).
- Add the 6% end-of-life derate to the late cell derate of its own paths into and out of the slice at SS, or the port budgets no longer match the slice's aged arcs.
- Keep the transition at ``clk`` and ``ring_clk`` within 60 ps and at every other slice input within 90 ps at every corner. The model's tables stop at about 90 ps, so a slower edge is extrapolated.
- Bring ``clk`` to the slice on M6 and M7 from the chip's clock root, down to the pin's M5 stub.
- Feed both rails at the points given in the Integration notes, section Supply feed points. The slice's drop limit of 2.5% is measured inside the slice, and the chip grid's drop adds to it.
