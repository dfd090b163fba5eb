Supply grid and routing resources (runs 16 to 18)
=================================================

Cause
-----

Run 15 routed with 3 shorts and 4 spacing markers, and the sign-off found 222,341 V6 spacing markers, 10,577 M7
width markers and a static drop of 7.4% on VDD and 15.2% on VSS. All four came from the supply grid. Its M9 straps
were joined to every rail by a stack as wide as the 1.6 um strap, so the stacks took 10 to 20% of the track length
of every layer from M3 to M7 (measured afterwards by the floorplan check on run 15's floorplan):

::

   MISS supply grid takes 10.4% of the M3 track length over cells (budget 5%, worst tile 11.3%)
   MISS supply grid takes 18.3% of the M5 track length over cells (budget 5%, worst tile 19.9%)
   MISS supply grid takes 18.9% of the M7 track length over cells (budget 5%, worst tile 20.5%)

The same wide stacks carried 1.6 um M7 pads (over the 640 nm maximum width) and default via arrays between M6 and M7.
Over the macros the M8 straps, 1.6 um wide, lay across M4 supply strips of the other net, which therefore had no stack
to M9 at all.

Fix
---

The grid was redesigned from the currents (Specification, Power grid):

- Rail stacks two cuts wide with minimum-width metal on M3 to M8 (``-max_columns 2 -min_width_layers``).
- M9 straps 3.0 um wide at 8.0 um for each net, 1.0 um apart, the deck's spacing for wide M9.
- M8 spreading straps, 0.36 um wide, each centred on a rail of its own net, drawn after the grid generator
  (``flow/pdn_spread.tcl``), because the generator stops on channels when the core grid has an M8 layer parallel to
  the rails.
- Over the macros, M8 straps 0.19 um wide in the gaps between the M4 strips, one net in each gap, so that every strip
  keeps its stacks.
- A gap of 0.96 um between stacked tag and log macros, so that no pin sits at a seam.
- The repair after global routing is done again.

Run 16 (commit 5a9e101) routed with 288 markers, all on M8 and V8 (108 shorts, 50 cut spacing, 30 cut shorts, 55
minimum steps, 45 spacing), where a macro grid's M8 straps run on to the far edge of an M9 strap over the first rails
beyond the rows' halo. Run 17 (commit cc8309e) keeps the spreading straps clear of the macro grids' M8 and removes the
rail stacks under those straps; detailed routing then ended with no marker, and the sign-off's routing and LVS checks
found no short.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - Grid's share of M3 / M5 / M7 track length over cells
     - 10.4 / 18.3 / 18.9%
     - 0.4 / 1.2 / 1.3%
   * - Global-route resources (tracks)
     - 8,125,408
     - 11,721,835
   * - Global-route total congestion
     - 1,942 (repair skipped)
     - 401 (after repair)
   * - Wire length after detailed routing
     - n/r
     - 1,497,631 um
   * - Router markers after detailed routing
     - 7
     - 0
   * - Setup SS / hold FF (sign-off, both modes)
     - -106 / -21 ps
     - met / met
   * - Static drop VDD / VSS (sign-off, estimate)
     - 7.42 / 15.15%
     - 3.12 / 7.49% (run 18)

The sign-off figures of run 17 come from ``signoff run --only slack,electrical,clocks``; the drop of run 18 from
``--only slack,electrical,clocks,power,ir`` on commit 337814d. Both drops rest on the macros' typical-only views and
their full-load figures, so they are estimates.

What failed or stayed open
--------------------------

- The first ECO on run 17 repaired the whole design: it resized tens of thousands of cells, laid 62,020 nets again in
  29 minutes and left router markers, which stopped its extraction. The ECO stage now repairs only the kind of miss
  that the routed database shows, on the cells of failing paths, and keeps its extraction as annotations.
- The drop is still over 2.5%. The worst points are the tag macros on VSS (52.4 mV at ``u_tag_ram_w3``) and the
  standard cells west of them (up to 27 mV): the nearest VSS bumps lie 50 um east of the die's west edge, and the
  current reaches the tag column only over M8, whose straps must stay clear of the other net's stacks (22 to 25% of
  the layer for each net). On VDD the worst point is ``u_data_ram_w2_h1`` (21.8 mV), midway between two bump columns.
  The sign-off takes each macro's power at one node in its centre, which adds the strip-to-stack drop at that node.
- In run 18 the sign-off still read 5,874 pins over 90 ps at SS, most of them scan-enable pins at 0.32 ns: the flow's
  constraints file kept its case analysis on ``scan_en`` because the rule that removes it did not run again on an
  existing build folder. Runs from an empty build folder take the new rule.
