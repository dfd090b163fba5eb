ECO stage timing against the sign-off (run 30)
==============================================

The ECO stage decides its repairs on the slacks of its own session (``flow/eco.tcl``). On run 30 that session read
the routed database after its second round as follows, while the sign-off read +19.3 ps of setup at SS and +8.7 ps of
hold at FF on the same layout:

::

   after round 2 (extracted): setup 33.6 ps, hold 1.3 ps, 0 slew and 0 capacitance misses, 1 clock nets over 55 ps
   u_data_banks.a_data[54]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  334.1  335.4    1.3 (MET)

We read the sign-off's timing scripts and logs of run 30 beside the stage's script, and timed run 30's final database
in sessions of our own with the router, at 4 threads, one change at a time. The release 1.1 build was not touched.

Cause
-----

The stage's session differs from the sign-off's in four ways. The worst setup at SS and the worst hold at FF that it
read were both port paths (``log_bvalid`` to ``u_log_queue.count[6]``, ``cl_req_data[54]`` to ``a_data[54]``), and
these are the ones that the first difference moves.

- The constraints are read before any parasitics. The port delays count from the register that ``at_mean_arrival``
  finds nearest the mean clock arrival, and with no wires that is a register well away from the routed mean. The
  stage picked ``u_response_queue.entry_data[930]`` on the routed database before its repairs and kept it for the
  whole session. A new session of the same set-up on the final database picked ``u_data_banks.mu_vict_data[200]``
  and read +2.2 ps of setup and +9.5 ps of hold. The sign-off reads its SPEF first and picked
  ``u_data_banks.fill_half1[228]`` at SS and ``u_data_banks.park_data[515]`` at FF. At ``a_data[54]`` the sign-off
  read +17.4 ps of hold where the stage read +1.3 ps.
- Both corners take the slow role's derates in one session, as the comment in the constraints says. At FF that puts
  the 6% aging on every late cell delay, the capture clock's too (1.113 in place of 1.092), and hold at FF read
  1.4 ps worse.
- The stage times synthesis's copy of the func constraints, which lacks the case analysis on ``scan_en``, and times
  no shift mode. On run 30 this moved no worst slack.
- The stage extracts the layout with the router's own extractor. The sign-off extracts the same layout with
  OpenROAD's. Over the 122,500 nets the own extraction has 7.4% more capacitance (258.6 against 240.8 pF, and +14%
  on the median net) and 1.4% less resistance, with the same rules and cut resistances. In the same session it reads
  the worst setup at SS 2.2 ps and the worst hold at FF 2.3 ps better than the sign-off's SPEF, and single ends up to
  22 ps better (hold at SS, scan inputs). This difference is the extractor's, not the session's.

Fix
---

``flow/eco_timing.tcl`` builds the session as the sign-off times the layout, on the database in memory.
``eco_timing::session`` takes a SPEF for each corner and makes one scene per mode and corner (``func_SS``,
``func_FF``, ``shift_SS``, ``shift_FF``), each with its own copy of ``constraints/func.sdc`` or
``constraints/shift.sdc`` read in the corner's role, on-chip variation and propagated clocks. The parasitics are read
before the constraints and again after them. The slow corner is read first, so that its reference register is chosen
from its own latencies alone. ``eco_timing::own_parasitics`` extracts the database as ``flow/extraction.tcl`` does and
writes one SPEF for every corner, and ``eco_timing::worst`` gives a scene's worst slack. The session refuses a missing
SPEF, a corner without a role, and corners of ``define_corners`` left beside its scenes, so each corner's libraries
must be read with ``read_corner_libraries`` and no ``define_corners``. A missing SPEF and a session of
``define_corners`` were each seen to be refused on run 30's database.

The sign-off figures were matched with this script, run from the project's root with the sign-off's SPEF files of
run 30 copied into the build folder:

::

   source flow/libraries.tcl
   foreach corner {SS FF} { read_corner_libraries $corner }
   read_db build/rel30/l2_slice.odb
   source flow/eco_timing.tcl
   eco_timing::session {SS build/rel30/SS.spef FF build/rel30/FF.spef}
   eco_timing::report build/rel30/j/worst.txt

::

   func_SS setup 18.62 ps hold 39.36 ps
   func_FF setup 239.54 ps hold 8.62 ps
   shift_SS setup 426.49 ps hold 39.36 ps
   shift_FF setup 878.73 ps hold 8.62 ps

The four scenes took 29 s and 5.6 GB. With TT added, ``func_TT`` read +184.49 / +27.34 ps against the sign-off's
+185.16 / +27.31 ps.

Results
-------

Rows 2 to 6 are sessions of two corners with the slow role at both, as the stage builds them. Row 2 times a scratch
copy of synthesis's constraints with the stage's two reference registers written in, and gives the stage's figures
exactly. Rows 3 to 5 and 8 use the own extraction, and rows 6 and 7 the sign-off's SPEF. All figures rest on the
SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Row
     - Session on run 30
     - Setup SS, func (ps)
     - Hold FF, func (ps)
     - Setup SS, shift (ps)
     - Hold FF, shift (ps)
   * - 1
     - ECO stage, after round 2
     - +33.6
     - +1.3
     - not timed
     - not timed
   * - 2
     - Same set-up, the stage's reference registers
     - +33.60
     - +1.32
     - n/r
     - n/r
   * - 3
     - Same set-up, new session
     - +2.24
     - +9.45
     - n/r
     - n/r
   * - 4
     - Parasitics read before and after the constraints
     - +19.65
     - +9.57
     - n/r
     - n/r
   * - 5
     - Row 4 with ``constraints/func.sdc``
     - +19.65
     - +9.57
     - n/r
     - n/r
   * - 6
     - Row 5 with the sign-off's SPEF
     - +18.25
     - +7.26
     - n/r
     - n/r
   * - 7
     - ``eco_timing::session``, sign-off's SPEF
     - +18.62
     - +8.62
     - +426.49
     - +8.62
   * - 8
     - ``eco_timing::session``, own extraction
     - +20.80
     - +10.96
     - +415.24
     - +10.96
   * -
     - Sign-off, run 30
     - +19.29
     - +8.68
     - +427.14
     - +8.68

We compared row 7 with the sign-off end by end over its 29,173 setup and 29,135 hold ends per mode and corner. At SS
setup and FF hold no end reads more than 0.42 ps better than the sign-off. Three differences remain, and the first
two are the timer's own:

- Output ports read 39 to 70 ps worse. For an output delay with a reference register, the sign-off's timer takes that
  register's late arrival for setup (early for hold) and gives no reconvergence credit. Ours takes the early one for
  setup (late for hold) and credits the shared clock path.
- A few cell arcs differ. ``_068735_`` (OA331x2) on the path from ``log_bvalid`` to ``u_log_queue.error_pulse``
  reads 60.8 ps against 53.8 ps, so that end reads 8.2 ps worse at SS.
- The reference register at SS is ``park_data[1562]`` against the sign-off's ``fill_half1[228]``, 0.7 ps apart, which
  is the whole gap on the worst setup. At FF the register is chosen over both corners, and one SRAM input
  (``u_data_ram_w3_h0`` ``wd_in[4]``) reads 6.9 ps better for setup than the sign-off. In a session of FF alone it
  read within 0.85 ps.

Not checked
-----------

The procedures have not run inside an ECO stage, so no repair (``repair_timing`` or ``repair_design``) has been tried
on these scenes, and a second call in one session has not been tried. The own extraction was compared with the
sign-off's on run 30's final layout only. A later stage that needs the sign-off's parasitics can extract a DEF of its
database with OpenROAD, as the sign-off does, but that step has not been tried. The refusals have no failing case
under ``tests/cases``.
