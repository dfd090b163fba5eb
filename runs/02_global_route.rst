Global route: the way-mux channel of the second half
====================================================

Every run since the clock tree stopped in global routing, with the worst crowding at the way-mux channel of data half
1, where it opens into the bus corridor. The placed estimate had already shown 396 gcell edges short there, west of
the log column. The channel is 18 um wide between two data macros whose 800-odd pins face each other, and it also
carries the buses to the log column and the east side.

Runs
----

- Run 1 (corridor 20 um, density 0.55, the platform's layer adjustment of 0.25) reached 55,033 of total congestion,
  3,272 nets against 3,053 tracks across the corridor of half 1.
- Run 2 widened the corridor to 30 um. The placer filled the extra room with logic, and the total rose to 134,653, now
  in the bottom row's channel. We took the corridor back to 20 um.
- Run 3 lowered the placement density to 0.45 and the adjustment on M5 to M7, which hold no cell pins, to 0.15. The
  total fell to 42,412, with 1,481 nets against 1,433 tracks at the mouth of the top row's channel.
- Run 4 widened that channel by 6 um and set M5 to M7 to 0.10. The total fell to 14,935, with 16 gcell edges still
  short (0.2 tracks a crowded gcell), 3,424 nets against 3,402 tracks.
- Run 5 set M2 to M4 to 0.20 in the router's settings. The capacity the router reported did not change, so the line
  was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - M3 congestion
     - M6 congestion
     - Total congestion
   * - 1
     - as placed
     - 11,681
     - 10,537
     - 55,033
   * - 2
     - corridor 30 um
     - n/r
     - n/r
     - 134,653
   * - 3
     - density 0.45, M5 to M7 at 0.15
     - 11,516
     - 7,477
     - 42,412
   * - 4
     - channel +6 um, M5 to M7 at 0.10
     - 4,780
     - 1,713
     - 14,935

Run 6 lowered the density to 0.40 and the total rose to 33,931 (3,384 nets against 3,197 tracks at the same mouth),
so the density is back at 0.45, the setting of run 4. Timing after the tree stayed at +3.5 ps of setup and +14.8 ps of hold in runs 1, 2
and 4. In run 3 it fell to -24.3 ps (TNS -510 ps), before the channel was widened.

Open
----

No run has reached detailed routing, so there is no DRC count, routed timing, GDS or hand-off view yet, and the whole
sign-off run has not been made. The next steps, if density alone does not clear the channel, are a wider core (the
spare width is down to 38 um against the 36 um that the floorplan script keeps for the tag logic and the east band)
or moving part of the way mux of half 1 into the corridor with a region.
