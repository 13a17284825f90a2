r36: minimum reset of 8 cycles, vectors generated again
=======================================================

A check of release 1.5 at its ports against the interface note found no
fault of the RTL, but a minimum reset that was too short. Every register
first takes the reset at the end of cycle *s* + 5, after the two-flop
synchronizer and three more stages. With ``rst_n`` low for only 4 cycles the
reset ends before that edge, so ``iss_ready`` can be high in cycle 0 or 1
after release and a packet accepted there is lost, and operand beats due in
*s* + 4 and *s* + 5 leave after release. Six low samples put every register
in reset before cycle 0, and two more cover an uncertain first and last
sample, so the interface note now gives 8 cycles.

The model's minimum (``MIN_RESET_CYCLES``) went from 4 to 8. The
generator's fixed reset lengths were tied to it (the minimum, one and two
cycles more, and the low samples of the shift cases), so that every reset
is still tested at the minimum length, and ``tests/cases/vectors`` was
generated again. The RTL, constraints and flow did not change. The same
check corrected the documents on the SRAM words that a shift can change at
the top (six, not two), three mode rules, the top's clock gates (it has
none) and the reason given for the port clock gate's mutant survivor.

Run r36 is one ``make signoff`` (without ``--record``) on a clean clone of
commit 37b73ed into an empty build folder, at the default ``THREADS``.

Excerpts::

    SIGNOFF PASS rf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 34 s
    PASS  gatesim      24 of 24 items passed, 73 s
    OPEN  mutants      1 of 2 items passed, 210 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN tarifa_rf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    sram-clocks scan: 1273 cycles (58 in a shift), 4263 SRAM edges, 4263 slot accesses in 551 row accesses (313 reads, 238 writes), 9633 idle bank cycles, 77209 idle slot cycles, 0 edges in idle cycles, 0 in a shift, 0 misses
    FLAT TIMING FAIL: clock arrival spread 103.4 ps over 100 ps
    BLOCK POWER PASS
    block power of tarifa_rf at TT, workload run: 67.27 mW
    make signoff: 1 failed steps

Both levels came out as in run r35, with the same sign-off figures (setup
+131.6 and +69.5 ps, hold +1.9 ps at both levels, 22.64 and 192.65 mW),
hold buffers (589 and 2,159), SLVT counts, spare reach and block power. The
top's bench passed on the new vectors in 0.48 s of simulation, and its
netlist simulation on the synthesized and the final netlist passed. The
mutant row was tried again with the command at 1.6d and gave the same draw
and the same six survivors (2, 10, 14, 18, 19 and 22). The one failed step
is flat timing and correlation, as in r35, on the rows that stand in
``signoff/pending``. Before this run the model's 49 tests, ``make
vectors-check``, ``make sim``, ``make sim-starts`` (36 of 36) and ``make
schedule-check`` passed in the working tree. The reset X check keeps its
4-cycle reset and the schedule proofs their later resets of 4 cycles or
more, half the new minimum, so they cover every reset that the note allows.
Both passed in r36.

============ =================== ===================
Vector run   cycles, bd68bae     cycles, 37b73ed
============ =================== ===================
``error``    477                 485
``random1``  2,225               2,229
``random2``  4,461               4,455
``reset``    4,135               4,414
``scan``     1,253               1,273
============ =================== ===================

The other seven runs did not change. ``workload``, the block power's run,
already began with an 8-cycle reset.

Not checked
-----------

- No test was added for the short resets themselves. The model now refuses
  a reset below the minimum, so the vectors cannot hold one.
- The six-word bound after a shift at the top was not simulated. The bank's
  shift testbench shows the two-word case at the bank's pins (run r27).
