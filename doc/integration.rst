Integration notes for l2_slice
==============================

``l2_slice`` is one of the four slices of the cluster's 256 KB shared L2, delivered as a flat hard block of about 50,000 instances and 19 SRAM macros closed in ASAP7 at 800 MHz. It meets the cluster on its west edge, its miss unit and the memory NoC on the east edge, and the clocks, resets, checkpoint controller and register ring on the south edge. The ports and their rules are in the Interface document. These notes cover what the chip around the slice must provide.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Entry
     - Frequency and source
   * - ``clk``
     - Middle of the south edge
     - 800 MHz in the functional mode and 100 MHz in scan shift. It must be the LPDDR5-6400 command clock, because the memory side crosses synchronously.
   * - ``ring_clk``
     - South edge, beside the ring pins
     - 100 MHz, asynchronous to ``clk``, also 100 MHz in scan shift

``scan_en`` is held low in the functional mode. The slice has 19 scan chains, and chain 18 is clocked by ``ring_clk``.

Resets
------

Both resets are synchronous and active low, and each resets one domain alone. Drive each from a register clocked by its clock.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 40 ``clk`` cycles
     - The miss unit, the memory side, the checkpoint controller and the log interconnect must be reset with the slice, because outstanding misses, victims and log bursts are forgotten. A request may be accepted in the first cycle after ``rst_n`` rises.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Packets that arrive during the reset are dropped.

The reasons for both lengths are given in the Specification, section Clocks and resets.

Neighbours
----------

Miss unit:

- Answer a miss only after any victim already taken for the same line.
- Pulse ``mu_vict_done`` once for each victim whose last beat was taken, when that line and any copy kept for it are in memory.
- Return each fill as two beats with the miss id, half 0 then half 1, and do not interleave them with the beats of another fill. Raise ``mu_fill_err`` on the last beat if the line could not be read.

Memory side:

- Keep a copy of a line only at its first victim with ``mu_vict_written`` high in an epoch. A later flagged victim of that line in the same epoch neither replaces nor adds a copy.
- Let a victim with ``mu_vict_written`` low simply replace the line.
- Discard the kept copies at each close.

Checkpoint controller:

- Hold ``ep_req_valid``, with ``ep_req_rollback`` stable, until ``ep_req_ready``. The slice drains before it answers, and the wait depends on the traffic in flight.
- At a rollback, first restore every copy that memory kept, then write back the slice's log entries of the rolled-back epoch in log order, and only then pulse ``ep_restore_done``. The rolled-back epoch is the value of ``ep_epoch``, which a rollback leaves unchanged, and each entry carries its epoch number in its third beat.
- All log bursts of the slice have their write responses before ``ep_req_ready`` answers a rollback. After a close, entries of the closed epoch may still be leaving.

AXI4 interconnect:

- The log master uses one id and relies on in-order write responses.
- ``log_bready`` is always high out of reset.
- The bursts are marked non-bufferable, so the write response must come from the final destination.
- The log region is the 1 MB at ``LOG_BASE``. Logged writes only follow a close, and software should write ``LOG_BASE`` through the register ring before the first close.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Ports
   * - West
     - Cluster request and response (``cl_``)
   * - East
     - Miss, fill and victim channels (``mu_``), AXI4 log master (``log_``)
   * - South
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, epoch control (``ep_``), register ring (``ring_``)

The port budgets and the pin counts per edge are derived in the Specification, section Sizes and margins. The slice routes signals on M1 to M7 and has its power mesh on M8 and M9. Its 2.5% static IR limit is measured inside the slice, and the drop of the chip grid adds to it.

Hand-off views
--------------

The Makefile builds these views from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - Final layout of the slice
   * - LEF
     - Abstract with pins, obstructions and the power mesh
   * - Liberty
     - Aged timing model at the slow corner (SS, 0.63 V, 100 C)
   * - Netlist
     - Routed gate-level Verilog
   * - SPEF
     - Parasitics of the routed layout
   * - SDC
     - Constraints for the functional mode and for scan shift

How the 15-year grade is applied, and what the aged model covers, is described in the Grade note.
