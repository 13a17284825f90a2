r27: release 1.2 laid out and signed off in the build folder
============================================================

Run r27 is ``make views-tarifa_rf build/tarifa_rf/6_final.gds`` of commit
2bfa69f, on the bank of the same commit: the SRAM gates hung one buffer
above the nearest leaf, the bank's write-back edge registers and uniform
flags gated, and the top as in release 1.1. Both sign-off runs followed with
``-j 8`` into folders of their own, and the project's own checks on the same
layouts.

Clock trees
-----------

Each SRAM's gate now joins the root's output net of the bank's two-level
tree and drives its SRAM through a BUFx12 (``clkbuf_gate496`` to ``503``).
The bank's tree has 2,074 clock pins in ``func``, as in release 1.1: the
eight SRAM pins moved behind eight gates, whose clock pins the tree counts
instead, and 2,066 registers. In ``shift`` the tree counts the 2,066
registers alone, since ``scan_en`` holds the SRAM gates shut.

======================================================= ============ ============
Figure, SS unless named                                 release 1.1  release 1.2
======================================================= ============ ============
bank: clock pins of the tree (``func``)                 2,074        2,074
bank: mean arrival at the port registers                184.3 ps     177.7 ps
bank: arrival at slot 3's SRAM pin                      n/m          187.8 ps
bank: arrival at slot 3's address registers             n/m          169.5 ps
bank: worst hold into an SRAM, FF                       +15.4 ps     +17.3 ps
bank: largest latency in its timing view                198.1 ps     204.0 ps
bank: clock skew (sign-off)                             23.1 ps      36.1 ps
top: mean arrival at its registers (sign-off)           389.1 ps     407.1 ps
top: clock skew (sign-off)                              66.0 ps      40.4 ps
======================================================= ============ ============

The worst hold path into an SRAM at FF runs from
``u_memory.g_slot[0].write_data_q[20]`` to ``wd_in[20]`` at +17.3 ps
(+15.4 ps in release 1.1, on slot 4's ``wd_in[29]``). The bank's worst hold
at FF, +4.3 ps (+4.4 ps in release 1.1), is from the ``wb_data[87]`` pin
into ``wb_data_q[87]``, which now sits behind the write-back gate.

Sign-off
--------

::

    SIGNOFF FAIL rf_bank (not signed off): 28 passed; failed: record
        fail power_mw: 22.625, recorded as 27.15 (within 0.543)
    PASS  mutants      2 of 2 items passed, 542 s
    SIGNOFF FAIL tarifa_rf (not signed off): 27 passed; failed: levels, record; open: mutants
    OPEN  mutants      1 of 2 items passed, 907 s
        fail all: 80 % (at least 85), 24 of 30 caught

The record check failed on the figures that the release moves, and the top's
levels check on the bank's FAIL. Run r28 records them. The top's draw meets
the same six survivors as release 1.1, numbered 2, 10, 14, 18, 19 and 22.

======================================= ================ ================
Figure                                  release 1.1      release 1.2
======================================= ================ ================
bank setup at SS                        +137.9 ps        +123.8 ps
bank hold at FF                         +4.4 ps          +4.3 ps
top setup at SS                         +55.5 ps         +59.7 ps
top hold at FF                          +12.0 ps         +10.2 ps
flat setup at SS, hold at FF            +55.6, +4.8 ps   +59.8, +8.2 ps
skew across the hierarchy, SS and FF    65.6, 58.9 ps    54.0, 45.0 ps
bank power, sign-off (with adder)       27.15 mW         22.62 mW
top power, sign-off (with adder)        228.9 mW         192.8 mW
static IR drop, bank and top            0.27%, 1.33%     0.22%, 1.70%
SLVT share, bank and top                0.02%, 7.10%     0.00%, 8.91%
top cell area                           2,642.1 um2      2,784.3 um2
======================================= ================ ================

The bank's setup fell by 14.1 ps, more than 10 ps. Its worst path is now the
clock-gating check of the new write-back gate, from the ``wb_valid`` pin
(550 ps after the port reference) to the gate's enable, at +123.8 ps. The
gate is clocked from the root's output, about 100 ps ahead of the registers
behind it, which takes that much from the pin's budget. The next paths, from
the port register to ``op_data``, keep +147.9 ps.

The top's IR drop rose from 1.33% to 1.70%, within its 2.4% share, while the
power it analyses fell. The worst node is a top clock buffer in the middle
channel (``clkbuf_leaf_127__02439_``, 11.6 mV on ``VDD``), near release 1.1's
worst node. The top carries 3,256 hold buffers from global route against
2,470 in release 1.1, many of them on the west inputs in the middle channel.
We did not analyse the cause further.

Own checks
----------

::

    FLOORPLAN CHECK PASS rf_bank
    FLOORPLAN CHECK PASS tarifa_rf
    PASS SLVT 0 of 24789 instances, 0.00% (at most 25%) build/rf_bank/6_final.def
    PASS SLVT 7628 of 85574 instances, 8.91% (at most 25%) build/tarifa_rf/6_final.def
    RESET X PASS   (RTL and netlists)
    SCAN SHIFT PASS (bank and top, routed netlists)
    flat timing tarifa_rf ss: setup wns 59.8 ps, hold wns 23.6 ps, spread 54.0 ps (limit 100 ps) over 19086 sinks
    flat timing tarifa_rf ff: setup wns 251.2 ps, hold wns 8.2 ps, spread 45.0 ps (limit 100 ps) over 19086 sinks
    schedule-check: 0 failed runs

The bank's schedule proofs first failed on the new gates, since the uniform
flags now sit behind one and the proofs cut every clock gate away. They
take the looked-up flag as a free input now and pass (commit 9165c7c). The
IR spread check was not run on these layouts. It reads the bank's power
report from the main sign-off folder, which r28 writes.

The bank's shift testbench on the routed bank (``make
sim-rf_bank-shift-netlist``) passes its three runs with the alternating
stream ending on 0. Ending on 1, each run finds 16 changed words, rows
``fc`` and ``ff`` of all eight slots: the capture edge writes row ``ff``
from the shifted registers, and since the bank's reset register also reads
1 after the shift, that edge loads new enables for a second write.

Power at the top's workload
---------------------------

``make block-power`` on these layouts gives 67.28 mW at TT against
222.15 mW for release 1.1 (30.3%). Run r28 gives the release's figures.
