Clock tree: own trunk against the stock tree
============================================

The specification plans a root buffer at the ``clk`` port, trunks on M6 and M7 to the seven root gates, and the tree
builder below the gates to one latency target. We tried that plan on the placed database of the 18-chain netlist,
with the clock wires estimated on M5, and judged each try in a scratch session by the estimate before timing repair.

Own trunk
---------

The root buffer and two repeaters on each side (one halfway, one beside the gates) were placed by script, and the
tree builder got the nets below the root gates with ``-clk_nets``.

- With only the seven root-gate outputs listed, the 1,068 nets behind the synthesis gates got no tree. Their
  registers saw slews up to 596 ps.
- With all 1,076 clock nets listed, every net got its own tree, balanced within itself but not against the others.
  The registers of ``clk`` lay 489 ps apart, and the estimate gave 401 ps of skew, -367.6 ps of setup and -242.6 ps
  of hold. The tree builder's own lines are in ``tools/logs/clock_tree.txt``.

A pass of the tree repair changed nothing (0 clock cells). Balancing 1,076 trees by hand was out of reach for this
layout, so we fell back to the stock tree builder from our root buffer, with a bounded skew, and keep the own trunk
as an open item.

Stock tree from the root buffer
-------------------------------

The root buffer stays at the port (``clk_root``, dont_touch). The tree builder balances the whole clock, and the
nets from the root buffer to the root gates are then held to M6 and M7 (21 nets). The first try used RVT buffers at
a 45 ps slew aim. Its mean latency of about 590 ps left the root gates 400 ps ahead of the registers, and the gate
enables from the ports, which count from the mean arrival, missed.

::

   u_cg_buf.u_cell/ENA (ICGx1_ASAP7_75t_R) 1291.77 1433.30 -141.53 (VIOLATED)
   u_cg_macro.u_cell/ENA (ICGx1_ASAP7_75t_R) 1340.56 1448.50 -107.94 (VIOLATED)

LVT buffers (BUFx4 to BUFx16f) at a 50 ps aim cut the latency by about 110 ps. The SLVT share stays at 14 to 15%.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register skew (ps)
     - Worst latency (ps)
     - Setup before repair (ps)
     - Hold before repair (ps)
   * - Own trunk, every net listed
     - 401
     - 694
     - -367.6
     - -242.6
   * - Stock, RVT, 45 ps aim
     - 59.6
     - 597
     - -130.6
     - -110.0
   * - Stock, LVT, 50 ps aim
     - 56.8
     - 481
     - -46.9
     - -84.3

After the post-tree repair at both corners the last tree reached +3.7 ps of setup and +15.0 ps of hold on placement
estimates (runs 1 to 3 in the table of runs).

Open
----

- The own trunk with balanced gated branches is not built. The macro branch was not measured as an early branch
  either: the macros hang on ``u_cg_macro`` inside the stock tree, at its common latency target.
- The root gates sit near the root, so their enables from the ports have the least room of all clk paths.
