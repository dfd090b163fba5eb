First whole sign-off run
========================

Run 15 is run 13 of the region record with the route repair after detailed routing, on the RTL and scripts of commit
c811458 (scripts) and 5f9d747 (route repair), built by ``make layout`` at 8 threads in a scratch copy of the tree.
The sign-off command then ran on its final DEF and GDS with ``-j 4`` (``signoff run signoff/l2_slice.toml``). It is
the first run that reached a GDS, and the figures below are its own. Every figure that touches a macro rests on the
abstract SRAM views and is an estimate.

Layout
------

- Global routing finished with a total congestion of 1,942 and one gcell edge one track short.
- Detailed routing left 10 violations, and three rounds of the route repair left 7: four spacing markers where an
  M4 pin of a stacked tag or log macro sits on the seam with its neighbour, and three shorts between signal nets, two at
  the mouth of the half-1 way-mux channel (x 242 to 244 um, y 141 and 154 um, on M6 and M2) and one at the log
  column's pin edge (x 294 um, y 153 um, on M4). Gaps between the stacked macros moved the
  placement and put global routing back into overflow (runs 14a and 14b), and ripping up the neighbours of each
  violation made them grow from 13 to 69.
- The flow's final report and the ECO stage could not extract the layout because of the three shorts, so the ECO
  stage left the routed database as it was (its summary says so) and no hand-off view was written.

Sign-off
--------

The verdict was SIGNOFF FAIL: besides the misses below, ten checks failed only on stale rows of the pending list,
which are now removed. Passing on the layout: lock, design, bench (13 items), coverage (99.4% of lines and branches),
mutants, size, structure, equiv, rtl, crossings (six items; the seventh was a stale shift-mode entry, now removed),
placement, grid, macros, antenna, gatesim, power, corners, parasitics, sdc, constrained, exceptions, goals. Main
figures: 56,243 synthesized cells, die 84,529 um2, core 83,050 um2, 14,217 um2 of standard cells, 1.65 m of signal
wire, 134.9 mW at the typical corner on the workload (macro power from the estimate).

Failing, each now a row in ``signoff/pending``::

    fail setup/func/SS: -0.10645 ns (at least 0), u_hazard_ctrl.forward_half1[0]$_SDFF_PP1_/QN to
         u_data_banks.w_check[4]$_DFFE_PP_/D; 304 of 28181 endpoints miss, by 8.645 ns in all
    fail hold/func/FF: -0.021349 ns (at least 0), u_data_banks.mu_vict_data[190]$_DFFE_PP_/QN to
         u_data_banks.victim_upper[191]$_DFFE_PP_/SI; 11 of 28143 endpoints miss, by 0.0722 ns in all
    fail slew/func/SS: 6131 pins over; worst log_awsize[1] 0.6703 ns (at most 0.09)
    fail drop/VDD: 7.4209 % (at most 2.5), 51.9 mV at u_data_banks.u_data_ram_w2_h1.u_macro
    fail drop/VSS: 15.15 % (at most 2.5), 106 mV at u_tag_pipe.u_tag_ram_w3.u_macro
    fail shorts: 3 shorts: _031849_ to net77010, net28603 to net79067, _012369_ to net76237
    fail slew/func/TT: 64.377 ps (at most 60), u_data_banks.c_raw_half1[151]$_DFFE_PP_/CLK; 4 of 11932 pins over
    fail rule/M7.W.2: 10577 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 222341 of 'Min. spacing between V6 : 45nm'
    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'

Causes
------

- Setup: the worst path runs from the forwarding select through the forwarding mux, a SEC-DED syndrome tree, the
  correction, the merge and the re-encode into ``w_check`` (about 1.1 ns of logic after a 518 ps clock arrival).
  The repair after global routing is skipped (run 13) and the ECO could not run, so nothing mended it after the
  tree. The RTL change that would take it off the clock is to encode the merged word's check bits in the W stage
  from the C register, with the forwarded check row taken from that encoder, so that the C stage ends at the merge.
- Hold: 11 scan-data inputs (SI) in the east band at the fast corner, which the skipped repair would have buffered.
- Slew: the constant AXI4 outputs are driven by tie cells straight to their ports (670 ps at 5 fF), and the repair
  that would have fixed the other 6,100 pins after global routing was skipped.
- Drop: the macros' M4 supply pins are reached by the M8 straps over the macros only in part (the placement record
  already found 69% of tag way 0's VDD pin unjoined), so each macro's 1.5 to 6 mW flows through a few vias.
- Shorts: see Layout above.
- DRC: the supply grid's via arrays between M6 and M7 stand closer than V6 spacing allows, and some M7 grid shapes
  are wider than M7's 640 nm maximum; both are grid settings (cut pitch and strap width) to be held to the deck.

The project's own checks on the same database (``make -k own-checks``): the scan shift through all 19 chains
(11,932 flops) and the four-state reset run pass; the SLVT share is 16.6% and the 14 trunk nets to the seven root
gates lie on M6 and M7; clock skew among the ``clk`` registers is 709 ps at the slow corner (latency 462 to 1,172 ps,
the stock tree builder does not balance the 1,075 gated branches), and 17 clock-tree pins are over 60 ps at the slow
corner (worst 82.6 ps).
