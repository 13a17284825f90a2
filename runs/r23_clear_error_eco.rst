r23: the clear of wb_error as an ECO on the routed top
======================================================

Run r23 builds release 1.1 for the first time: ``make eco`` on commit
4518f0a and the sign-off command on the ECO's configuration
(``eco/clear_error/tarifa_rf_clear_error.toml``), from the routed top of
release 1.0 as run r22 rebuilt it (its DEF, byte for byte).

The edit
--------

Synthesis of the patched RTL gave 9,646 cells against 9,649 for release
1.0, so the two netlists differ in many places that the change does not
touch. Only the fan-in cone of ``u_writeback.wb_error``'s next state is
copied: 12 cells, read back from the new netlist to the outputs of seven
registers (``u_issue.packet_valid``, ``packet_cfg``, ``packet_dst[4:0]``,
``u_writeback.drop_q``, ``u_writeback.wb_error`` and
``u_reset.core_rst_n[3]``). The old next-state gate then drove nothing and
was removed. From the stage's change list (``7_eco.changes.txt``)::

    added    eco_clear_error__11777_  AO32x1_ASAP7_75t_R
    added    eco_clear_error__11776_  OA331x1_ASAP7_75t_R
    added    eco_clear_error__09730_  OR4x1_ASAP7_75t_R
    ...      (9 more: AND2x2 and eight INVx1)
    removed  _11783_                  AOI21x1_ASAP7_75t_R
    removed  FILLER_344_63            DECAPx10_ASAP7_75t_R
    ...      (15 more fill and decap cells)
    ECO eco_clear_error_: 12 cells added, 1 logic cells removed, 23 nets rerouted

Each new gate took the nearest stretch of fill to the pins it connects, in
the west column between 52 and 100 um from the die's south edge, and only
the 16 fill and decap cells under the gates were removed. Detailed routing
of the 23 nets (12 new, 11 whose loads changed) took under a second and left
no marker and no antenna violation, so the repair round did not run. The
stage's own timing, on its extraction:

================= ====================== ==================
Stage timing      release 1.0 (7_route)  ECO (7_eco)
================= ====================== ==================
setup at SS       +51.8 ps               +51.8 ps
hold at SS        +25.5 ps               +26.4 ps
hold at FF        +12.4 ps               +12.7 ps
================= ====================== ==================

A trial of the repair round, forced with a hold margin of 40 ps on a copy of
the start, added 22 hold cells on the change's nets only and routed clean.

Sign-off
--------

Every check that judges the change passed: rtl and equiv on the patched RTL
and the new synthesis, bench, coverage (100%) and gate-level runs with the
new vectors, placement, routing, slack, electrical, drc and lvs. Three
failed, none of them on the design:

::

    FAIL  frozen       6 of 7 items passed, 126 s
            fail listed: 16 frozen.except names that match no change: FILLER_344_63, FILLER_358_80, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail rf_bank: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tarifa_rf_clear_error: run once with --record, and commit it
    OPEN  mutants      1 of 2 items passed, 322 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

- ``frozen``: the check does not count fill as a start cell, so the 16
  fill and decap names in ``except`` matched nothing. The table now lists
  only the removed gate, and the change list names the fill. Placement,
  clock tree, ports, pins, pin order and outline held.
- ``levels``: the bank's GDS had been written again after the bank's own
  sign-off of run r22, by a make with another thread count, so no run of
  the bank had judged it. For the same reason the top's power counted each
  bank by its Liberty alone (11.7 mW for the top, an estimate the run
  itself flags), and the IR figure of this run means nothing.
- ``record``: the ECO's configuration has a name of its own and no row yet.
- ``mutants``: the same six survivors as release 1.0, all in modules that
  the change leaves alone (row ``tarifa_rf_clear_error:mutants`` in
  ``signoff/pending``). The draw puts one mutant into the changed lines
  (15, ``packet_valid`` stuck at 1 in the clear's decode), and run
  ``error`` catches it.

The whole ``make signoff`` that follows (run r24) signs off the bank first,
so that the top's run reads the bank's own power and GDS, records the ECO's
figures, and gives the before-and-after table of the release.

Pictures
--------

The change's region before and after, with only the wires of the 23 nets
drawn (``make eco-pictures``): release 1.0 on the left, release 1.1 on the
right.

.. image:: ../doc/images/eco_clear_error_before.png
   :alt: the region of the change in release 1.0
   :width: 175px

.. image:: ../doc/images/eco_clear_error_after.png
   :alt: the region of the change in release 1.1
   :width: 175px
