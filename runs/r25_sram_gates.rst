r25: first layout with SRAM clock gates
=======================================

Run r25 is ``make views-rf_bank build/rf_bank/6_final.gds`` and then the
same for the top, on the RTL and flow of commit 47dff61, which put a gate in
front of each SRAM. The top ran on a bank rebuilt with the supply-pin
grouping of commit 9ae7611. The bank routed clean. The top stopped in its
routing stage.

The bank
--------

Each gate was placed level with its SRAM's clock pin and, after the tree,
hung on the input net of the nearest leaf buffer, where the SRAM's own pin
hung before, with a BUFx4 behind it. The bank's sign-off timing and power
(``--only power,ir,timing``, with no SRAM adder yet)::

    PASS  slack        33 of 33 items passed
    PASS  power        3 of 3 items passed
    figures: power_mw=12.74 setup_slack_ns=0.13167 hold_slack_ns=0.003164

Each SRAM drew 1.239 to 1.257 mW of its own on the bank bench's first run
(1.104 to 1.112 mW internal, 0.006 to 0.018 mW switching, 0.129 mW
leakage), against 3.01 to 3.04 mW in release 1.1. The least-loaded SRAM
sets the adder at 1.27 mW.

The ten largest groups of the bank's power report, with no adder:

========================================= ========= ======== ===================
Group                                     Instances mW       Gated before r25
========================================= ========= ======== ===================
SRAMs                                     8         9.971    now
logic cells                               3,876     0.730
clock tree buffers                        135       0.504
row-buffer entries (``entry_q``)          1,024     0.245    yes
write-back edge registers (``wb_data_q``) 128       0.193    no, gated in r26
port register (``port_q``)                128       0.185    yes
repair buffers                            261       0.099
hold buffers                              2,123     0.090
uniform flags (``flags_q``)               64        0.085    no, gated in r26
SRAM write data (``write_data_q``)        256       0.074    yes
========================================= ========= ======== ===================

The gate and buffer behind the leaf's input net clocked each SRAM 90 ps
after the registers that drive it at SS (the SRAM pin at 259 ps, the address
registers at 171 ps), and the bank's largest clock-tree latency in its
timing views rose from 198 to 242 ps.

The top
-------

The top's tree balances each bank's clock pin by the latency in the bank's
views, so the banks' registers launched about 44 ps earlier than the top
expected. Hold before repair at the tree stage read −88.2 ps at SS, on the
paths from the banks' ports into the receive registers (−50.4 ps in release
1.1), and the tree and global route stages added 3,557 and 4,600 hold
buffers (1,573 and 2,470 in release 1.1). Detailed routing ended with no
marker at +61.4 ps setup and +14.2 ps hold at FF, but the routed top missed a
slew or capacitance limit, and its last repair could not legalize::

    [INFO RSZ-0038] Inserted 2255 buffers in 1788 nets.
    [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 1932 sites short.

Fix
---

The gate now joins the tree one buffer further up and drives its SRAM
through a BUFx12 (commit 5cf4fbe, run r27): the SRAM pin lies 18 ps after
the address registers at SS and the bank's largest latency is 204 ps.
