r18: the top's tool row again, and the schedule proofs
======================================================

Run r18 built no layout. It tried the top's ``tool:`` row in
``signoff/pending`` once more with the sign-off command at version 1.6d, and
ran the schedule proofs of commit cfc1826 (``make schedule-proof``), the
project's own check that stands in for that row. The layout figures of the
closing run r15 stand as they were.

The mutant bar of the top
-------------------------

Command, from the checkout of commit df323b4 (the RTL, benches and
configuration of r15; the proof files were not yet committed and are not
inputs of the function group), into a folder of its own outside the
checkout::

    signoff run signoff/tarifa_rf.toml --only lock,design,bench,coverage,mutants -j 4

Report::

    OPEN  mutants      1 of 2 items passed, 352 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF PARTIAL tarifa_rf (not signed off): 4 passed; open: mutants

The survivors are those of r11 to r16: 3, 11, 14, 18, 19 and 22 over all
modules, 93, 102 and 106 in control logic, with 100 proved equivalent. The
command lines in ``mutants/proofs`` give each proof 20 s and each set-aside
check 21 s of CPU, as in r13 and r16. The proofs of 11, 14, 18 and 22 end on
their bounded check ("Reached limit on the number of timeframes (8)"), that
of 19 in the search after it, and that of 3 on a model with no registers
("SATISFIABLE").

Cause: unchanged from r13. Fix: none to the command's figures; the row
stays, and its text now names this run and the proofs below.

Schedule proofs
---------------

Command, on commit cfc1826 (the same RTL)::

    make -j4 -k schedule-proof

Log excerpts (``build/proof/*.log``)::

    summary: engine_0 (smtbmc yices) returned pass                      top_cover, 5 s
    summary:   reached cover statement ... top_proof.sv:93 step 22
    summary: engine_0 (abc pdr) returned PASS                           bank_contexts, 35 s
    summary: engine_0 (smtbmc yices) returned pass                      bank_cover, 195 s
    summary:   reached cover statement ... bank_proof.sv:88 step 10
    summary:   reached cover statement ... bank_proof.sv:119 step 11
    summary:   reached cover statement ... bank_proof.sv:89 step 33
    summary: engine_0 (abc pdr) returned PASS                           top_streams, 361 s

``bank_contexts`` proves, for one ``rf_bank`` whose read streams keep the
interface note's rules and whose other inputs (``scan_en`` included) are
free, that context 3 is never allocated or busy, that context 2 takes only
position 2 of a three-way stream, and that context 2 is idle in the read
slot after its row 3. ``top_streams`` proves that ``tarifa_rf`` keeps those
rules at the pins of all eight banks for any input at its ports with
``test_mode`` low, from a reset of the minimum four cycles. The five
survivors in the fourth read context (11, 14, 18, 19, 22) and the control
survivors 93, 102 and 106 therefore change no output of the top in
functional mode (Tarifa-RF verification, section Schedule proofs).

Wrong inputs, each in a folder of its own outside the checkout, set with
``PROOF_BUILD`` and ``PROOF_REPLACE``:

============================================ ===============================================
Input                                        Result
============================================ ===============================================
reader taking the highest free context       ``bank_contexts`` FAIL, context 3 at step 5
stream rules with *B* = 18 for *k* = 3       ``bank_contexts`` FAIL, context 2 at step 31
issue spacing for *k* = 3 cut to 24 cycles   ``top_streams`` FAIL, stream rules at step 74
harness with ``op_data`` as an output        ``bank_contexts`` ERROR, SRAM and clock-gating
                                             cells left in the model
============================================ ===============================================

The port proofs
---------------

The survivor 3 (the test enable of ``u_bank3``'s port clock gate inverted)
needs a further invariant: the crossbar takes a bank's port only in the
cycle after a load. ``bank_port`` and ``top_takes`` state it through the
interface note's beat cycles. On the first version of the harnesses
(``scan_en`` tied low), each ran for the full 3,600 s of ``PROOF_TIMEOUT``
without a verdict: PDR reached frame 125 on ``bank_port`` and frame 23 of a
later pass over its 24 properties on ``top_takes``. A k-induction run of
each (``smtbmc yices``, depth 40) was stopped after 16 minutes with its base
case near step 26. A schedule kept by stream, one slot for each read
context, was tried so that each slot would match one context; the proof
that it gives the same beats as the schedule by instruction ran 30 minutes
without a verdict and was stopped, and that form was dropped.

On the committed harnesses of commit cfc1826 (``scan_en`` free)::

    make -k -j2 schedule-proof-port

    summary: Elapsed clock time [H:MM:SS (secs)]: 0:18:00 (1080)
    summary: engine_0 (abc pdr) returned PASS
    proof-bank_port: PASS
    make: *** [verify/verify.mk:192: proof-top_takes] Error 1

``bank_port`` passed: the bank loads its port register in the cycle before
every beat that the interface note gives. ``top_takes`` ran the full
3,600 s and was stopped by the time-out without a verdict, in frame 11 of a
later pass.

Cause: the properties relate the interface note's beat cycles to the
reader's per-context counters, or at the top to the crossbar's tick counters
of up to two instructions, and PDR finds the invariant that joins them
slowly: within 18 minutes for the bank in one version, not within an hour
in another, and not within an hour for the top. Fix: none found in this
run for the top's half; the port tasks are kept as ``make
schedule-proof-port``, which fails while ``top_takes`` reaches no verdict,
and survivor 3 rests on ``make schedule-check``.
