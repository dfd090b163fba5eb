Release run (runs 28 to 30)
===========================

Run 28
------

Run 28 was the first ``make signoff`` from an empty build folder at commit 37c7438, with the port buffers of run 26 and
the grid links of run 27 together. The layout and the ECO stage ran to the end:

::

   Total         11513209       2445320           21.24%             3 /  0 / 352
   before (extracted): setup 33.6 ps, hold 1.4 ps, 23 slew and 0 capacitance misses, 6 clock nets over 55 ps,
       31 ports without a buffer
   after (extracted): setup 33.6 ps, hold 1.3 ps, 1 slew and 0 capacitance misses, 2 clock nets over 55 ps

The one slew miss left was a clock pin: ``clockgate$_904/CLK`` read 60.4 ps, on a net whose driver had been taken from
drive 4 to drive 6 and legalized further from its loads. The halfway buffers for far loads had also been put on two
clock pins, which belong to the tree and not to the slew repair. While the sign-off command ran, the disk filled with
the copied build folders of the earlier runs, and the run stopped with write errors. No figure of its sign-off is used.

Run 29
------

The ECO stage was changed to repair in up to two rounds and to keep the halfway buffers off clock pins, and was run on
run 28's routed layout. Its first try, before the clock pins were excluded, put a data buffer into the tree in the
second round, whose hold repair then added 1,304 cells; that version was not kept. With the exclusion:

::

   round 1 changed: 44 cells added, 107 nets routed again
   after round 1 (extracted): setup 33.6 ps, hold 1.3 ps, 1 slew and 0 capacitance misses, 2 clock nets over 55 ps
   clock driver gated_leaf87673: BUFx6f_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL
   round 2 changed: 0 cells added, 2 nets routed again
   after round 2 (extracted): setup 33.6 ps, hold 1.3 ps, 0 slew and 0 capacitance misses, 1 clock nets over 55 ps

The clock net left over 55 ps is driven by ``clkbuf_0_gated_leaf87348``, a buffer of drive 16 that has no larger size.

Run 30
------

Run 30 was made with ``make signoff`` from an empty build folder at commit 5c1da76, at 8 threads for the layout and 4
jobs for the sign-off command, whose run was recorded (``runs/signoff.csv``). Its layout and ECO stage repeat run 29
exactly. The own checks ran beside the sign-off command's last check (clocks) on its finished netlist and parasitics,
and ``make signoff`` ran them again after it.

::

   [INFO CTS-0901]  Latency 455.4 - 484.6 ps, skew 29.2 ps, largest slew at a register 36.6 ps, wire 62141 um
   Total         11513209       2445320           21.24%             3 /  0 / 352
   drop/VDD | 1.2256 % (at most 2.5), 8.58 mV at gated_leaf88727 (136.485, 96.93)
   drop/VSS | 1.506 % (at most 2.5), 10.5 mV at clkbuf_leaf_0_gated_leaf87738 (97.902, 225.18)
   slew/func/SS | 0 pins over; worst remap106529/C 0.08284 ns (at most 0.09)
   slew/func/TT | 26.078 ps (at most 60), u_tag_pipe.entry_same_line[19]$_DFF_P_/CLK; 0 of 11932 pins over
   figures: ... power_mw=136.71 period_ns=1.25 setup_slack_ns=0.019291 hold_slack_ns=0.00868 ...
   SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   SKEW clk slow func registers 11796 latency 443.1 to 507.2 ps mean 470.1 ps skew 64.1 ps
   CLOCK_SLEW slow func pins 13026 worst 56.6 ps over 0
   GRADE slow func setup 19.3 ps hold 39.4 ps transition_violations 0
   GRADE fast func setup 239.4 ps hold 8.7 ps transition_violations 0
   SLVT 28077 of 118564 standard cells, 23.7% (limit 28%)
   PASS SLVT share, and 18 trunk nets to 7 root gates on M6 and M7
   IDLE_RATIO 7.0% (limit 15%, estimate)

The record check is not applicable to a recording run: it wrote its 21 figures and compared none. DRC ran on 175 of
the die's 875 windows, and its 79,891 markers lie in the 15 rules that stock blocks break too. Every figure that rests
on the macros is an estimate on their typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 30
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS
   * - Setup SS / hold FF (estimate)
     - +0.0 / +11.7 ps
     - +19.3 / +8.7 ps
   * - Data pins over 90 ps, SS / TT / FF
     - 126 / 46 / 18
     - 0 / 0 / 0
   * - Clock-tree pins over 60 ps, SS (worst)
     - 25 (84.0 ps)
     - 0 (56.6 ps)
   * - Clock skew, SS / TT / FF
     - 73.2 / 63.2 / 61.9 ps
     - 64.1 / 46.9 / 43.5 ps
   * - Static drop VDD / VSS (estimate)
     - 3.13 / 6.07%
     - 1.23 / 1.51%
   * - SLVT share
     - 24.8%
     - 23.7%
   * - Power, workload at TT (estimate)
     - 137.4 mW
     - 136.7 mW
   * - Global-route congestion
     - 448
     - 352

``signoff run --release`` then ran on run 30's database with its own output folder, and gave ``SIGNOFF PASS l2_slice: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its record check compared the figures of run 30's row.
