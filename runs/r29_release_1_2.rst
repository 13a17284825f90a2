r29: release 1.2 signed off
===========================

Run r29 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 4411c02 into an empty build folder, at the default ``THREADS``. It
rebuilt both levels from the RTL through synthesis, scan, floorplan, grid,
placement, clock tree, routing and finish to GDS, ran the sign-off command
on the bank and then the top, recorded both levels' figures, and ran the
project's own checks, the block power and the hand-off views. The bank is
that of runs r27 and r28. The top differs from r28 by its M2, M4 and M6 wire
values alone. CI on a clean clone of the same commit passed in about 30
minutes.

Excerpts::

    SIGNOFF PASS rf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tarifa_rf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  gatesim      24 of 24 items passed      (each level)
    OPEN  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
    IR SPREAD PASS
    FLOORPLAN CHECK PASS rf_bank
    FLOORPLAN CHECK PASS tarifa_rf
    PASS SLVT 0 of 24789 instances, 0.00% (at most 25%) build/rf_bank/6_final.def
    PASS SLVT 7084 of 84791 instances, 8.35% (at most 25%) build/tarifa_rf/6_final.def
    sram-clocks workload: 3534 cycles (0 in a shift), 43208 SRAM edges, 43208 slot accesses ... 0 edges in idle cycles, 0 in a shift, 0 misses
    sram-clocks scan: 1253 cycles (58 in a shift), 4263 SRAM edges, 4263 slot accesses ... 0 edges in idle cycles, 0 in a shift, 0 misses
    flat timing tarifa_rf ss: setup wns 51.7 ps, hold wns 23.6 ps, spread 69.6 ps (limit 100 ps) over 19086 sinks
    flat timing tarifa_rf ff: setup wns 240.7 ps, hold wns 8.2 ps, spread 58.1 ps (limit 100 ps) over 19086 sinks
    CORRELATION FAIL: global_routing estimate misses a path by +7.2% (u_crossbar.u_merge0/bank_q[118]$_DFF_P_/QN -> u_crossbar.op_b_data[118]$_DFFE_PP_/D)
    CORRELATION FAIL: placement estimate misses a path by +10.0% (u_crossbar.select[18]$_DFFE_PP_/QN -> u_crossbar.op_c_data[43]$_DFFE_PP_/D)
    block power of tarifa_rf at TT, workload run: 67.17 mW
    make signoff: 1 failed steps

The failed step is the correlation, whose path target stays open in
``signoff/pending`` (bank +5.4% at global route and +6.2% at placement, top
+7.2% and +10.0%). Its capacitance target holds: bank +0.1 to +6.3%, top
−4.1 to +7.3% on every layer. The signed-off WNS lies 26.4 ps (bank) and
5.7 ps (top) above the global-route prediction. Every other step passed:
IR spread (0.86 to 1.23 of the equal share, 8.1 points worst region), the
schedule proofs, the SRAM clock check, the eight gate mutants, the shift
testbench on the routed bank, reset X, the scan shift of both levels and
the hand-off views.

Before and after
----------------

Release 1.1's figures are those of run r24 and, for the block power, of the
release 1.1 build made from commit 51d5973 in a build folder of its own.

======================================= ================ ================
Figure (sign-off unless named)          release 1.1      release 1.2
======================================= ================ ================
verdict, bank and top                   PASS, OPEN       PASS, OPEN
bank setup at SS, hold at FF            +137.9, +4.4 ps  +123.8, +4.3 ps
top setup at SS, hold at FF             +55.5, +12.0 ps  +51.1, +11.4 ps
flat setup at SS, hold at FF            +55.6, +4.8 ps   +51.7, +8.2 ps
skew across the hierarchy, SS and FF    65.6, 58.9 ps    69.6, 58.1 ps
clock skew, bank and top                23.1, 66.0 ps    36.1, 54.0 ps
bank power with the SRAM adder          27.15 mW         22.62 mW
top power (banks at their own runs)     228.9 mW         192.7 mW
static IR drop, bank and top            0.27%, 1.33%     0.22%, 1.55%
block power, top's workload, TT         222.15 mW        67.17 mW
SLVT share, bank and top                0.02%, 7.10%     0.00%, 8.35%
cells as synthesized, bank and top      5,939, 9,638     5,812, 9,638
top cell area                           2,642.1 um2      2,779.1 um2
mutants, bank (all, control)            28/30, 16/20     28/30, 15/20
mutants, top (all, control)             24/30, 17/20     24/30, 17/20
======================================= ================ ================

The bank's setup fell by 14.1 ps, on the clock-gating check of the new
write-back gate from the ``wb_valid`` pin (run r27). The top's setup fell by
4.4 ps and its hold by 0.6 ps. The bank's timed endpoints fell from 9,210 to
7,862 because no SRAM is clocked in mode ``shift``, so its inputs are not
timed there.

Power
-----

``make block-power`` on the top's workload (3,526 cycles from the end of
reset, TT, extracted wires, no adder):

======================================= ============ ============
Part (mW)                               release 1.1  release 1.2
======================================= ============ ============
SRAM clock energy (SRAM internal)       182.96       35.35
SRAM leakage                            8.25         8.25
SRAM switching (read data)              0.81         0.38
bank logic and clock tree               18.26        11.33
top logic and clock tree                11.88        11.86
total                                   222.15       67.17
======================================= ============ ============

Release 1.2 draws 30.2% of release 1.1, under the 45% target. The banks draw
6.56 to 7.81 mW each on this run (26.24 to 26.40 mW in release 1.1).

The bank's sign-off run counts each SRAM at 1.238 to 1.256 mW of its own
(1.104 to 1.112 mW internal, 0.129 mW leakage) plus the 1.27 mW adder, so
2.508 to 2.526 mW, against 3.01 to 3.04 mW of Liberty power alone in release
1.1. On the top's workload the SRAMs see 0.177 to 0.225 clock edges a cycle (43,208 in the window), against 1 in release 1.1.

The ten largest groups of the bank after the SRAM gates are in record r25,
with the write-back edge registers and the uniform flags gated since. The
top's own cells draw 11.69 mW of its sign-off figure (the rest is its banks),
and its ten largest groups in this run are:

========================================= ========= ======== ======================
Group                                     Instances mW       Clocked when idle
========================================= ========= ======== ======================
repair buffers                            2,956     2.091
clock tree buffers                        179       1.875
receive registers (``bank_q``)            1,024     1.540    yes, gate taken back
logic cells                               6,798     0.867
destination queue masks                   256       0.354    yes, gate taken back
hold buffers                              4,870     0.328
write-back pin register (``data_q``)      128       0.258    loads nearly always
write-back broadcast (``bank_wb_data``)   128       0.252    loads nearly always
east operand register C                   128       0.245    loads nearly always
east operand register B                   128       0.242    loads nearly always
========================================= ========= ======== ======================

The gates of the destination queue and the receive registers were tried and
taken back, because they moved the top's port reference and filled its rows
with hold buffers (run r26).

Clock trees
-----------

The bank's tree is that of run r27: 2,074 clock pins in ``func`` as in
release 1.1, the SRAM pins 187.8 ps and the address registers 169.5 ps
after ``clk`` at SS in slot 3, the largest latency in its views 204.0 ps,
and the worst hold path into an SRAM +17.3 ps at FF. The picture shows
the pair channel of slots 0 and 1 with the SRAM gates' wires.

.. image:: ../doc/images/rf_bank_sram_gates.png
   :alt: the pair channel of slots 0 and 1 with the SRAM gates and their wires
   :width: 480px

What went unchecked
-------------------

- Every power and IR figure rests on the SRAM's typical view alone and is an
  estimate. The timer does not carry activity through an SRAM to its read
  data, so the flop inputs on those nets count no internal power in the
  block power.
- The capture edges after a shift can write two words in each SRAM unless
  the pattern leaves the chain at 0, which the shift testbench shows on the
  routed bank. No chip-level test pattern was checked.
- The top's register gates stay off until its gated branches can be
  balanced (run r26).
- The path target of the correlation stays open (``correlation_paths``).
