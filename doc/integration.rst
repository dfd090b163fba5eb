Integration notes for l2_slice
==============================

``l2_slice`` is one of the four slices of the cluster's 256 KB shared L2, delivered as a flat hard block of about 56,000 synthesized cells and 19 SRAM macros closed in ASAP7 at 800 MHz. It meets the cluster on its west edge, its miss unit and the memory NoC on the east edge, and the clocks, resets, checkpoint controller and register ring on the south edge. The ports and their rules are in the Interface document. These notes cover what the chip around the slice must provide and how the hand-off views are read. How the 15-year grade is applied, and what the chip must keep of it, is in the Grade note.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Entry
     - Frequency and source
   * - ``clk``
     - South edge, x 111.3 um
     - 800 MHz in the functional mode and 100 MHz in scan shift. It must be the LPDDR5-6400 command clock, because the memory side crosses synchronously.
   * - ``ring_clk``
     - South edge, beside the ring pins
     - 100 MHz, asynchronous to ``clk``, also 100 MHz in scan shift

Paths between the two clocks are bounded to one ``clk`` period (1,250 ps) and have no hold check. Each crossing is a request through a two-flop synchronizer whose data stays stable until the acknowledge.

Port budgets
------------

Every port budget counts from the mean clock arrival at the slice's registers, not from the clock edge at the port. The committed SDC finds that arrival on the layout through the sign-off command's helper, and the hand-off SDC writes the result out as numbers (see Constraints below). The outside share of each budget is what the chip, its wires and the neighbour's logic may take.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 12 12

   * - Ports
     - Mode
     - Clock
     - Outside, late
     - Outside, early
   * - Cluster, miss unit and epoch control, ``rst_n``, ``scan_in`` and ``scan_out`` 0 to 17
     - func
     - ``clk``
     - 500 ps
     - 0 ps
   * - AXI4 log (``log_*``)
     - func
     - ``clk``
     - 680 ps
     - 0 ps
   * - ``scan_in[18]``, ``scan_out[18]``
     - func
     - ``ring_clk``
     - 500 ps
     - 0 ps
   * - Register ring, ``ring_rst_n``
     - both
     - ``ring_clk``
     - 4,500 ps
     - 0 ps
   * - Every other port
     - shift
     - its own clock
     - 4,000 ps
     - 0 ps

The inside shares and the arithmetic behind them are in the Specification, section Sizes and margins. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF in both SDCs. In run 15, a layout before release 1.0, the mean arrival of ``clk`` at its registers was 441 ps at SS, 320 ps at TT and 263 ps at FF, and that of ``ring_clk`` 119, 83 and 66 ps (the sign-off command's figures).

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
- Discard the kept copies at each close. At a rollback they may be kept or discarded once the controller has restored them.

Checkpoint controller:

- Hold ``ep_req_valid``, with ``ep_req_rollback`` stable, until ``ep_req_ready``. The slice drains before it answers, and the wait depends on the traffic in flight.
- At a rollback, first restore every copy that memory kept, then write back the slice's log entries of the rolled-back epoch in log order, and only then pulse ``ep_restore_done``. The rolled-back epoch is the value of ``ep_epoch``, which a rollback leaves unchanged, and each entry carries its epoch number in its third beat.
- Take the rolled-back epoch's entries from the slice's log writes since the close that opened the epoch (or since the reset), as those that carry its number, and never scan the log region for the number alone. The region's 8,192 slots can still hold entries with that number from before a reset or from an earlier epoch of the same number, because the sequence restarts at 0 after a reset and wraps, and the 16-bit epoch number restarts at 0 and wraps after 65,536 closes.
- All log bursts of the slice have their write responses before ``ep_req_ready`` answers a rollback. After a close, entries of the closed epoch may still be leaving.

AXI4 interconnect:

- The log master uses one id and relies on in-order write responses.
- ``log_bready`` is always high out of reset.
- The bursts are marked non-bufferable, so the write response must come from the final destination.
- The log region is the 1 MB at ``LOG_BASE``. Logged writes only follow a close, and software should write ``LOG_BASE`` through the register ring before the first close.

Scan chains
-----------

The slice has full scan in 19 chains, stitched by location after global placement. ``scan_en`` high selects the scan path of every flop and opens every clock gate, and it must be held low in the functional mode. In scan shift both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flops
   * - 1 to 3, 5 to 8, 10 to 12, 14 to 17
     - ``clk``
     - 657 each
   * - 0, 4, 9, 13
     - ``clk``
     - 656 each
   * - 0 to 17 together
     - ``clk``
     - 11,822
   * - 18
     - ``ring_clk``
     - 136

The lengths are those of release 1.4's chain report (run 60, whose placement run 61 keeps). Release 1.4 is stitched on its own placement, so a test program must take the order of its chains from that run, not from an earlier release.

The kit's scan flop has only an inverted output, so every flop passes its value on inverted. The test program must count one inversion for each flop of a chain. The order of the flops in each chain stands in the flow's chain report (``scan_chains.txt`` among the flow's reports), which is not a hand-off view yet. A shift through all 19 chains (``make check-scan``) passed on release 1.1's final netlist in run 30, on release 1.2's ECO netlist, on release 1.4's netlist of run 48 (run 49), on that of run 58, whose chains are run 48's, and on those of runs 60d and 61, which are stitched anew on run 60's placement.

Pin map
-------

The pins stand on the edges that the floorplan plans for them. The table is written by ``scripts/pin_map.py`` from the abstract LEF of release 1.4 (run 61), and the hand-off build writes it again beside the views (``work/pin_map.rst``), failing on a pin that is not on one edge. Within an edge the interfaces are listed in order along it, and the spans overlap where two interfaces share a stretch of the edge.

.. Written by scripts/pin_map.py from build/l2_slice/handoff/l2_slice.lef

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 12 28

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - West
     - M4
     - ``cl_*``
     - 603
     - y 0.8 to 244.9
   * - East
     - M4
     - ``log_*``
     - 366
     - y 13.0 to 145.2
   * - East
     - M4
     - ``mu_*``
     - 597
     - y 30.3 to 243.9
   * - South
     - M5
     - ``scan_*``
     - 38
     - x 30.1 to 330.5
   * - South
     - M5
     - ``ep_*``
     - 20
     - x 59.2 to 277.5
   * - South
     - M5
     - ``clk``
     - 1
     - x 111.3
   * - South
     - M5
     - ``rst_n``
     - 1
     - x 142.6
   * - South
     - M5
     - ``scan_en``
     - 1
     - x 173.8
   * - South
     - M5
     - ``ring_*``
     - 130
     - x 216.0 to 239.8
   * - South
     - M5
     - ``ring_rst_n``
     - 1
     - x 224.6
   * - South
     - M5
     - ``ring_clk``
     - 1
     - x 226.7
   * - Top
     - M9
     - ``VDD``
     - 42 straps
     - over the outline
   * - Top
     - M9
     - ``VSS``
     - 43 straps
     - over the outline

The slice routes signals on M1 to M7 and has its power mesh on M8 and M9. The abstract obstructs every layer from M1 to M9 over the whole outline, so no chip wire may cross the slice. In release 1.4's final layout (run 61) VDD has 42 straps and VSS 43 on M9, each 3.0 um wide at a pitch of 8.0 um for its rail, running the height of the core (y 1.04 to 244.66 um), with the two rails' straps interleaved 4 um apart. The abstract and the special nets of the final DEF give the same counts.

Supply feed points
------------------

The slice has no bump map of its own yet. Its static drop is judged with each rail fed as from bumps on a 50 um grid with 16 um pads. The VDD bumps lie at (25, 25) um and the VSS bumps at (0, 0) um and at every step of 50 um from there both ways, so the two rails form a checkerboard. The array runs on past the slice, and a bump whose pad overlaps the slice's edge feeds the straps under that overlap. Under each pad the rail is fed at its M9 straps, at three points 6 um apart along each strap. ``flow/power_sources.py`` writes these points from the floorplan DEF into the sign-off configuration. The slice's drop figures hold only if the chip feeds both rails at these points or more densely, because a feed over all the straps would hide the drop. The slice's own limit is 2.5% of 0.7 V (17.5 mV) per rail at the typical corner, and the drop of the chip grid comes on top. The closing figures are in the README's targets table.

Hand-off views
--------------

Release 1.4's views are built by ``make slice-handoff``, which runs ``make handoff`` on the database after the Vt recovery stage (``build/l2_slice/vt/final/l2_slice.odb``) and writes them into ``build/l2_slice/handoff/``. The build runs in sessions of one corner each and fails when a view cannot be written or read back. No view is committed. Its inputs can be named on the command line, so that it runs on any layout::

    make handoff FINAL_ODB=path/6_final.odb HANDOFF_SPEF_DIR=path/parasitics

``FINAL_ODB`` is the routed database (default, the ECO stage's database in ``build/l2_slice/final/``), ``FINAL_GDS`` the merged GDS (default, the file beside it with the ending ``.gds``), and ``HANDOFF_SPEF_DIR`` a folder with ``SS.spef``, ``TT.spef`` and ``FF.spef`` to take in place of our own extraction, as the sign-off command writes them. The build stops unless the three are the same file, because only one is delivered. ``manifest.txt`` lists the database with its checksum, the GDS with its checksum, the commit of the scripts, the source of the parasitics and the checksum of each view.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents and how to read it
   * - ``l2_slice.gds``
     - The flow's merged GDS, one top cell ``l2_slice``. The kit ships no layout of the fakeram macros, so their four cells are empty and the macros stay abstract, at the chip too.
   * - ``l2_slice.lef``
     - Abstract with an outline of 344.034 x 245.7 um, signal pins on M4 and M5 as in the pin map, VDD and VSS on the M9 straps, obstructions over the outline. Read it after the kit's technology LEF.
   * - ``l2_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of each corner, written in the functional mode under that corner role's derates, each in a session of its own. The setup and hold arcs, the clock-to-output arcs and the clock pins' latencies all carry the derates, and the SS model is the aged one. Read one corner in a session and time it with clocks propagated (see below). Its library comment says that the macros' arcs rest on typical-only views and which derates the output arcs and latencies carry. The cell's ``cell_leakage_power`` is the layout's leakage at that corner, standard cells and macros, with each cell's state-dependent leakage weighted by the timer's default activity. The macros' part (2.45 mW) comes from their typical-only views and is an estimate. The idle and workload figures of the Specification, section Sizes and margins, come from simulated activity instead.
   * - ``l2_slice.v``
     - Routed netlist with the 19 scan chains and the ``scan_in``, ``scan_out`` and ``scan_en`` ports. Read it with the kit's cell LEFs and Liberty. Fill, tap and decap cells have no Liberty.
   * - ``l2_slice_rc0.spef``
     - Parasitics of the routed layout, for every corner. The platform's extraction rules hold a single RC corner, their ``DensityModel 0``, and give it no other name, so the file is named ``rc0`` for it. The sign-off command's own parasitics are the same file at SS, TT and FF. Read it with each corner's Liberty.
   * - ``l2_slice_func.sdc``, ``l2_slice_shift.sdc``
     - Constraints of each mode, self-contained. They take the corner role from ``SIGNOFF_ROLE`` (environment) or ``::SIGNOFF_ROLE`` (Tcl), as the committed SDCs do, and default to the slow role.

Every view is read back before the manifest is written: the netlist with the SPEF and each mode's SDC at each corner, the abstract with each model, and the GDS. ``make test-handoff``, run after a hand-off build, sees each hand-off check fail on a bad input (17 cases):

- a path exception among the port delays, an input delay against the falling clock edge, a port with a second clock, and port delays kinder than the committed SDC
- a pin inside the outline, and a GDS with many top cells
- a model output with a single clock-to-output arc, and a clock pin with a max latency arc but no min one
- a folder of given SPEFs whose corners differ
- flat figures that make the model look kinder than the layout at an output's setup, an input's setup, an input's hold, and the min and the max clock latency
- flat figures that leave ports out, a latency report with a line the step cannot read, and one that gives a single clock edge

Timing model against the flat layout
""""""""""""""""""""""""""""""""""""

The timer writes each output's clock-to-output arcs as a pair, an early one (marked with an ``sdf_cond``) and a late one, and leaves the derates out of both, while the setup and hold arcs of the inputs already hold them. It also leaves them out of the min and max clock tree latency of the clock pins. ``scripts/derate_model.py`` therefore rewrites the pairs and the latencies in the views step. It reads the two tables of a pair on the union of their index points, multiplies the smaller value of each point by the role's early cell derate and the larger by its late cell derate, and rounds early values down and late values up to 0.01 ps. The factors are those of ``constraints/func.sdc``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Role
     - Early
     - Late
     - Late arcs also carry
   * - slow (SS)
     - 0.95
     - 1.113, with the 6% end-of-life derate
     - no more
   * - typical (TT)
     - 0.95
     - 1.05
     - no more
   * - fast (FF)
     - 0.95
     - 1.05
     - 4% more on the clock tree, taken over the clock's longest tree path in the model (14.65 ps from ``clk`` and 2.60 ps from ``ring_clk`` in run 61's database)

The fast role's extra late derate acts on clock cells alone, which an arc cannot separate from its data path. We add it over the longest tree path of the related clock, which bounds the launch clock of every output, so the FF late arcs are a few ps pessimistic rather than kind. The min latency of a clock pin takes the early derate and is rounded down, and the max latency takes the late derate of clock cells (1.113, 1.05 and 1.092) and is rounded up. Flat timing puts the smaller net derate on the tree's wires, so the max latency is pessimistic by up to 4.7 ps in run 61 (3.7 ps in run 48). The macros' own derates are not applied, because no output of run 23's database (release 1.0) is reached from a macro output. A fan-in walk from every output, run once in a session of its own and not part of the flow, found none, and an output that is reached from one would show up in the comparison below. The model as the timer writes it stays in ``work/l2_slice_*.written.lib`` of the hand-off folder. A model output without exactly one early and one late arc per clock, a clock pin with one latency arc but not the other, or anything else the script cannot read, stops the build.

The model step then compares each model as written with the flat timing of the same database, SPEF, corner and mode, with the same port delays, loads and uncertainty. The flat session times the hand-off functional SDC without its driving cells. It writes the setup and hold slack of every input and output, as the timer keeps them at the port, and the min and max latency of each clock's rising and falling edge at the registers and macros. At eight sample ports the port slacks must equal those of a path search. The model session times the model in a top of its own with every port wired out, and reads its clock latencies from the timer with the model's own latency included. The step fails where the model is kinder than flat timing by more than 1 ps:

- a setup or hold slack of an input or an output that exceeds the flat one, which means a smaller setup or hold requirement or a shorter clock-to-output delay
- a min latency later or a max latency earlier than the flat one, which would let a chip that balances its registers against them hide a hold or a setup miss
- a check that the flat timing makes and the model does not, and, as a mismatch, one the other way
- a pin of the model without a flat figure

The 1 ps bound covers the model's interpolation between its index points and its values to 0.01 ps. In run 30 (release 1.1) each model session took under 1 s, and each views session, flat figures included, about 10 s.

The views of release 1.4's database (run 61, sha256 4bc3687c), built with ``make slice-handoff`` at 4 threads in a scratch clone of commit 2a3c04e (named in the manifest), gave the ranges below, in ps. Each runs from the most pessimistic entry to the kindest, with kinder positive (model minus flat for slacks and the min latency, flat minus model for the max latency). The inputs are the 695 that are timed (``cl_req_addr[4:0]`` and ``scan_en`` are not, in both), the outputs the 992 with an arc, and the latencies those of ``clk`` and ``ring_clk`` at both edges. No entry is above the bound.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Min latency
     - Max latency
   * - SS
     - -0.48 to +0.01
     - -0.01 to +0.66
     - -8.47 to -0.29
     - -0.82 to +0.01
     - 0.00 to 0.00
     - -4.68 to -0.15
   * - TT
     - -0.35 to +0.01
     - -0.01 to +0.01
     - -1.32 to +0.06
     - -0.64 to 0.00
     - -0.01 to 0.00
     - -0.01 to 0.00
   * - FF
     - -0.26 to +0.01
     - -0.01 to +0.01
     - -6.16 to -0.73
     - -0.57 to 0.00
     - -0.01 to 0.00
     - -3.53 to -0.12

The latency of ``clk``'s rising edge in the same run, flat and in the model:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Min, flat
     - Min, model
     - Max, flat
     - Max, model
   * - SS
     - 374.3
     - 374.3
     - 530.3
     - 535.0
   * - TT
     - 289.7
     - 289.7
     - 395.1
     - 395.1
   * - FF
     - 244.1
     - 244.1
     - 346.4
     - 349.5

The slacks and latencies rest in part on the macros' typical-only views and are estimates. Their differences compare two timings of the same views. The SS output arcs are up to 8.5 ps pessimistic for setup (9.4 ps in run 48), because the 1.113 also falls on the wire delays inside the arcs, which the flat timing derates by 1.05 only. Before the latencies were derated (``make handoff`` at commit 9f1a73c, which stopped at the SS model step), the SS model of run 30's database (release 1.1) gave ``clk`` a min latency 20.5 ps (rise) and 21.8 ps (fall) later and a max latency 51.7 and 55.1 ps earlier than flat timing, and the step failed. Written without the derates on its output arcs, the SS model of run 23's database (release 1.0) had been kinder than the flat timing at four sample outputs by 22 to 95 ps for setup and 9 to 42 ps for hold. The comparison of every corner stands in ``work/model_*.txt`` of the hand-off folder, with the sample ports, the latencies, the range of each kind and any miss, and the flat figures in ``work/flat_*.txt``.

The models miss one arc. The layout tool's model writer leaves out the full adder's (``FAx1``) arc from CON to SN, so an input whose shortest path runs through it has a kinder hold check in the model than in flat timing. At SS, 61 of release 2.1's 1,390 input hold checks (695 inputs, each edge) pass through the arc, all at ``mu_fill_data`` bits, and the model is 0.68 to 12.2 ps kinder on them, while every other check agrees within 0.005 ps. Release 1.4 had 15 such checks in run 48, also at ``mu_fill_data``, 0.54 to 7.27 ps kinder; they were not counted again on run 61's views. The model step compares the worse edge of each port, which hides all of release 1.4's and all but two of release 2.1's, so release 2.1's SS step fails on ``mu_fill_data[2]`` and ``mu_fill_data[172]``. In release 2.1 the arc also lies on the longest path of ``log_bvalid``'s falling edge, whose setup the model gives 1.1 ps kinder at TT, which fails the TT step, and 0.4 ps kinder at FF, where the step passes. A chip must time the ``mu_fill_data`` inputs and ``log_bvalid`` on the slice's netlist and SPEF, or keep the largest gap as extra margin on them in the model: 12.2 ps of hold at ``mu_fill_data`` for release 2.1 and 7.27 ps for release 1.4 (SS), and 1.1 ps of setup at ``log_bvalid`` for release 2.1 (TT). These figures are those of the views of runs 48 and 53; release 1.4's was not measured again on run 61, whose model step reads the kindest hold at ``mu_fill_data[254]``, 0.66 ps kinder than flat timing, within the bound. Run 58's databases have the same cells and wires with some part buffers of the clock tree and data cells in other implants (Specification, section Releases 1.4 and 2.1), and on their views the SS model step fails for both releases: release 1.4 at the hold of ``mu_fill_data[126]`` (1.6 ps kinder) and release 2.1 at ``mu_fill_data[2]`` (3.2 ps) and ``mu_fill_data[172]`` (2.5 ps). Those builds stop at that step, so their TT and FF steps and read-backs were not run. Release 2.1's hand-off figures in this document stay those of run 53. Release 1.4's run 61, laid out anew, passes the step at every corner, and its views are read back in full. A synthesis without the full adder removes the arc but cost 38 ps of setup on the derivative (runs record 24), and is not used.

Further points for the model:

- Keep the chip's cell derates off the slice's instance, because its output arcs carry them already. A chip-wide ``set_timing_derate -cell_delay`` would derate them twice: with the SS derates on every cell, the setup slack of ``cl_req_ready`` fell from 147.9 to 34.8 ps in a session of its own on run 23's SS model (release 1.0). Setting the instance back with ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on ``[get_cells u_slice]`` restored 147.9 ps. The model's setup and hold arcs are cell checks, which a cell-delay derate leaves alone.
- Time it with clocks propagated. Its clock pins carry the slice's clock tree as a latency, which the timer takes off an ideal clock, and every port slack then moves by that latency (374.3 to 535.0 ps for ``clk`` in run 61's SS model).
- The clock-crossing exceptions between ``clk`` and ``ring_clk`` are left out of the model, which only makes arcs between the two domains tighter.
- The 64 constant AXI4 outputs (``log_awaddr[6:0]``, ``log_awid``, ``log_awlen``, ``log_awsize``, ``log_awburst``, ``log_awlock``, ``log_awcache``, ``log_awprot``, ``log_wstrb``) are driven by tie cells and have no arc.
- Only the functional mode is modelled. Scan shift is timed on the netlist with ``l2_slice_shift.sdc``.

Constraints
"""""""""""

The hand-off SDCs are the committed ones with the port sections written out. Each mode is run in a session of each corner on the final database with propagated clocks, the port delays that result are read from the timer, and ``scripts/port_delays.py`` writes them as plain ``set_input_delay`` and ``set_output_delay`` lines for each corner role. They count from the clock edge at the slice's own clock port, with the slice's clocks propagated, so they include the slice's latency. In release 1.4 (run 61) the reference register of ``clk`` is reached between 411.2 and 497.0 ps at SS, 317.9 and 364.8 ps at TT and 267.8 and 316.9 ps at FF, so the late input delay of a cluster port is 997.0 ps at SS.

The committed SDC counts each port from one register near the mean arrival, and the timer gives back the part of the tree that this register shares with the register at the other end of a path. Plain numbers cannot carry that credit. Timed back on the netlist and SPEF of release 1.4's views (run 61), the inputs' worst slacks equal those of the committed SDC in every mode and corner, and the outputs' worst slacks are lower. In the functional mode the worst output setup reads -20.3 ps at SS where the committed SDC reads -0.0 ps, 243.0 against 257.0 ps at TT and 309.1 against 323.8 ps at FF, and the worst output hold at FF reads 35.7 ps against 40.9 ps (estimates). On run 48's views the SS figures were -33.2 and -15.1 ps.

Building the views
""""""""""""""""""

From run 17 on, detailed routing ends with no marker, so ``make handoff`` extracts the final layout itself. The views of
the closing run (run 23, release 1.0) were built that way, from an empty build folder, in about 90 s at 4 threads, and passed every
read-back. The comparison of the models with the flat timing above was made on the views of run 61's database. A layout that the extraction refuses can still be given the sign-off command's SPEF
through ``HANDOFF_SPEF_DIR``.

Release 2.1 (l2_slice_compact)
------------------------------

Release 2.1 is the level ``l2_slice_compact``, which lays out release 1.4's function and the same 19 macros anew in a smaller outline (Specification, sections Release 2.0 compact derivative and Releases 1.4 and 2.1). The Verilog module is still ``l2_slice`` with the same ports, so the Interface document and the sections above on clocks, port budgets, resets, neighbours and the timing model hold for it unchanged. What changes for the chip is the outline, the place of the pins, the supply straps and feed points, the folder of the views, the order of the scan chains and the spare cells. The layout is run 58, which is run 53's cells and wires with some part buffers and data cells in other implants.

Outline and pins
""""""""""""""""

The die is 325.566 x 232.470 um (75,684 um2, 89.5% of release 1.4's 84,529 um2), and the core is 322.542 x 230.310 um at (1.512, 1.080) um. The abstract has the same obstructions over the whole outline on every layer from M1 to M9.

The pins keep their edges and layers, but their spans follow the shorter edges and the derivative's own pin placement. Of the 1,759 ports only ``cl_req_addr[4:0]`` keep their release 1.4 place, so the chip's routing to the slice must be planned from this table and the abstract. The table is written by ``scripts/pin_map.py`` from the derivative's abstract LEF, and ``make compact-handoff`` writes it again beside the views (``work/pin_map.rst``).

.. Written by scripts/pin_map.py from build/l2_slice_compact/handoff/l2_slice.lef

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 12 28

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - West
     - M4
     - ``cl_*``
     - 603
     - y 0.8 to 231.7
   * - East
     - M4
     - ``log_*``
     - 366
     - y 9.7 to 130.4
   * - East
     - M4
     - ``mu_*``
     - 597
     - y 13.4 to 231.2
   * - South
     - M5
     - ``scan_*``
     - 38
     - x 11.2 to 313.2
   * - South
     - M5
     - ``ep_*``
     - 20
     - x 65.6 to 263.4
   * - South
     - M5
     - ``rst_n``
     - 1
     - x 78.6
   * - South
     - M5
     - ``clk``
     - 1
     - x 131.7
   * - South
     - M5
     - ``scan_en``
     - 1
     - x 165.2
   * - South
     - M5
     - ``ring_*``
     - 130
     - x 219.8 to 247.0
   * - South
     - M5
     - ``ring_clk``
     - 1
     - x 233.8
   * - South
     - M5
     - ``ring_rst_n``
     - 1
     - x 233.9
   * - Top
     - M9
     - ``VDD``
     - 40 straps
     - over the outline
   * - Top
     - M9
     - ``VSS``
     - 41 straps
     - over the outline

The clock pin ``clk`` is placed at x 131.72 um on the south edge, 31.06 um west of the edge's middle (release 1.4: x 111.28 um). ``ring_clk`` is at x 233.77 um, among the ring pins. The chip brings ``clk`` in on M6 and M7 down to the pin's M5 stub, as the Grade note for l2_slice_compact requires.

Supply straps and feed points
"""""""""""""""""""""""""""""

Signals are routed on M1 to M7 and the power mesh is on M8 and M9, as before. VDD has 40 straps on M9 and VSS 41, each 3.0 um wide at a pitch of 8.0 um, running the height of the core (y 1.04 to 231.43 um). The two rails' straps are interleaved 4 um apart, with the first VSS strap centred at x 3.012 um and the first VDD strap at x 7.012 um. The abstract and the special nets of the final DEF give the same counts.

The drop is judged with the scheme of section Supply feed points, on the derivative's own straps. ``flow/power_sources.py`` writes the points below from the derivative's floorplan DEF into release 2.1's sign-off configuration, and ``make compact-ci-flow`` fails when they no longer match its M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Rail
     - Bumps over the slice
     - Straps fed
     - Feed points
   * - VDD
     - 35, x 25 to 325 um and y 25 to 225 um
     - 13
     - 195
   * - VSS
     - 35, x 0 to 300 um and y 0 to 200 um
     - 13
     - 169

Most pads cover two straps and feed six points. The VDD pads at x 325 um and the VSS pads at x 0 um each cover a single strap. The VSS row at y 0 um feeds each strap at one point (y 6 um), because the other two fall south of the straps' ends. The VSS bump row at y 250 um of release 1.4 lies off this die, so the last VSS row, at y 200 um, is 32.5 um below the north edge. The feed points of release 1.4 do not fit these straps, and the chip must feed both rails at these points or more densely. The limit is unchanged. On release 2.0's layout (run 41) the sign-off command read a static drop of 1.76% on VDD and 1.81% on VSS (12.7 mV, an estimate), and release 2.1's drop has not been read yet.

Hand-off views
""""""""""""""

``make compact-handoff`` runs ``make handoff`` on the derivative's final database, the one after the Vt recovery stage (``build/l2_slice_compact/vt/final/l2_slice.odb``), and writes the views into ``build/l2_slice_compact/handoff/``. It first runs ``make compact-layout``, which brings the layout up to date. The views keep their names (``l2_slice.*``), and the build, the read-backs and the manifest are as in section Hand-off views. Run 53's build (commit 13a10d6, parasitics from our own extraction) wrote every view and then stopped at its first read-back, the SS model step, so its folder has no manifest, no GDS and no netlist read-back. We ran the remaining read-backs by hand with the build's own sessions and settings, in a scratch clone at the same commit, on a copy of the views and a byte-identical copy of the database (sha256 9477b773): the netlist with each mode's SDC at each corner, the TT and FF model steps, the pin map and the GDS check (sha256 aa0362c2, one top cell ``l2_slice``). All of them passed except the TT model step, which fails as the SS one does (see below).

What differs in the views:

- ``l2_slice.lef`` has an outline of 325.566 x 232.47 um and the pins of the table above.
- ``l2_slice.v`` holds the 19 scan chains below and the 2,324 spare cells.
- The models give a ``cell_leakage_power`` of 3.973 mW at SS, 2.668 mW at TT and 2.585 mW at FF, spare cells included, with 2.449 mW of it in the macros (estimate). The FF late arcs carry the extra clock-tree derate over 13.97 ps from ``clk`` and 3.00 ps from ``ring_clk``. The cell's ``area`` (45,698.4 um2) is not the outline's, so the outline must be taken from the abstract.
- The SDCs' port delays come from the derivative's database. The reference register of ``clk`` is reached between 402.8 and 491.6 ps at SS, 311.0 and 358.1 ps at TT and 262.2 and 309.5 ps at FF, so the late input delay of a cluster port is 991.6 ps at SS. In run 41, on release 2.0's layout, the mean arrival of the clocks at their registers was 386.8 ps at SS, 290.4 ps at TT and 248.4 ps at FF for ``clk``, and 78.7, 57.2 and 48.0 ps for ``ring_clk`` (``make check-skew``).

Timed back on the netlist and SPEF of the views, the plain port delays give the inputs the same worst slacks as the committed SDC in every mode and corner. The outputs' worst slacks are worse by up to 38.8 ps at SS, 20.7 ps at TT and 21.6 ps at FF, for the reason given in section Constraints. The worst output setup at SS in the functional mode then reads -54.0 ps where the committed SDC reads -26.9 ps, and output hold at FF reads -0.7 ps against 20.9 ps (estimates).

The model step compared each model of run 53 with the flat timing of the same database as in section Timing model against the flat layout. The ranges are in ps, counted as in that section, over the 695 timed inputs, the 992 outputs with an arc and the latencies of both clocks at both edges (12 input and 128 output checks are untimed in both), as the steps printed them. The SS and TT steps fail on the full adder arc described in that section. At SS the model is kinder than flat timing by 2.6 ps at the hold of ``mu_fill_data[2]`` and 2.5 ps at that of ``mu_fill_data[172]``, and at TT by 1.1 ps at the setup of ``log_bvalid``. The FF step passes.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Min latency
     - Max latency
   * - SS
     - -0.25 to +0.01
     - -0.01 to +2.57
     - -8.75 to -0.26
     - -0.94 to +0.01
     - -0.01 to 0.00
     - -3.66 to -0.18
   * - TT
     - -0.25 to +1.12
     - -0.01 to +0.58
     - -1.21 to +0.16
     - -0.66 to 0.00
     - -0.01 to 0.00
     - -0.01 to 0.00
   * - FF
     - -0.19 to +0.42
     - -0.01 to +0.01
     - -5.87 to -0.75
     - -0.54 to 0.00
     - -0.01 to 0.00
     - -2.98 to -0.13

The rising edge of ``clk`` reaches the registers between 376.0 and 524.5 ps at SS, 289.2 and 382.7 ps at TT and 241.6 and 330.3 ps at FF in flat timing, and the models' max latencies are 528.2, 382.7 and 333.0 ps.

Scan chains
"""""""""""

The 19 chains are stitched anew on the derivative's placement. Chains 0, 4, 9 and 13 hold 656 flops and the other ``clk`` chains 657 each, 11,822 together, and chain 18 holds 136 ``ring_clk`` flops, so each chain's length is that of release 1.4 (run 53). The order stands in the derivative's own chain report. The shift passed through all 19 chains and 11,959 flops of release 2.0's final netlist in run 41 (``make compact-own-checks``), and through all 19 chains and 11,958 flops of release 2.1's netlists of runs 53 (run 55) and 58, whose chains are run 53's.

Spare cells
"""""""""""

The derivative carries 166 groups of spare cells, named ``spare_NNN_*``, for the block's later metal-only changes. They are placed after global placement on a 20 um grid over the standard-cell area. A grid point under a macro moves to the nearest free point within one pitch, so every channel and band keeps its groups, and in run 40 (release 2.0) every free point lies within 14.9 um of a group (sampled every 2 um). Each group holds 14 RVT cells (2 INVx2, BUFx4, 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, SDFHx1, TIELOx1 and TIEHIx1), so the slice holds 2,324 spare cells of 256.55 um2.

- The spare cells are in the netlist, the GDS, the SPEF and the models' leakage like any other cell.
- Their outputs are unconnected. Every input is tied to the group's own TIELO (net ``spare_NNN_low``), and the TIEHI drives a net of its own (``spare_NNN_high``).
- The spare flop's CLK, D, SI and SE are tied low, so it is never clocked and stands in no scan chain. A timing session on the netlist lists the 166 spare flops' clock pins as register clock pins without a clock. On run 40's placed database (release 2.0) they were the only ones.
- The cells are for the block owner's later metal-only changes to the slice, not for the chip. No chip net may be joined to them, and chip checks that report open outputs or unclocked registers will list them.
