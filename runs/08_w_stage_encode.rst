Check bytes encoded in the W stage (not taken)
==============================================

Run 15 missed setup at the slow corner by 106 ps on 304 endpoints. The worst path ran from the forwarding select of
the data banks through the forwarding mux, a syndrome tree, the correction, the byte merge and the re-encode into
``w_check``. The proposed change moved the re-encode out of the C stage: C registers the merged data, the touched-word
mask, the half and the unchanged check row, and the W stage computes ``w_check`` from them, which feeds the check array,
the retire register and the forwarding mux as before.

The change was made on a branch and checked:

- The bench passed all 9 runs (read-hit latency 7, logged write +0).
- Coverage 99.375% of lines and 99.435% of branches; mutants 27 of 30 and 19 of 20, the survivors outside the change.
- The synthesized and placed netlist was proved equivalent to the changed RTL, and a one-off formal comparison of the
  old and new ``data_banks``, cut at the SRAM pins, found them equal at every output.

It made placed timing worse. Under the same settings the parent commit placed at +24.8 ps and the change at -18.2 ps
(29 endpoints, TNS -191 ps). A write one ahead forwards the W-stage ``w_check`` into the C-stage decoders in the same
cycle, so the encoder stays on the critical path, now at its start: from ``u_data_banks.w_merged[44]`` through the
W-stage encoder, the forwarding mux and a word decoder into the error flags and the ring node's error counters
(``u_ring_node.counters[50]``). A second variant, which skipped the encoder for touched words forwarded from one ahead,
placed at -54.1 ps.

Meanwhile the redesigned supply grid and the repair after global routing closed the original path without an RTL
change: run 17 met setup at every corner in both modes (runs record Supply grid and routing resources). The frozen RTL
therefore stays as it is, and no review row was added, since nothing of the change landed.
