r31: release 1.3 signed off
===========================

Run r31 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit e009a57 into an empty build folder, at the default ``THREADS``. It
rebuilt both levels from the RTL to GDS, ran the sign-off command on the
bank and then the top, recorded both levels' figures, and ran the project's
own checks, the hold classes, the block power and the hand-off views. Both
levels came out as in the last layout of run r30 (the same routed timing).
CI on a clean clone of the same commit passed.

Excerpts::

    SIGNOFF PASS rf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tarifa_rf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed      (top: 24 of 30, the same six survivors as r29)
    IR SPREAD PASS
    PASS SLVT 6 of 22829 instances, 0.03% (at most 25%) build/rf_bank/6_final.def
    PASS SLVT 5597 of 81909 instances, 6.83% (at most 25%) build/tarifa_rf/6_final.def
    sram-clocks workload: 3534 cycles (0 in a shift), 43208 SRAM edges, 43208 slot accesses ... 0 edges in idle
    flat timing tarifa_rf ss: setup wns 65.5 ps, hold wns 16.3 ps, spread 75.0 ps (limit 100 ps) over 19086 sinks
    flat timing tarifa_rf ff: setup wns 259.3 ps, hold wns 4.5 ps, spread 68.1 ps (limit 100 ps) over 19086 sinks
    CORRELATION FAIL: global_routing estimate misses a path by +9.2% (u_writeback.bank_wb_data[107]$_DFFE_PP_/QN -> u_bank4/wb_data[107])
    CORRELATION FAIL: placement estimate misses a path by +12.4% (u_writeback.bank_wb_data[107]$_DFFE_PP_/QN -> u_bank3/wb_data[107])
    CORRELATION FAIL: signed-off WNS 55.3 ps lies 20.4 ps below the global-route prediction (20 ps allowed)
    hold buffers of rf_bank: 395 in 388 chains (build/rf_bank/6_final.v)
    hold buffers of tarifa_rf: 1570 in 1161 chains (build/tarifa_rf/6_final.v)
    block power of tarifa_rf at TT, workload run: 65.97 mW
    make signoff: 1 failed steps

The failed step is the correlation. Its path target stays open in
``signoff/pending`` (bank +7.6% at both estimates, top +9.2% at global route
and +12.4% at placement). Its capacitance target holds, bank +0.4 to +6.2%
and top −6.7 to +5.3% on every layer. Its stage-margin target is missed at
the top by 0.4 ps: sign-off reads 55.3 ps, 20.4 ps below the global-route
prediction of 75.7 ps (20 ps allowed), because sign-off's port reference
reads later than the layout's and the worst path is now the crossbar's.
The bank's sign-off lies 16.9 ps above its prediction. Every other step
passed: IR spread (0.83 to 1.23 of the equal share, 8.1 points worst
region), the schedule proofs, the SRAM clock check and the eight gate
mutants, the shift testbench on the routed bank, reset X, the scan shift of
both levels, flat timing, the hold classes, the block power and the
hand-off views.

Hold buffers
------------

``make hold-classes`` on r29 (release 1.2) and r31 (release 1.3):

=============== =============== =============== ===================
Class           Bank, r29/r31   Top, r29/r31    Block, r29/r31
=============== =============== =============== ===================
scan            1,094 / 5       1,050 / 70      9,802 / 110
into an SRAM    560 / 225       0 / 0           4,480 / 1,800
bank to top     0 / 0           3,297 / 1,185   3,297 / 1,185
inputs          172 / 165       321 / 308       1,697 / 1,628
outputs         0 / 0           200 / 7         200 / 7
other           36 / 0          2 / 0           290 / 0
all             1,862 / 395     4,870 / 1,570   19,766 / 4,730
=============== =============== =============== ===================

The block carries 23.9% of release 1.2's hold buffers, under the half that
is the target. The need without the buffers at FF (``func``), release 1.3:

============== ======================= =============== ===============
Class          End points that miss    Worst miss      Mean miss
============== ======================= =============== ===============
bank, inputs   161 of 161              29.8 ps         16.9 ps
bank, SRAM     190 of 220              24.9 ps         8.1 ps
bank, scan     1 of 5                  27.8 ps         27.8 ps
top, bank      326 of 927              38.0 ps         14.9 ps
top, inputs    166 of 182              48.3 ps         27.9 ps
top, outputs   0 of 4
top, scan      24 of 54                34.7 ps         13.8 ps
============== ======================= =============== ===============

Worst hold paths through each class's buffers at FF (``func``):

============== ======= ============================================ ======= ==================================== =======
Class          Slack   Launch                                       ps      Capture                              ps
============== ======= ============================================ ======= ==================================== =======
bank, inputs   +8.4    port reference, ``wb_data_q[122]``           97.5    ``rd_rot_q[0]``                      113.0
bank, SRAM     +16.2   ``g_slot[6].write_data_q[26]``               94.7    slot 6 SRAM ``clk``                  114.9
bank, scan     +8.3    ``wb_data_q[122]``                           97.5    ``u_flags.flags_q[59]``              128.5
top, bank      +13.8   ``u_bank4/clk``                              125.6   ``u_merge4/bank_q[28]``              273.4
top, inputs    +9.9    port reference, ``stage3_rst_n``             233.5   ``u_writeback.data_q[84]``           265.8
top, outputs   +39.4   ``op_a_data[107]``                           224.2   port reference                       233.5
top, scan      +10.4   ``op_a_data[107]``                           224.2   ``op_a_data[109]``                   270.7
============== ======= ============================================ ======= ==================================== =======

The picture shows the wires of the top's hold buffers in the east column
beside ``u_bank3``, where the receive registers of its merge stand, in
release 1.2 (left, r29) and release 1.3 (right, r31).

.. image:: ../doc/images/tarifa_rf_hold_nets_r29.png
   :alt: hold buffer wires beside bank 3, release 1.2
   :width: 160px

.. image:: ../doc/images/tarifa_rf_hold_nets_r31.png
   :alt: hold buffer wires beside bank 3, release 1.3
   :width: 160px

Clock arrival of the moved groups
---------------------------------

Mean of early and late arrival at each pin, from sign-off's SPEF of each
level:

==================================== =========== ===========
Group                                SS (ps)     FF (ps)
==================================== =========== ===========
bank, every register (mean)          189.9       106.1
bank, write-data registers           189.7       102.5
bank, SRAM clock pins                166.0       98.1
bank, port registers                 192.0       110.1
bank, address registers (latest)     208.3       125.5
top, every register (mean)           426.7       250.4
top, occupancy registers             397.8       232.5
top, ``packet`` input registers      429.2       250.4
top, receive registers               421.4       249.8
==================================== =========== ===========

The four occupancy registers move the top's reference by 0.05 ps. The
SRAM pins are no sinks of the bank's reference.

Before and after
----------------

======================================= ================ ================
Figure (sign-off unless named)          release 1.2      release 1.3
======================================= ================ ================
verdict, bank and top                   PASS, OPEN       PASS, OPEN
hold buffers, block (own count)         19,766           4,730
bank setup at SS, hold at FF            +123.8, +4.3 ps  +126.2, +1.2 ps
top setup at SS, hold at FF             +51.1, +11.4 ps  +55.3, +5.1 ps
flat setup at SS, hold at FF            +51.7, +8.2 ps   +65.5, +4.5 ps
skew across the hierarchy, SS and FF    69.6, 58.1 ps    75.0, 68.1 ps
clock skew, bank and top                36.1, 54.0 ps    28.8, 66.4 ps
bank power with the SRAM adder          22.62 mW         22.57 mW
top power (banks at their own runs)     192.7 mW         191.4 mW
static IR drop, bank and top            0.22%, 1.55%     0.20%, 0.68%
block power, top's workload, TT         67.17 mW         65.97 mW
SLVT share, bank and top                0.00%, 8.35%     0.03%, 6.83%
mutants, bank (all, control)            28/30, 15/20     28/30, 15/20
mutants, top (all, control)             24/30, 17/20     24/30, 17/20
======================================= ================ ================

The bank's hold at FF fell to +1.2 ps, on the write-data path into slot 5's
SRAM, whose inputs are padded to the 6 ps margin of the layout's own timing
and read 3 ps less at sign-off. The top's clock skew rose by 12.4 ps with
its rebuilt tree. The top's IR drop fell to 0.68%. Its worst node is now on
VSS, 4.79 mV at a rebuffer of ``u_merge2`` in the south strip (288.68,
1.08 um), where release 1.2's VSS worst node also lay (9.61 mV). The worst
VDD node reads 3.88 mV (0.55%) at a leaf clock buffer in the centre column
(193.86, 57.51 um), near release 1.2's worst VDD node (10.83 mV at 190.73,
56.97 um).

What went unchecked
-------------------

- Every power and IR figure rests on the SRAM's typical view alone and is an
  estimate.
- The correlation's path target stays open (``correlation_paths``).
- The inputs of both levels and a third of the ``op_data`` bits keep their
  padding (r30).
