r20: the top's proofs with test_mode free, and the mutant row tried again
=========================================================================

Run r20 changes no design file and no layout. It frees ``test_mode`` in the
top's proof harness (commit 0e5334d), runs ``make schedule-proof`` and the
sign-off command's function groups of the top again, and reads the worst
paths of the correlation check on the layouts of r19. The sign-off command
is at version 1.6d, as in runs r16, r18 and r19.

Proofs with test_mode free
--------------------------

Until r19 the top's harness tied ``test_mode`` low, so the stand-in for the
mutant row covered functional mode only. In the RTL, ``test_mode`` does
nothing but select the clock of every register (``rf_clock_mux``), and the
interface note lets it change only while both clocks are low. The proofs
have one clock, to which every register steps. The harness now gives
``clk`` and ``scan_clk`` the same edges and leaves ``test_mode`` free, so a
proof step stands for an edge of whichever clock is selected. Freeing
``test_mode`` with ``scan_clk`` as a free input of its own was tried first:
the proof tool stops on a clock derived through a multiplexer, which it
models only with a clock of its own for each register.

Command, on commit 0e5334d::

    make -j4 schedule-proof

    proof-bank_port: PASS         6 s, k-induction
    proof-bank_contexts: PASS    37 s, PDR
    proof-top_cover: PASS         8 s
    proof-top_takes: PASS        77 s, k-induction
    proof-top_streams: PASS     257 s, PDR
    proof-bank_cover: PASS      290 s

The three top tasks alone (``make -j3``) passed in 226 s, 102 s and 8 s.

Wrong inputs, each in a folder of its own outside the checkout, set with
``PROOF_BUILD`` and ``PROOF_REPLACE``:

============================================ ===============================================
Input                                        Result
============================================ ===============================================
issue spacing for *k* = 3 cut from 26 to 24  ``top_streams`` FAIL after 322 s (PDR): a bank's
cycles (``spacing_load`` 21 for 23)          stream breaks the rules at step 96
``op_start`` for *k* = 2 one cycle late      ``top_takes`` FAIL after 43 s: the start lemma in
                                             the induction step
============================================ ===============================================

The proofs still do not cover a reset shorter than the specified minimum,
and they say nothing about data.

The mutant row
--------------

Command, on commit 0e5334d, into a folder of its own::

    signoff run signoff/tarifa_rf.toml --only lock,design,bench,coverage,mutants -j 4

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        16 of 16 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 49 s
    OPEN  mutants      1 of 2 items passed, 339 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF PARTIAL tarifa_rf (not signed off): 4 passed; open: mutants

The survivors are those of runs r11 to r19: 3, 11, 14, 18, 19 and 22 over
all modules, 93, 102 and 106 in control logic. The command's own logs say
again why none was replaced. The proofs of 11, 14, 19 and 22 end with "No
output failed in 7 frames" and "Reached limit on the number of timeframes
(8)", and that of 18 ends at the same limit. The proof of 3, on a model with
no registers left, reports a difference ("Running CEC", "SATISFIABLE"), and
its set-aside check ends without a verdict after frame 8. The row in
``signoff/pending`` keeps its ``tool:`` reason.

A better test for mutant 3 was looked for once more. The change shows at
``u_bank3``'s pins, where ``op_data`` falls back to zero after a cycle
without a beat, against the bank's port contract, and the bank's own bench
catches it. The top's bench would need a monitor at the banks' pins inside
the design, and the sign-off command's rules for a bench forbid reaching
inside the design under test. The schedule check (``make schedule-check``)
keeps such monitors beside the bench.

Correlation, read again
-----------------------

The correlation check's path tables of r19 were read path by path, with a
timing session on each level's netlist and the three parasitic sets
(extracted, global routes, placement estimate). Nothing was changed.

- All seven paths of the bank over 5% on global routes start at
  ``wb_rot_q[0]``, whose launch clock reads 222.1 ps against 206.1 ps
  extracted. Without those 16.0 ps each of the seven would lie between
  +3.2% and +4.1%. Summed over the bank's clock nets, the global routes'
  estimate is 16.4% over extraction and the placement estimate 8.9%; over
  its signal nets, +0.1% and −0.3%.
- The bank's one path over 5% at placement (−5.89%, ``wb_rot_q[0]`` to
  ``u_memory.g_slot[5].write_data_q[15]``) loses most of its 50.4 ps on its
  last net: an ``AO32x1`` drives 13.1 fF extracted against 9.8 fF in both
  estimates, 147.6 ps against 121.4 ps. Its slack is 192.5 ps.
- At the top, the clock nets read 6.6% over extraction on global routes
  and 12.5% at placement, and the worst paths (a merge's receive register
  to an operand register, 180 to 200 ps of slack) gather the long nets
  between the merges, as run r16 found.

A scale for the clock nets of the global routes alone would bring the
bank's seven paths within 5% on this layout, but not the placement path;
and each clock scale so far was fitted to one layout, while the clock nets'
error moved from one layout to the next (run r14). It was not tried; the
row ``correlation_paths`` stays with its figures.
