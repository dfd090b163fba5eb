Port buffers, east band and clock leaves (runs 24 to 26)
========================================================

Cause
-----

Run 23 left 126 data pins over 90 ps at the slow corner and 25 clock-tree pins over 60 ps. Reading its final database
showed one cause behind most of them. The constant outputs' buffers had been inserted by their ports on the east edge,
yet stood 35 um west and 28 um south of them, below the log column:

::

   log_awid[3] OUTPUT pin @343.95,124.896: tie_port_buffer69163 (BUFx2_ASAP7_75t_R) @307.53,96.93
   log_wdata[128] OUTPUT pin @343.95,158.4: load_slew155773 (BUFx5_ASAP7_75t_SL) @314.982,96.66
   gated_leaf85595 (BUFx4_ASAP7_75t_SL) @332.64,237.06 from clockgate$_337 (ICGx3_ASAP7_75t_SL) @286.416,236.79

The east band between the log column and the east edge held little logic (50 to 110 um2 of cells in each 20 um of
height, against 326 um2 of rows), so room was not the cause. A buffer of run 23's placement, moved back to its port and
legalized again, landed at (328.86, 100.98) with the placement regions in place and stayed at (341.0, 124.7) with them
removed. The legalizer keeps every cell that is not in a region's group out of the region's area, so the east-band
region, which holds the fill and victim words, pushed the port buffers, the slew-repair buffers of those words and
their clock gates out of the band, behind the log macros.

The input ``cl_req_data[96]`` met an AO32 with no buffer between. Tracing it through the stage databases showed the
buffer gone already after global placement, whose timing-driven repair runs on the real netlist in its last
iterations.

Fix
---

- The regions are released once global placement has put the registers in place (run 24). The legalizer and every
  later repair may then use the east band and the corrector channel.
- After global placement every signal port is checked for a buffer between it and the logic, and a missing one is put
  back by its port (163 in run 24).
- The ECO stage takes the driver of each routed clock net with a pin over 55 ps at the slow corner one size up, and
  buffers halfway a load that sits over 25 um from its driver and over the slew limit (run 25).
- Run 25's sign-off found ``cl_req_data[77]`` bare again: the setup repair after legalization had taken its buffer out
  in favour of a NAND2. The input port buffers are therefore kept from the later repairs, and the ECO stage checks
  every port again and restores what is missing (run 26).

Run 26's first attempt kept the output port buffers as well. Their sizes were then fixed at global placement, before
the slew repair could size them for the wire to the port, and the ECO stage read 527 slew misses, most of them on
``mu_vict_data`` and ``log_wdata``. Only the input buffers are kept now.

Runs
----

::

   run 24  [INFO CTS-0901]  Latency 472.5 - 502.9 ps, skew 30.4 ps, largest slew at a register 36.5 ps
   run 24  Total         11508053       2461909           21.39%             2 /  0 / 362
   run 24  ECO   before (extracted): setup 26.7 ps, hold 11.8 ps, 6 slew and 0 capacitance misses
   run 24  sign-off  rebuffer114073/A   0.090000    0.098042   -0.008042 (VIOLATED)
   run 24  own check  CLOCK_SLEW slow func pins 13026 worst 62.1 ps over 6
   run 25  ECO   clock driver gated_leaf88101: BUFx4_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL
   run 25  ECO   after (extracted): setup 26.7 ps, hold 5.6 ps, 0 slew and 0 capacitance misses, 0 clock nets over 55 ps
   run 25  sign-off  fail port_buffers: 1 ports meet logic with no buffer or pad between: cl_req_data[77]
   run 26  [INFO FLW-0963] 696 input port buffers kept from the later repairs
   run 26  ECO   before (extracted): setup 12.5 ps, hold 12.8 ps, 9 slew and 0 capacitance misses, 3 clock nets
           over 55 ps, 24 ports without a buffer
   run 26  ECO   after (extracted): setup 12.3 ps, hold 12.5 ps, 0 slew and 0 capacitance misses, 0 clock nets over
           55 ps

Run 24 ran the sign-off's slack and electrical checks and the clock-slew check. Run 25 ran the whole sign-off command,
not recorded, and every own check. Run 26 ran the sign-off's slack and electrical checks. The sign-off's extraction
read the upsized leaf nets 3.5 to 4.5 ps slower than the ECO stage's own (62.0 against 58.5 ps at
``clockgate$_883/CLK`` in run 24), which the 55 ps threshold of the ECO stage covers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
     - Run 25
     - Run 26
   * - Data pins over 90 ps, SS / TT / FF (func)
     - 126 / 46 / 18
     - 1 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Ports without a buffer
     - 1
     - n/r
     - 1
     - 0
   * - Clock-tree pins over 60 ps, SS (worst)
     - 25 (84.0 ps)
     - 6 (62.1 ps)
     - 0 (55.8 ps)
     - n/r
   * - Clock-tree pins over 60 ps, TT (worst)
     - 11 (66.0 ps)
     - 0 (50.8 ps)
     - 0 (50.8 ps)
     - n/r
   * - Clock skew, SS / TT / FF
     - 73.2 / 63.2 / 61.9 ps
     - n/r
     - 55.3 / 40.1 / 40.2 ps
     - n/r
   * - Setup SS, sign-off (estimate)
     - +0.0 ps
     - +30.1 ps
     - +30.1 ps
     - +21.1 ps
   * - Hold FF, sign-off (estimate)
     - +11.7 ps
     - +14.1 ps
     - +6.7 ps
     - +13.7 ps
   * - Global-route congestion
     - 448
     - 362
     - 362
     - n/r

Run 25's own checks also read the grade timing met at every corner and mode with no transition miss, and 22.7% SLVT
cells. The static drop did not change (3.12% VDD, 6.07% VSS in run 25).
