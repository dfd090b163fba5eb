Clock tree (runs 18 to 22)
==========================

Cause
-----

With the measurement settled (runs record Timing checks against the sign-off), run 15's tree had 126 ps of skew among
the ``clk`` registers at the slow corner and 17 tree pins over 60 ps. Reading the tree of run 20 at the slow corner
with placement estimates showed where the slew came from:

::

   clockgate$_994/GCLK                          50.0   85.3  -35.3 (VIOLATED)
   u_data_banks.victim_upper[92]$_DFFE_PP_/CLK  50.0   79.9  -29.9 (VIOLATED)

   u_data_banks.victim_upper[68]$_DFFE_PP_ net _015466_ fanout 9 driver clockgate$_319 ICGx1_ASAP7_75t_R
       bbox x 290034-331452 y 134460-159570

Synthesis infers 1,075 gates of drive 1 at eight bits or more. The tree builder drives such a small group straight
from its gate, and the eight registers of a fill or victim word lie spread over up to 40 by 56 um of the east band,
where the region plan holds them. A gate of drive 1 and a 60 um wire leave 80 to 85 ps.

Fix
---

- The tree is built from SLVT buffers (run 18), which shortened the insertion delay from 423-502 ps to 328-409 ps.
- Every clock gate is taken at drive 3 in SLVT (``ICGx3_ASAP7_75t_SL``, 0.108 um wider, same pins) before the tree.
- Each gated group that spans more than 12 um is cut in halves across its longer side until every part spans 12 um
  or less. Each part gets a buffer at its middle, and a gate whose parts still lie more than 12 um apart drives them
  through one more buffer at their middle. These buffers are placed before the tree is built, so that the tree
  builder balances them with the rest, and they are kept out of the timing repair, which took 5,665 of them out
  again when they were not.

Experiments on run 19's placement, each read by the tree builder and by the same slow-corner check:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Skew, tree builder (ps)
     - Worst register slew (ps)
     - Register pins over 50 ps
   * - SLVT buffers, gates of drive 1 (run 19)
     - 309-373
     - 81.0
     - 70.7
     - n/r
   * - Gates of drive 3
     - 302-388
     - 85.5
     - 77.0
     - 369
   * - and ``repair_clock_nets -max_wire_length 25``
     - n/r
     - n/r
     - 134.9
     - n/r
   * - and one buffer in the middle of each group over 20 um
     - 310-367
     - 57.0
     - 82.8
     - 323
   * - and parts of 20 um, buffers kept from repair
     - 326-384
     - 58.8
     - 67.8
     - 107
   * - and parts of 12 um with a buffer over the parts
     - 448-480
     - 31.5
     - 36.4
     - 15

``repair_clock_nets`` inserted 744 buffers of its own choice on 331 nets and left a worst slack of -290 ps, so it was
dropped. ``-clone_clock_gates`` changed nothing, since the gates are kept as synthesis wrote them.

Run 22 (commit e27b375) built the last tree from its own placement: latency 431-484 ps, skew 53.0 ps by the tree
builder and 141.3 ps by the timer with the derates of both sides, worst register slew 38.7 ps.

What stays open
---------------

- The buffered parts lengthen the insertion delay by about 100 ps. Under the grade each 100 ps of launch latency
  costs about 6 ps of setup at the slow corner.
- The early clock branch for the macros was not tried. Hold into the macros is met by the repair after the tree and
  by the ECO stage (hold +12.0 ps before the ECO of run 22), so the branch would only shorten the read path, at the
  cost of a second latency target beside the 80 ps skew target.
- The gating granularity stays at eight bits, as frozen in the netlist: coarser gates would need a new synthesis after
  the freeze, and the idle ratio of 4.9% leaves room for it.
