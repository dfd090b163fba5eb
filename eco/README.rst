Patches
=======

The RTL, the bench and the design file stay as frozen at release 1.1, and every later change to them is a patch in this folder. ``make sources`` applies the patches in order to a copy of ``rtl/``, ``tb/`` and ``design.json`` in ``build/sources/src/``, and both levels are built and judged from that copy.

=========================== ===================================================================================
Patch                       Change
=========================== ===================================================================================
``data_ue_loc.patch``       Release 1.2: the ring register DATA_UE_LOC, its model and the bench run ``+test=ue_loc``
``replay_order.patch``      Releases 1.4 and 2.1: the victim choice in L from the C stage's decision, the failed-fill answer behind the same-line order checks, and the bench run ``+test=replay``
=========================== ===================================================================================

The make rules of release 1.2's functional ECO on release 1.1's database, of release 1.3's leakage ECO and of the superseded releases' sign-off are kept in ``release_1_2.mk``, ``release_1_3.mk`` and ``superseded.mk``. Main does not include them, and they run at commit 62093bd, whose Makefile does.

Release 1.2 ECO
---------------

Release 1.2 adds the ring register DATA_UE_LOC to release 1.1's design.

Bench
~~~~~

The reference model predicts DATA_UE and DATA_UE_LOC, and every ring read of either register in every run is compared with it. To give an event its way, the model follows each set from reset for as long as only one line of the set can be missing at a time, and takes the way of a miss from the lowest invalid way or from the victim that the miss sends. It also follows the words that a double error from INJECT leaves uncorrectable, so a read of such a half must fail and counts once, as does a dirty victim that holds such a word. The new run ``+test=ue_loc`` covers:

- reads of either half with several uncorrectable words, and single errors that leave the register at 0,
- victims with uncorrectable words in one half, in both halves and in the check row, and a clean line with an uncorrectable word evicted without a count,
- the first event held while DATA_UE counts on, a write that clears it, ``ring_rst_n`` that leaves it and ``rst_n`` that clears it,
- a ring write to DATA_UE_LOC in the ``clk`` cycle of a counted event, and a read hit and a dirty eviction accepted on consecutive edges in both orders.

For the write in the cycle of an event, two failing reads are accepted back to back and their delay is swept over 40 ``clk`` cycles against one ring write. DATA_UE_LOC follows DATA_UE by one ``clk`` cycle, for events and writes alike, and the write answers with the register's value in the cycle of its access. The reference model works out the answer and the value left behind for a write in each cycle around the two events, which gives three outcomes:

- a write after both events answers with the first read's location and leaves 0,
- a write in the cycle of the second event answers 0 and leaves the second read's location,
- a write in or before the cycle of the first event answers 0 and leaves the first read's location. The register was empty before the first event, so a write in its cycle cannot be told from an earlier one.

Only the second outcome shows a write and an event in the same cycle. The run fails on any other answer and value, on outcomes out of this order as the delay grows, if the model gives the second outcome the same answer and value as another, and unless all three are reached. The counts of each outcome are in the table below.

The claim that a read event and a victim event never count in one cycle is checked through its consequence, that DATA_UE equals one count per failing read and per dirty victim with an uncorrectable word at every read of it, in every run. The sign-off bench does not reach inside the design, so the C stage itself is not observed, and the consecutive lookups are shown by acceptance on consecutive edges, an answer within 7 cycles and a miss sent within 5 cycles of acceptance.

We ran ``make eco-sources`` and then ``signoff run signoff/l2_slice_eco.toml -j 4 --only lock,design,bench,coverage,mutants,faults --out build/signoff/eco_func``. Every run of the bench passed, and the figures are those of that run:

=================================== ===================================================================
Check                               Result
=================================== ===================================================================
Line coverage                       99.4% (982 of 988)
Branch coverage                     99.5% (367 of 369)
Mutants over all modules            30 of 30 caught, one more proved equivalent, three set aside
Mutants in control logic            20 of 20 caught
DATA_UE_LOC faults                  10 of 10 caught
Sweep in ``+test=ue_loc``           after both 17, with the second 1, with or before the first 22 delays
=================================== ===================================================================

The six lines and two branches missed are in release 1.1's tag pipeline, none in the new logic. No drawn mutant fell in lines that the patch adds, so the faults below each damage one line of the new logic in release 1.2's patched copy. The failing runs are those whose logs in the same run end without ``BENCH PASS``.

=================================== ============================================================ ==========================
Fault                               Damage                                                       Failing runs
=================================== ============================================================ ==========================
``ue_loc_valid_not_held``           every event loads the register, valid or not                 ``ecc``, ``ue_loc``
``ue_loc_write_decoded_at_0e``      the clearing write is decoded at FILL_ERR's address          ``ue_loc``
``ue_loc_write_drops_event``        a write in the cycle of an event clears it                   ``ue_loc`` (sweep)
``ue_loc_sources_swapped``          reads are recorded as source 2 and victims as source 1       ``ecc``, ``ue_loc``
``ue_loc_victim_upper_half_first``  a victim with errors in both halves gives half 1             ``ue_loc``
``ue_loc_highest_word_first``       the highest uncorrectable word of the half is given          ``ue_loc``
``ue_loc_way_bits_crossed``         the two way bits are exchanged                               ``ue_loc``
``ue_loc_set_bits_crossed``         set bits 0 and 1 are exchanged                               ``ecc``, ``ue_loc``
``ue_loc_valid_kept_at_reset``      ``rst_n`` clears the fields but not the valid bit            ``ue_loc``
``ue_loc_cleared_by_ring_reset``    the ring domain's reset also clears the register             ``ue_loc``
=================================== ============================================================ ==========================

Counter saturation is not run. Whether a clean line evicted with an uncorrectable word counts is not stated outright in the Interface, and the bench takes it from the rule that only a miss that evicts a dirty line gives a victim event.
