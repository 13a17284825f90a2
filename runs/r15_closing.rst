r15: closing run
================

One ``make THREADS=8 signoff`` on a clean clone of commit 319e42c, with an
empty build folder, rebuilt both levels from the RTL to GDS, ran the sign-off
command on the bank and then on the top, and ran the project's own checks. It
took 36 minutes. Every figure of the layouts equals that of trial r14f of
run r14, whose flow it is, and each level's recorded figures
(``runs/signoff.csv``) were met exactly.

Sign-off
--------

``rf_bank`` is signed off::

    PASS  mutants      2 of 2 items passed, 237 s
    PASS  record       14 of 14 items passed, 0 s
    figures: synth_cells=5939 die_area_um2=7473.8 core_area_um2=6320.6 cell_area_um2=1302.9
      wire_length_um=72956 power_mw=27.15 period_ns=0.943 setup_slack_ns=0.13795
      hold_slack_ns=0.004374 timed_endpoints=9210 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``tarifa_rf`` is not signed off. Every check passes but the mutant bar over
all modules, which stands in ``signoff/pending`` as a ``tool:`` row::

    OPEN  mutants      1 of 2 items passed, 275 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  ir           2 of 2 items passed, 393 s
    PASS  drc          3 of 3 items passed, 753 s
    PASS  lvs          7 of 7 items passed, 846 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_instruction=8 bench_operand_latency_cycles=9
      synth_cells=9641 die_area_um2=84211 cell_area_um2=2641.4 wire_length_um=4.9584e+05
      power_mw=228.89 period_ns=0.943 setup_slack_ns=0.05611 hold_slack_ns=0.012025
      timed_endpoints=13110 exceptions=8 excepted_endpoints=4 max_delays_ns=0.4
    SIGNOFF OPEN tarifa_rf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The six survivors are mutants 3, 11, 14, 18, 19 and 22, as in runs r11 to
r14. Their verdicts and why the command's analysis did not replace them are
in the design checks notes (section on mutant survivors).

================================ ============== ==============
Figure                           ``rf_bank``    ``tarifa_rf``
================================ ============== ==============
setup at SS                      +137.9 ps      +56.1 ps
hold at FF                       +4.4 ps        +12.0 ps
clock skew                       23.1 ps        66.0 ps
power at TT, workload            27.15 mW       228.89 mW
static IR drop (share)           0.27% (0.6%)   1.33% (2.4%)
mutants, all and control         28/30, 16/20   24/30, 17/20
================================ ============== ==============

Own checks
----------

=================================== ======= ==================================================
Check                               Result  Figure
=================================== ======= ==================================================
``make ir-spread``                  pass    drawn share 0.86 to 1.11, worst region 8.3 points
floorplan, both levels              pass    scan chains 2,066 and 2,430 flops
SLVT share                          pass    0.02% bank, 7.10% top
reset X, RTL and netlists           pass
scan shift, both levels             pass    18,958 flops, 0 mismatches
flat timing, SS and FF              pass    setup +55.6 ps, hold +4.8 ps, spread 65.6 ps
correlation, capacitance            pass    bank −0.5 to +4.1%, top −7.8 to +8.4%
correlation, paths                  fail    worst +5.9% bank, +9.3% top (limit 5%)
=================================== ======= ==================================================

The make target ran flat timing and then stopped at the bank's correlation,
which failed on its path target, so the top's correlation did not run inside
the target. It was run at once after, with ``make correlation-tarifa_rf`` on
the same build, and gave the figures of r14f (+8.27% worst on global routes,
+9.33% on placement, 32 and 52 paths over 5%). The sign-off target now runs
that step with ``-k``, so that every check runs.

Pictures
--------

The pictures in ``doc/images`` were made from this build with ``make
pictures``: both levels placed and routed, and the top's routing demand at
global route, drawn from the router's guides (``6_groute.guide``).

.. figure:: ../doc/images/tarifa_rf_congestion.png
   :alt: routing demand of the top at global route
   :width: 640px

   Routing demand of the top at global route. Each gcell shows the share of
   its tracks that the guides take, in the busier direction: dark blue is
   free, green half, yellow 80% and red full. Over the banks, outlined in
   grey, only the vertical M7 tracks count.

Each strip is green along most of its length, which matches the channel
measurement of r10 (r10: the top routed), where each strip carried its
row's 384-wire partial bus on 52% of its tracks on the layout of r11. The
east column, which takes both rows' buses to the operand registers, is the
fullest region, as it was there. Global route left no edge over in this run.

Not checked
-----------

The hand-off views were built (``make views`` is part of the first and
third steps) and read back by the views step of both levels. Dynamic IR
drop, electromigration and a bump array at another phase were not analysed.
