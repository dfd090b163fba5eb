Layout runs of l2_slice
=======================

Each run starts from the stage that changed. Timing is at the slow corner with the committed constraints. Before the
tree it uses ideal clocks, and after it the post-tree repair's placement estimates at both corners (setup and hold
as the flow reports them). Overflow is the global router's total congestion. Runs 1 to 6 were made on the working
tree over the commit named, whose settings they differ from as the records say. The tools and their messages are
described in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
     - Record
   * - 0
     - placement, 18 + 1 chains
     - +42.2
     - 0
     - +15.9
     - n/r
     - n/a
     - 43,949
     - 0ee3a04
     -
   * - 1
     - global route, failed
     - +3.7
     - 0
     - +15.0
     - 55,033
     - n/a
     - n/r
     - 58ac81f
     - 01_clock_tree, 02_global_route
   * - 2
     - global route, failed
     - +3.7
     - 0
     - +15.0
     - 134,653
     - n/a
     - n/r
     - 58ac81f
     - 02_global_route
   * - 3
     - global route, failed
     - -24.3
     - -510
     - +15.0
     - 42,412
     - n/a
     - n/r
     - 58ac81f
     - 02_global_route
   * - 4
     - global route, failed
     - +3.6
     - 0
     - +14.8
     - 14,935
     - n/a
     - n/r
     - 58ac81f
     - 02_global_route
   * - 5
     - global route, failed
     - +3.6
     - 0
     - +14.8
     - 14,935
     - n/a
     - n/r
     - 58ac81f
     - 02_global_route
   * - 6
     - global route, failed
     - +1.0
     - 0
     - +0.4
     - 33,931
     - n/a
     - n/r
     - 23db62c
     - 02_global_route

Synthesis and placement of run 0 took 77 s together (``make place``), and ``make ci-flow`` 3 min 55 s. The tree and
its repair take about 50 s, and a global route about 25 s.

No run has reached detailed routing, so the whole sign-off run has not been made. The structure and crossings checks
were run alone on the placed netlist to draft the entries in ``signoff/l2_slice.toml``.
