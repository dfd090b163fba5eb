Release 1.2 at 100 C
====================

Requirement item 4 holds idle standard-cell power to 15% of the sustained workload's because of the zonal module's
thermal budget, and that budget binds when the module is hot. Until now the idle ratio was measured at TT 25 C only.
The kit's one corner at 100 C is SS (0.63 V), where its Liberty gives an SLVT INVx1 38.8 nW of leakage against
5.1 nW at TT, and release 1.2 holds 28,097 SLVT cells besides 38,972 SLVT fill and decap cells. This record measures
release 1.2's final database at both corners before any change to it.

Measurement
-----------

``make check-idle-power`` now runs the power sessions at TT and SS from the same simulated activity (the ``test=idle``
and ``test=workload`` windows of the routed netlist) and each corner's extracted parasitics, and writes the leakage of
every standard cell. It ran on run 35's release 1.2 database with run 35's sign-off parasitics, at commit 950df98.
The macros are left out, and every figure is an estimate, since the macros have abstract views only.

::

   TT idle      standard cells 2.078 mW (leakage 0.623 mW)
   TT workload  standard cells 29.040 mW (leakage 0.450 mW)
   SS idle      standard cells 5.321 mW (leakage 4.050 mW)
   SS workload  standard cells 27.340 mW (leakage 2.938 mW)
   IDLE_RATIO TT 7.2% (limit 15%, estimate)
   IDLE_RATIO SS 19.5% (limit 15%, estimate)
   FAIL idle standard-cell power at SS is 19.5% of the workload's

At SS 100 C leakage is 76% of idle standard-cell power, and release 1.2 misses the idle ratio there. The workload
reads less leakage than the idle window because the timer weights each cell's state-dependent leakage by the states
that the activity gives, and the idle window holds more cells in their leakier states.

Leakage by Vt
-------------

========== ============= ============= ============= =============
Vt          TT idle (mW)  TT work (mW)  SS idle (mW)  SS work (mW)
========== ============= ============= ============= =============
SLVT        0.593         0.426         3.705         2.652
LVT         0.016         0.012         0.154         0.116
RVT         0.014         0.013         0.190         0.171
Total       0.623         0.450         4.050         2.938
========== ============= ============= ============= =============

The fill and decap cells carry no leakage in the kit's Liberty, so only logic, registers and the clock tree count.

Leakage by unit
---------------

Most cells are flat: synthesis flattened the logic, and the layout added buffers for slew, timing and hold.
``scripts/leakage_split.py`` therefore gives a flat cell to the unit of the nearest named register, macro or port
that it drives, and a cell that drives a clock net to the clock tree. SS 100 C, idle window, in mW:

============================== ======= ======= ======= =======
Unit                            SLVT    LVT     RVT     Total
============================== ======= ======= ======= =======
u_data_banks                    1.760   0.089   0.091   1.940
clock tree                      0.998   0.000   0.000   0.998
u_tag_pipe                      0.272   0.030   0.017   0.320
u_response_queue                0.228   0.011   0.009   0.248
u_ring_node                     0.201   0.002   0.004   0.207
u_epoch_state                   0.097   0.007   0.047   0.151
ports                           0.032   0.009   0.007   0.048
shared by two units             0.067   0.001   0.001   0.069
u_hazard_ctrl                   0.024   0.002   0.001   0.027
u_log_queue                     0.014   0.002   0.011   0.027
other                           0.013   0.000   0.001   0.014
============================== ======= ======= ======= =======

The data banks' SEC-DED decoders and their buffers carry half of it, and the clock tree, whose buffers and 1,075
gates are all SLVT, a quarter. The clock tree is not a candidate for a change of Vt (Specification, section
Release 1.3 leakage ECO).

Checks
------

- The SS ratio fails on release 1.2, which is the check's failing case on a real database. Release 1.2 therefore
  misses the idle ratio at SS 100 C, which was not measured when it was released.
- ``make test-leakage-check`` runs the leakage check on these figures (tests/cases/leakage_release_1_2.txt) against
  a reference of 4.050 mW and a limit of 60%, and fails with 100.0%, as it must. It runs in CI.
- Not measured: release 1.1 at SS with the new check (its layout differs from release 1.2's in 372 cells only, and
  its own checks in the next whole run will give the figure).
