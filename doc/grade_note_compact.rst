Grade note for l2_slice_compact
===============================

``l2_slice_compact`` is the cost-down derivative of ``l2_slice`` (releases 2.0 and 2.1), the same function and 19 macros in a die of 325.566 x 232.470 um, laid out in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C) under the 15-year automotive grade. The four grade changes of ``l2_slice`` apply to it unchanged, in the same SDCs, clock tree script and checks, and they are listed in the Grade note for l2_slice, section Grade changes.

Figures
-------

The figures below are release 2.1's. They come from run 59, the sign-off command's run on run 58's database, which gave SIGNOFF PASS (28 checks passed, the others not applicable), and from the own checks of run 58 (``make compact-own-checks``'s variables, pointed at the open timer's extraction of the same final DEF, whose resistances and capacitances equal those of the sign-off parasitics). Release 2.0's are in runs record 20.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (release 2.1, runs 58 and 59)
     - SS
     - TT
     - FF
   * - Setup slack, functional mode, aged at SS (estimate)
     - +21.8 ps
     - +196.3 ps
     - +258.4 ps
   * - Hold slack, both modes, derated at FF (estimate)
     - +35.5 ps
     - +22.5 ps
     - +12.8 ps
   * - Clock skew over registers and macros, both modes
     - 67.5 ps
     - 52.2 ps
     - 46.1 ps
   * - Clock tree pins over 60 ps, worst transition
     - none of 22,905, worst 54.6 ps
     - none, worst 48.2 ps
     - none, worst 47.8 ps
   * - Data pins over 90 ps, worst transition
     - none, worst 84.6 ps
     - none, worst 74.8 ps
     - none, worst 72.9 ps

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (release 2.1, run 58)
     - Value
   * - SLVT share
     - 6.7% (8,151 of 121,230 standard cells; limit 28%)
   * - Trunk nets off M6 and M7
     - none (18 trunk nets)
   * - Idle ratio at TT 25 C and SS 100 C (estimate)
     - 7.2% and 13.7% (limit 15%)
   * - Standard-cell leakage at SS 100 C, idle window, spare cells included (estimate)
     - 1.832 mW, 95.1% of release 1.3's 1.926 mW

Release 1.3's figures are in the Grade note for l2_slice, section Figures.

The macros have a typical-only Liberty (0.7 V, 25 C) and no layout, so the slack figures and every arc of the hand-off Liberty that passes a macro are estimates. Transition counts, the SLVT share and trunk layers do not depend on the macro views.

At the chip level
-----------------

To keep the grade, chip integration must:

- Time the slice with the corner roles of the Grade note for l2_slice, each corner in a session of its own, with clocks propagated. The models already hold their role's derates, so the role's derates go on the chip's own cell and net delays only, and the slice's instance keeps a cell-delay derate of 1.0 (Integration notes, section Timing model against the flat layout).
- Add the 6% end-of-life derate to the late cell derate of its own paths into and out of the slice at SS.
- Keep the transition at ``clk`` and ``ring_clk`` within 60 ps and at every other slice input within 90 ps at every corner. The model's tables stop at about 90 ps.
- Bring ``clk`` to the slice on M6 and M7 from the chip's clock root, down to the pin's M5 stub at x 131.72 um on the south edge (release 2.1).
- Feed both rails at the derivative's own points (Integration notes, section Release 2.1 (l2_slice_compact)), not at release 1.4's. The drop limit of 2.5% is measured inside the slice, and the chip grid's drop adds to it.
