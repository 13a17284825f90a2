r19: a rebuild on a new build folder, and the port proofs by k-induction
========================================================================

Run r19 is one ``make THREADS=8 signoff`` of commit 75144b2 into an empty
build folder, and the port proofs of commit 056096e. The sign-off command
is at version 1.6d, as in runs r16 and r18.

The rebuild
-----------

The build folder of the earlier runs was gone, so both levels were built
again from the committed files. The run took 58 minutes, with the proofs
below running beside it. Every figure of both sign-off reports equals the
recorded one (``runs/signoff.csv``, the record check) and so r15's and
r17's. Excerpts of ``make signoff``::

    PASS  mutants      2 of 2 items passed, 300 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS rf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    OPEN  mutants      1 of 2 items passed, 346 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1038 s
    PASS  lvs          7 of 7 items passed, 1062 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=228.89 period_ns=0.943 setup_slack_ns=0.05611 hold_slack_ns=0.012025
    SIGNOFF OPEN tarifa_rf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

    IR SPREAD PASS
    FLOORPLAN CHECK PASS rf_bank
    FLOORPLAN CHECK PASS tarifa_rf
    PASS SLVT 4 of 24749 instances, 0.02% (at most 25%) build/rf_bank/6_final.def
    PASS SLVT 6015 of 84678 instances, 7.10% (at most 25%) build/tarifa_rf/6_final.def
    RESET X PASS
    SCAN SHIFT PASS
    flat timing tarifa_rf ss: setup wns 55.6 ps, hold wns 19.0 ps, spread 65.6 ps (limit 100 ps) over 19086 sinks
    flat timing tarifa_rf ff: setup wns 235.4 ps, hold wns 4.8 ps, spread 58.9 ps (limit 100 ps) over 19086 sinks
    CORRELATION FAIL: global_routing estimate misses a path by +5.9% (wb_rot_q[0]$_DFF_P_/QN -> ...)
    CORRELATION FAIL: global_routing estimate misses a path by +8.3% (u_crossbar.u_merge0/bank_q[124]$_DFF_P_/QN -> ...)
    make signoff: 1 failed steps

The top's mutant bar met the same six survivors over all modules (3, 11,
14, 18, 19 and 22) and the same three in control logic (93, 102 and 106)
as runs r11 to r18, so the ``tool:`` row stays. The correlation paths miss
by the figures in ``signoff/pending``, as in r15 to r17.

The port proofs
---------------

Run r18 left the proof behind top mutant 3 half done: the crossbar's half
(``top_takes``, the crossbar takes a bank's port only in the cycle after one
of its beats) reached no verdict in an hour with PDR, and the bank's half
(``bank_port``) passed in 18 minutes on one version of its harness and ran
past an hour on another.

Cause: each property relates counters in different units (the issue unit's
launch and spacing, the crossbar's ticks, the reader's contexts) to the
beat schedule of the interface note, and PDR has to find those relations
as clauses over bits before it can close the induction. k-induction without
them fails its step from unreachable states, and with a depth of 40 its
base case alone ran past 16 minutes.

Fix: each harness now states the relations as lemmas, assertions proved
together with the property, and the two tasks are decided by k-induction
at depth 4 (Tarifa-RF verification, section Port proofs). The lemmas were
found from the induction step's counterexamples, one state at a time:
for the top, the ages since the latest instruction and since the
crossbar's latest start, the issue unit's launch, spacing counter and
table, the crossbar's counters and selects, and each bank's schedule; for
the bank, each reader context's position and age, and the match between
busy contexts and the schedule's streams. ``bank_port`` takes the three
invariants that ``bank_contexts`` proves on the same harness as
assumptions.

Command, on commit 056096e::

    make -j4 schedule-proof

    proof-bank_port: PASS        11 s, k-induction
    proof-bank_contexts: PASS    66 s, PDR
    proof-top_cover: PASS        10 s
    proof-top_takes: PASS       145 s, k-induction
    proof-bank_cover: PASS      369 s
    proof-top_streams: PASS     388 s, PDR

Wrong inputs, each in a folder of its own outside the checkout, set with
``PROOF_BUILD`` and ``PROOF_REPLACE``:

============================================ ===============================================
Input                                        Result
============================================ ===============================================
reader's first beat one cycle late           ``bank_port`` FAIL: the emit counter's lemma in
(``emit_wait_q`` loaded with *k* − *p* + 1)  the induction step; a bounded run (depth 16) of
                                             the r18 harness without lemmas fails the port
                                             property at step 9
``op_start`` for *k* = 2 one cycle late      ``top_takes`` FAIL: the start lemma in the
                                             induction step
============================================ ===============================================

No bounded run of the top's harness without lemmas was made on its wrong
input: in r18 such a run needed 19 minutes to reach step 23.

With both halves proved, ``make schedule-proof`` shows for every input at
the top's ports with ``test_mode`` low that the crossbar takes a bank's
port only in the cycle after the bank has loaded it for a beat. Mutant 3
adds loads of ``u_bank3``'s port register in other cycles only, so it
changes no output in functional mode, as the five survivors in the fourth
read context do (run r18). The sign-off command's verdict is unchanged:
the row in ``signoff/pending`` keeps its ``tool:`` reason and now names
this proof. The proofs do not cover ``test_mode`` high.
