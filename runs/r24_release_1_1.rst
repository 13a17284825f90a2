r24: release 1.1 signed off beside release 1.0
==============================================

Run r24 is one ``make signoff ECO_SIGNOFF_FLAGS=--record`` of commit
0e84da8, at the default ``THREADS``. It signs off release 1.0's bank and
top, runs the project's own checks on them, builds the ECO of release 1.1 on
the routed top, signs it off with its own configuration (writing its row of
``runs/signoff.csv`` once), and runs the same own checks on it. CI on a clean
clone of the same commit passed in about 22 minutes.

Excerpts::

    SIGNOFF PASS rf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tarifa_rf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 155 s
            note: placement: frozen.except allows 1 changes
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1033 s
    PASS  lvs          7 of 7 items passed, 1031 s
    OPEN  mutants      1 of 2 items passed, 354 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tarifa_rf_clear_error (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    FLOORPLAN CHECK PASS tarifa_rf
    PASS SLVT 6017 of 84699 instances, 7.10% (at most 25%) build/eco/clear_error/6_final.def
    RESET X PASS
    SCAN SHIFT PASS
    flat timing tarifa_rf ss: setup wns 55.6 ps, hold wns 19.0 ps, spread 65.6 ps (limit 100 ps) over 19086 sinks
    flat timing tarifa_rf ff: setup wns 235.1 ps, hold wns 4.8 ps, spread 58.9 ps (limit 100 ps) over 19086 sinks
    IR SPREAD PASS
    checks-eco: 0 failed checks
    make signoff: 1 failed steps

The failed step is the correlation of release 1.0, whose path target stays
open in ``signoff/pending`` (+5.9% in the bank and +9.3% at the top, as in
r15). The ECO's ``frozen`` check counts its changes against the routed top of
release 1.0: 12 cells added, 1 removed, 0 resized, 0 moved and 24 nets
rerouted (the stage's own list has 23, the new and touched nets, and the
check also counts the removed gate's output).

Before and after
----------------

======================================= ================ ================
Figure (sign-off unless named)          release 1.0      release 1.1
======================================= ================ ================
verdict of the top                      OPEN (mutants)   OPEN (mutants)
setup at SS                             +56.11 ps        +55.46 ps
hold at FF                              +12.03 ps        +12.03 ps
clock skew at the top                   66.0 ps          66.0 ps
flat setup at SS, flat hold at FF       +55.6, +4.8 ps   +55.6, +4.8 ps
skew across the hierarchy, SS and FF    65.6, 58.9 ps    65.6, 58.9 ps
power at TT (workload)                  228.89 mW        228.90 mW
static IR drop (share 2.4%)             1.33%            1.33%
cell area                               2,641.4 um2      2,642.1 um2
wire length                             495,838 um       496,193 um
instances in the DEF                    84,678           84,699
SLVT share                              7.10%            7.10%
mutants over all modules                24 of 30         24 of 30
DRC, LVS, routing                       clean            clean
======================================= ================ ================

Setup at SS moved by 0.65 ps and hold at FF not at all, within the 5 ps
that the release allows, with every limit met. The 21 more instances are
the 12 new gates less the removed one and 10 more fill cells, since the
refill closes the gaps left beside the new gates with smaller cells.

The hand-off views of the top of release 1.1 (``make views``, in
``build/handoff/release-1.1``) were built and each read back once before
this run, from the same ECO database, which r24 found up to date and did not
build again::

    READ-BACK PASS   (11 of 11: timing at ss, tt and ff in both modes,
                      Liberty at ss, tt and ff, corner order, LEF, GDS)
    clock to output   ss 676.3 ps, tt 495.4 ps, ff 395.0 ps

What went unchecked
-------------------

- The correlation check was not run on the ECO: release 1.1 has no stage
  before routing of its own, and its estimates are those of release 1.0.
- The ECO's mutant row stands as ``tarifa_rf_clear_error:mutants`` in
  ``signoff/pending``, with the six survivors of release 1.0. The proofs of
  ``make schedule-proof`` read the released RTL, in which the banks, the
  issue spacing and the crossbar are the same as in release 1.1.
