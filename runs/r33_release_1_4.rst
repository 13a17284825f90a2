r33: release 1.4 with spare cells
=================================

Run r33 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit eedc667 into an empty build folder, at the default ``THREADS``. It
rebuilt both levels with their spare groups from the RTL to GDS, ran the
sign-off command on the bank and then the top, recorded both levels'
figures, and ran the project's own checks, the hold classes, the block
power and the hand-off views. Both levels came out exactly as the last
layouts of run r32. CI on a clean clone of commit accf7f3, which builds the
same layouts, passed.

Excerpts::

    SIGNOFF PASS rf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tarifa_rf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed      (top: 24 of 30, the same six survivors as r29 and r31)
    spares: 7 groups, 98 cells, 12.8 um2, 1.01% of 1267.6 um2 of standard cells
    reach: 2066 registers, largest 26.7 um (...write_data_q\[14\]$_DFF_P_ to spare_channel0_north_tie), limit 30.0 um
    spares: 14 groups, 196 cells, 25.5 um2, 1.08% of 2366.0 um2 of standard cells
    reach: 2430 registers, largest 42.9 um (u_crossbar.op_a_data\[31\]$_DFFE_PP_ to spare_east_operands_tie), limit 60.0 um
    PASS SLVT 5 of 23175 instances, 0.02% (at most 25%) build/rf_bank/6_final.def
    PASS SLVT 10564 of 84556 instances, 12.49% (at most 25%) build/tarifa_rf/6_final.def
    flat timing tarifa_rf ss: setup wns 57.3 ps, hold wns 23.3 ps, spread 80.2 ps (limit 100 ps) over 19226 sinks
    flat timing tarifa_rf ff: setup wns 251.4 ps, hold wns 2.1 ps, spread 49.7 ps (limit 100 ps) over 19226 sinks
    CORRELATION FAIL: M4 capacitance +10.6% (set-up 0.1813, extraction fits 0.164 fF/um)
    CORRELATION FAIL: M2 capacitance -11.9% (set-up 0.1545, extraction fits 0.1753 fF/um)
    CORRELATION FAIL: global_routing estimate misses a path by +8.2% (u_crossbar.select[15]$_DFFE_PP_/QN -> u_crossbar.op_b_data[101]$_DFFE_PP_/D)
    CORRELATION FAIL: placement estimate misses a path by +9.5% (u_writeback.bank_wb_rot[1]$_DFFE_PP_/QN -> u_bank4/wb_rot[1])
    hold buffers of rf_bank: 606 in 454 chains (build/rf_bank/6_final.v)
    hold buffers of tarifa_rf: 1437 in 1229 chains (build/tarifa_rf/6_final.v)
    BLOCK POWER FAIL: 910 pins without simulated activity, over the allowance of 0 (first spare_east_operands_aoi0/Y); ...
    make signoff: 2 failed steps

The two failed steps are the correlation and the block power. The
correlation's stage margin is met at both levels: the bank signs off
15.3 ps and the top 8.2 ps above its global-route prediction. The bank's
path errors are now within 5% (+4.51% worst at global route, −3.08% at
placement), and the top's stay open (+8.2% and +9.5%). The capacitance
target fails on one layer of each level (below). Every other step passed:
IR spread (8.0 points worst region), the floorplan and spare checks, reset
X, the schedule proofs, the SRAM clock check and the eight gate mutants,
the shift testbench on the routed bank, the scan shift of both levels on
the routed netlists, flat timing, the hold classes and the hand-off views
with every view read back.

The block power stopped because the 910 outputs of the spare cells, which
stand on no net, carry no simulated activity. The power run now sets them
apart by name (commit 41f6306) and was run again on this run's build:

::

    block power: 910 outputs of spare cells left out of the activity checks
    block power tarifa_rf: 98182 leaf instances, 64 SRAMs in 8 blocks, 310757 pins with recorded activity, 0 without
    BLOCK POWER PASS
    block power of tarifa_rf at TT, workload run: 67.44 mW

Before and after
----------------

================================ ================ ================
Figure                           r31 (1.3)        r33 (1.4)
================================ ================ ================
setup at SS, bank / top          +126.2 / +55.3   +132.0 / +65.1
hold at FF, bank / top           +1.2 / +5.1      +0.1 / +5.1
flat setup SS / hold FF          +65.5 / +4.5     +57.3 / +2.1
spread across the hierarchy      75.0 / 68.1      80.2 / 49.7
(SS / FF)
clock skew, bank / top           28.8 / 66.4      40.1 / 68.1
IR drop, bank / top              0.20% / 0.68%    0.16% / 0.73%
sign-off power, bank / top       22.57 / 191.37   22.74 / 193.01
block power, workload, TT        65.97 mW         67.44 mW
hold buffers, bank / top / block 395 / 1,570 /    606 / 1,437 /
                                 4,730            6,285
SLVT, bank / top                 0.03% / 6.83%    0.02% / 12.49%
global route minus sign-off,     −16.9 / +20.4    −15.3 / −8.2
bank / top (ps)
================================ ================ ================

The bank's hold at FF is met by 0.1 ps, on a write-data path into an SRAM,
as in r31. The router repairs hold there to a margin of 0, so the figure
says that the repair ended exactly at its target.

Hold classes
------------

=============== ======== ======== =========
Class           Bank     Top      Block
=============== ======== ======== =========
scan            7        61       117
into an SRAM    418      0        3,344
bank to top     0        1,099    1,099
inputs          181      274      1,722
other           0        3        3
all             606      1,437    6,285
=============== ======== ======== =========

The block carries 6,285 hold buffers against 4,730 in r31, within the limit
of 9,883. The bank's into-SRAM class rose from 225 to 418. Without their
buffers 269 of 284 padded SRAM pins would miss hold by up to 42.3 ps (mean
18.6 ps), against 190 of 220 by up to 24.9 ps (mean 8.1 ps) in r31. Nothing
in the SRAM clocking changed, so the rise follows the bank's new tree, which
the spare flops changed (below). The cause was not traced further.

Block power
-----------

The block power is 1.47 mW above release 1.3 and 0.81 mW above its limit
of 66.63 mW. The SRAMs draw the same (43.96 mW), and the cells 1.49 mW
more. Nearly all of it is clock: the bank's tree holds 171 buffers against
141 in r31, and the bank clock buffers take 3.68 mW in the block against
2.71. The spare cells themselves take 0.19 mW, the clock pins of their 140
flops. The bank's 14 spare flops hang on eight leaf nets together with
functional registers, two of them with only one or two others, so the
extra buffers are not branches of the spares alone. The tree builder
clustered and balanced the tree anew with the 14 added sinks, which we did
not trace further.

Two trials after this run took the spare flops off the tree:

- Cut before the tree and hung on the nearest leaf net of the free tree
  afterwards, the bank had 160 tree buffers, but its sign-off setup at SS
  fell to +109.1 ps, under the limit of +121.2 ps, on the port path from
  ``wb_valid`` to the write-back gate, whose reference is the mean clock
  arrival of the bank's registers.
- Moved after the tree to the nearest leaf net that also clocks functional
  registers, with every buffer left without a load taken out, only 3 of
  the 14 moved and no buffer came free, which showed that the spares have
  no branch of their own.

Neither was kept, and the power target stays open in ``signoff/pending``.

Capacitance
-----------

The bank's M4 fits at 0.1640 fF/um (0.1707 in r31) against a set-up value
of 0.1813, and the top's M2 at 0.1753 (0.1656 in r31) against 0.1545. A
trial after this run set both to the middle of the two fits (0.1674 and
0.1705). The top's global route then ended two gcell edges over capacity,
at the east end of the north strip and at a south strip corner, as a
higher M2 value did in release 1.3, so the values were kept and the target
stays open in ``signoff/pending``.

Pictures
--------

.. image:: ../doc/images/rf_bank_spares.png
   :alt: spare group in the bank's west pair channel with its tie net
   :width: 400px

The group ``channel0_south`` in the bank's west pair channel (x 12.5 to
20.5 um, y 20.5 to 25.5 um), with the wires of the spare tie nets alone.

.. image:: ../doc/images/tarifa_rf_spares.png
   :alt: spare group beside the top's first merge with its tie net
   :width: 400px

The group ``merge0`` east of ``u_bank0``, beside the first merge (x 96.5
to 105.5 um, y 31 to 37.5 um).

What sign-off reads in the spares
---------------------------------

As in r32: no unclocked register, 0 unlisted constant outputs, and the
equivalence and RTL checks compare the functional registers only (2,066
clocks in the bank, 2,430 at the top). The flat timing's port reference
counts the spare flops with the level's registers (2,458 at the top).

Not checked
-----------

- The block power of this run's layouts was measured with the power run
  of commit 41f6306, not with that of the run's own commit, which stopped.
- The ECO stage's new hold repair was not run, since no change is pending.
- Whether every spare input pin can be reached on M2 to M4 was not routed
  as a trial; it rests on the placement rule of the spare stage.
