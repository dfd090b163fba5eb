Supply-grid links beside the macros (run 27)
============================================

Cause
-----

Run 23 read a static drop of 3.13% on VDD and 6.07% on VSS. Three grids had been tried (runs 15, 18 and 23). Reading
the sign-off's current and voltage files of run 23 showed that the limit lay in how the macro grids meet the rest of
the mesh, not in the strap sizes:

::

   u_tag_pipe.u_tag_ram_w3.u_macro,VSS,M1,21.9770,223.3920,0.042485
   u_tag_pipe.u_tag_ram_w3.u_macro,VDD,M1,21.9770,223.7760,0.694523
   u_data_banks.u_data_ram_w0_h0.u_macro,VSS,M1,66.1010,98.4960,0.004462

The tag macros read 16 to 42 mV on VSS but 5.5 mV on VDD, while the data macros, at four times their power, read under
5 mV on VSS. The tag column's VDD strap on M9 lies under a VDD bump, but its only VSS strap (x 19.0 um) has no bump
point, since the VSS bumps stand at x = 0 and 50 um. A macro grid's M8 straps join only the M9 straps over the macro:
the grid generator places no via on an M9 strap whose middle lies outside the macro, and the spreading straps kept
clear of the macro straps. Within a macro row the tag column's VSS current therefore ran along its one M9 strap, up to
8.2 mA and about 70 um, to the corridor between the macro rows, where the spreading straps cross it. The data macro
that set the VDD figure sits midway between two VDD bump columns and had the same path.

Fix
---

Each side of a macro is joined to the spreading straps beside it through a shared M9 strap outside the macro
(``flow/pdn_spread.tcl``). The macro's M8 straps run onto the near part of the shared strap and the spreading straps
start 0.3 um further on, each with its own vias. A shared strap joins one net only, so the nets take turns in bands of
about 8 um, in opposite order on the two sides of a macro, and a channel between two macros gets both nets at every
height. No link reaches more than 6 um past the macro. Rail stacks under the longer macro straps, and stacks that the
grid generator placed off the middle of a shared strap, are removed, and the script stops if a rail is left without a
stack. The M9 straps and the bump points are unchanged.

The first layout of the change ended detailed routing with 236 V8 markers, where off-centre rail stacks on the shared
straps met the new vias. Removing those stacks took the router to no marker.

Run
---

Run 27 was made on run 24's flow with the new grid, at 4 threads:

::

   [INFO FLW-0951] pdn: 228 macro links, 1963 macro straps changed
   pdn_spread: VSS 752 M8 straps, 3812 vias to M9
   Total         11512533       2441718           21.21%             2 /  0 / 378
   before (extracted): setup 29.5 ps, hold 6.3 ps, 5 slew and 0 capacitance misses
   drop/VDD: 1.622 % (at most 2.5), 11.4 mV at clkbuf_2_1_0__015141_ (136.566, 96.93)
   drop/VSS: 1.5913 % (at most 2.5), 11.1 mV at rebuffer72219 (84.942, 239.76)

The sign-off's ir, routing, LVS and DRC checks passed on it (DRC on its 175 sampled windows, no rule beyond a stock
block's); its slack check passed (setup +29.5 ps, hold +13.1 ps). The floorplan check read the grid's share of M3 to
M7 tracks at 0.4 to 1.7%, and both its failing cases still fail. The electrical check failed on the port buffer of
``cl_req_data[77]``, which run 26 mended. The drop figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 27
   * - Static drop VDD (estimate)
     - 3.13% (21.9 mV)
     - 1.62% (11.4 mV)
   * - Static drop VSS (estimate)
     - 6.07% (42.5 mV)
     - 1.59% (11.1 mV)
   * - Worst macro, either rail
     - 42.5 mV (tag way 3, VSS)
     - 7.5 mV (check way 2, VDD)
   * - Global-route congestion
     - 448
     - 378

Not checked: the rail-stack guard of the script (a rail left without a stack) stopped a bad variant during the work,
but it has no failing case under ``tests/cases``. The west side of the tag column is not linked, since its nearest VSS
strap lies beyond the 6 um reach.
