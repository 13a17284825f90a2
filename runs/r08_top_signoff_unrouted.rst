r08: whole sign-off of the unrouted top
=======================================

The top was finished from its clock-tree database (``make
build/tarifa_rf/6_final.gds FINISH_INPUT=5_cts``, layout of r05, commit
3deaf57 and later) and the sign-off command was run whole on it, so that
every miss is on the table (``signoff run signoff/tarifa_rf.toml``, 6.5
minutes, 6 GB)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  routing      fail opens: 15727 of 15728 signal nets open
    ERROR parasitics   extraction found no routed net
    FAIL  drc          rule/M6.W.2: 43, rule/M7.W.2: 190, rule/V6.S.1-2-3: 8058
    FAIL  levels       rf_bank: no run of its own has judged this GDS
    SIGNOFF FAIL tarifa_rf (not signed off): 14 passed

Everything that needs routed wires fails or cannot run: parasitics, and
with it slack, clocks, electrical, sdc, constrained, exceptions, corners,
power and ir, and the opens of routing and lvs. These follow from the global
route that does not close (runs r05 and r07). The constraint checks pass in
the early run at every landing.

Two misses do not depend on routing:

- DRC finds the top's power grid at fault where its via stacks go from M5
  to M8 under the 1.6 um M8 straps: the stacked vias leave M6 and M7 pads
  wider than those layers allow, and the V6 cuts too close. The grid needs
  its M5-to-M8 connection split by layer, each with a cut pitch that the
  deck accepts.
- Levels wants the bank's GDS to be the one that the bank's own last whole
  run judged. The bank had been rebuilt since; ``make signoff`` runs the
  bank first, which keeps the two in step.

Every miss stands in ``signoff/pending`` with its cause.

A trial that split the grid's stack from M5 to M8 (minimum-width M6 and M7
pads, split cuts) cleared M6.W.2 but left M7.W.2 at 190, brought M7.S.2 in
at 1,386 and V6.S.1-2-3 at 5,360 (``--only drc``), so it was undone. The
M7.W.2 markers at (50.95, 120.39) and (54.15, 120.78) lie over the banks,
where the macro grid joins the banks' M6 pins to M9, so both connections
need the fix.
