Grade note for l2_slice_compact
===============================

``l2_slice_compact`` is release 2.0 of ``l2_slice``, the same function and 19 macros in a die of 325.566 x 232.470 um, laid out in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C) under the 15-year automotive grade. The four grade changes of ``l2_slice`` apply to it unchanged, in the same SDCs, clock tree script and checks, and they are listed in the Grade note for l2_slice, section Grade changes.

Figures
-------

The figures below are release 2.0's, superseded by release 2.1, whose figures are in the README and in runs record 22. They come from run 41: the sign-off command's run on run 40's database, which gave SIGNOFF PASS (28 checks passed, the others not applicable), and ``make compact-own-checks`` on the same database and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (release 2.0, run 41)
     - SS
     - TT
     - FF
   * - Setup slack, functional mode, aged at SS (estimate)
     - +24.8 ps
     - +196.4 ps
     - +251.8 ps
   * - Hold slack, both modes, derated at FF (estimate)
     - +38.8 ps
     - +26.3 ps
     - +14.6 ps
   * - Clock skew, both modes
     - 73.1 ps
     - 55.4 ps
     - 47.7 ps
   * - Clock tree pins over 60 ps, worst transition
     - none of 13,221, worst 57.6 ps
     - none, worst 44.7 ps
     - none, worst 39.1 ps
   * - Data pins over 90 ps, worst transition
     - none, worst 85.6 ps
     - none, worst 82.3 ps
     - none, worst 81.7 ps

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (release 2.0, run 41)
     - Value
   * - SLVT share
     - 7.3% (8,694 of 118,437 standard cells; limit 28%)
   * - Trunk nets off M6 and M7
     - none (15 trunk nets to the 7 root gates)
   * - Idle ratio at TT 25 C (estimate)
     - 7.3% (2.00 mW idle against 27.40 mW; limit 15%)
   * - Idle ratio at SS 100 C (estimate)
     - 14.1% (3.40 mW idle against 24.05 mW; limit 15%)
   * - Standard-cell leakage at SS 100 C, idle window, spare cells included (estimate)
     - 1.870 mW, 97.1% of release 1.3's 1.926 mW (SLVT 1.473, LVT 0.167, RVT 0.231; spare cells 0.0025)

Release 1.3's figures are in the Grade note for l2_slice, section Figures.

The macros have a typical-only Liberty (0.7 V, 25 C) and no layout, so the slack figures and every arc of the hand-off Liberty that passes a macro are estimates. Transition counts, the SLVT share and trunk layers do not depend on the macro views.

At the chip level
-----------------

To keep the grade, chip integration must:

- Time the slice with the corner roles of the Grade note for l2_slice, each corner in a session of its own, with clocks propagated. The models already hold their role's derates, so the role's derates go on the chip's own cell and net delays only, and the slice's instance keeps a cell-delay derate of 1.0 (Integration notes, section Timing model against the flat layout).
- Add the 6% end-of-life derate to the late cell derate of its own paths into and out of the slice at SS.
- Keep the transition at ``clk`` and ``ring_clk`` within 60 ps and at every other slice input within 90 ps at every corner. The model's tables stop at about 90 ps.
- Bring ``clk`` to the slice on M6 and M7 from the chip's clock root, down to the pin's M5 stub at x 171.66 um on the south edge.
- Feed both rails at the derivative's own points (Integration notes, section Release 2.0 (l2_slice_compact)), not at release 1.3's. The drop limit of 2.5% is measured inside the slice, and the chip grid's drop adds to it.
