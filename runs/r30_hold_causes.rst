r30: hold padding measured and taken back to its causes
=======================================================

Run r30 is the measurement of release 1.2's hold padding and the trials of
release 1.3. The measurement reads the final layouts of run r29 (commit
4411c02). The trials ran the stage scripts from copies of the flow in
scratch folders, each judged at global route and the promising ones routed,
and the last of them again in the build folder, where the sign-off command
read timing and IR with ``--only``. The clean run of release 1.3 is r31.

Method
------

``make hold-classes`` counts the hold repair's buffers in each level's final
netlist. A hold buffer is an instance that the router's hold repair made,
which it names ``hold`` and a number. ``flow/hold_classes.py`` follows each
buffer forwards through combinational cells to the end points that it
serves and backwards from the head of its chain to the start points in
front of it, and gives it the first class that fits: scan (an end point is
a scan input), into an SRAM, bank to top (a start point is a bank's
``op_data`` pin), inputs (a start point is an input port), outputs (an end
point is an output port), into a bank, other. ``flow/scripts/hold_paths.tcl``
then reports each class's worst hold path at FF with its launch and
capture clock, and in a session of its own takes every hold buffer out and
times each class's end points again, which gives the need that the
buffers meet. The script refuses the three netlists in
``tests/cases/hold_classes`` (a cell that no LEF defines, no hold buffer,
a connection it cannot parse), which CI runs.

Release 1.2
-----------

Classes of run r29's final netlists:

=============== ======== ======= ===============================================
Class           Bank     Top     Block (eight banks and the top)
=============== ======== ======= ===============================================
scan            1,094    1,050   9,802
into an SRAM    560      0       4,480
bank to top     0        3,297   3,297
inputs          172      321     1,697
outputs         0        200     200
other           36       2       290
all             1,862    4,870   19,766
=============== ======== ======= ===============================================

Without the buffers, at FF in mode ``func``:

============== ======================= =============== ===============
Class          End points that miss    Worst miss      Mean miss
============== ======================= =============== ===============
bank, inputs   161 of 162              30.0 ps         13.6 ps
bank, SRAM     297 of 329              29.4 ps         16.8 ps
bank, scan     197 of 994              21.1 ps         8.4 ps
bank, other    0 of 36
top, bank      719 of 1,024            40.9 ps         14.2 ps
top, inputs    173 of 191              42.2 ps         29.0 ps
top, outputs   0 of 200
top, scan      18 of 705               21.1 ps         8.4 ps
============== ======================= =============== ===============

Worst hold paths through each class's buffers at FF (``func``), with the
clock arrival at the launching and the capturing pin:

============== ======= ============================================ ======= ==================================== =======
Class          Slack   Launch                                       ps      Capture                              ps
============== ======= ============================================ ======= ==================================== =======
bank, inputs   +5.2    port reference, ``write_data_q[5]``          93.3    ``wb_data_q[105]``                   106.2
bank, SRAM     +18.7   ``g_slot[0].write_data_q[20]``               93.2    slot 0 SRAM ``clk``                  109.2
bank, scan     +12.2   ``g_slot[2].write_data_q[6]``                89.2    ``u_writer.half_data_q[104]``        119.9
top, bank      +19.2   ``u_bank3/clk``                              114.7   ``u_merge3/bank_q[41]``              252.5
top, inputs    +16.2   port reference, ``entry_mask[208]``          221.5   ``u_issue.packet_cfg``               251.5
top, outputs   +46.4   ``op_c_data[1]``                             219.4   port reference                       221.5
top, scan      +15.3   ``u_issue.launch[2]``                        216.8   ``u_reset.core_rst_n[0]``            248.7
============== ======= ============================================ ======= ==================================== =======

Causes
------

- **The hold repair padded ends that already met its margin.** The
  router's hold repair keeps slack in hand at every end that it touches.
  At global route of r29 it found 105 ends under the 6 ps margin at the top
  and added 2,739 buffers, 2,054 of them on ``op_data`` paths, and in the
  bank 3 ends and 432 buffers. Given r29's tree-stage database, the same
  repair with only the missing ends padded added 135 buffers and reached
  the same worst slack (6.4 against 7.6 ps at FF). In the routed top of
  r29 the receive registers' hold slack at FF had a median of +70.5 ps, and
  the 200 output buffers met ends that needed none.
- **``op_data``: not the timing view.** The top's view of a bank launches
  ``op_data[41]`` of ``u_bank3`` at 252.0 ps at FF and flat timing at
  251.5 ps, and the receive registers' slack reads the same in both
  (median 70.5 and 70.3 ps). What remains is the clock: the port register
  was clocked at 210.4 ps and its receive register at 252.5 ps at FF,
  because the top's tree balances each bank pin to the bank's largest
  insertion delay. 719 bits then need up to 40.9 ps, one or two delay cells.
- **The bank's scan chain crossed the clock branches.** The bank's flops
  hang on eleven clock nets (the free clock and ten register gates), whose
  branches the tree clocked up to 30 ps apart at FF, and the chain, stitched
  in plain columns, crossed between them at most links. At the tree stage
  865 of the bank's 1,162 buffers were on scan links, 759 of them in the
  row buffer's four gated entries.
- **The SRAM pins came after the registers that drive them**, by 16 ps at
  FF in slot 0, against the SRAM's 50 ps hold.
- **The west-column registers are late.** The top's input registers lie up
  to 30 ps after the port reference at FF (``packet_cfg`` 251.5 against
  221.5 ps) within the tree's own skew of 48 ps, so each input bit needs
  about that much. The bank's input registers sit on the free clock, 14 ps
  after its gated branches, which hold the mean.

Trials
------

The bank judged at the tree stage and global route, the top at global
route and routed where it passed. Counts are hold buffers of the level.

===== ====== ===================================================== ========================== ===================================
Trial Level  Change against the one before                         Global route               Result
===== ====== ===================================================== ========================== ===================================
e1    bank   missed ends only, SRAM gate one level higher          1 edge over                1,198 buffers at global route
e2    bank   tree skew limit 10 ps in place of 25                  no change                  about 1,160 buffers, taken back
e3    bank   scan chain kept together by clock net                 passes                     236 buffers after routing
late  bank   port registers one clock buffer later                 passes                     ``op_data`` setup 112.6 to 95.6 ps in
                                                                                              the layout's timing, taken back
e4/e5 bank   tree stage setup margin 40 and 70 ps                  no change                  taken back
t1    top    the bank of e3, missed ends only                      17 edges over              rebuffered partial buses piled at
                                                                                              the east column's south end
t2    top    no hold repair at global route                        16 edges over              congestion from the tree stage
t4    top    routability-driven placement                          1 edge over                setup -45.5 ps at the tree stage
t6    top    routability only in the second placement              passes                     654 slew misses after routing,
                                                                                              repair could not be legalized
t7    top    placement setup margin 16 ps in place of 32           passes                     setup +46.2 ps routed, +39.6 ps at
                                                                                              sign-off: one delay cell of 48 ps on
                                                                                              the worst path
t11   top    hold margin 0 at the tree, -15 ps at global route     passes                     hold -11.8 ps routed, repair could
                                                                                              not be legalized
t12   top    hold margin 3 ps                                      passes                     setup +76.6, hold +2.3 ps routed
t13   top    M5 pitch 5.28 um and an M8 strap in each strip        passes                     one VDD-VSS short at the strip strap
t16   top    M5 pitch 5.28 um alone                                passes                     setup +58.0, hold +2.3 ps routed
t17   top    occupancy registers one tree buffer early             passes                     the delay cell moved to the port
t19   top    and hold repair keeping 55 ps of setup                passes                     setup +72.0, hold +7.0 ps routed;
                                                                                              sign-off +64.8, +6.8 ps, IR 0.65%
t20   top    M2 capacitance 0.1592                                 1 edge over at a strip
                                                                   corner
t21   top    M2 capacitance 0.1545                                 passes                     setup +53.3, hold +5.7 ps routed
b0    bank   SRAM gate back at release 1.2's level                 passes                     552 buffers; the top over by 9 edges
b1    bank   SRAM gate two levels up, two buffers behind it        passes                     395 buffers, 225 into the SRAMs
final top    the top on bank b1                                    passes                     setup +66.0, hold +4.8 ps routed;
                                                                                              flat spread 75.0 and 68.1 ps
===== ====== ===================================================== ========================== ===================================

The top's placement moves with any change of the bank's views, so the
trials compare settings on one bank at a time. Two layouts, t19 and t21,
passed every check that was run on them but one: flat timing read a clock
spread of 98.1 and 108.8 ps at SS against the 100 ps limit, with the SRAM
pins the earliest sinks of the block. With one buffer behind each SRAM gate
they came 35 to 44 ps ahead of the bank's earliest registers. Hanging the
gate one level lower again (release 1.2's place, trial b0) made the top's
global route overflow at the east column by 9 edges (not analysed further;
the bank's views then give a later earliest clock path). The SRAM gate then drove its
SRAM through two buffers, which puts the pins about 28 ps ahead of the
earliest registers at SS and 4 ps ahead of the write-data registers at FF
(trial b1). That is the layout of release 1.3, built again from a clean
checkout in run r31.

IR
--

Release 1.2's worst node (r29, 10.83 mV on VDD, 1.55%) was an M1 rail node
at the west end of a centre-column row, 4.6 um past the last VDD M5 strap,
where the rail is fed from one end only. Six BUFx8 leaf clock buffers of
the receive registers of ``u_merge1`` stand there, on the first row outside
the merge's region, and draw 118 uA of the 141.5 uA west of the strap,
against 94.2 uA from four BUFx4 and two BUFx8 leaves in release 1.1's
layout (9.31 mV, 1.33%). Of the 1.52 mV rise, 1.35 mV is in that rail and
its one via stack. The hold buffers draw 1.1 uA of the 209 uA within 10 um
of the node. The top's own cells draw 11.70 and 11.69 mW in the two
releases. r27's 1.70% cannot be read again, since its files are gone. The
VSS worst node (9.61 mV, 1.37%) lies in the south strip at the east end of
channel 3, 7.3 um of M5 from the first VSS M8 strap.

The M5 straps now take the banks' pitch over 18 (5.28 um, offset 0.444 um),
which puts a pair near both ends of every column's rows. The routed top of
t21 read 0.54% on VDD (``clkbuf_leaf_57``, x 98.28, y 56.97 um, 3.77 mV) and
0.65% on VSS (4.57 mV, beside it) at sign-off.

What went unchecked
-------------------

- The trials' timing is the layout's own unless sign-off is named.
- An M8 strap for VSS in each strip was tried (t13) and shorted to a VDD
  shape; it was left out, and the VSS figure was not worked further.
- The bank's input class and the top's west-input class remain with their
  causes (registers later than the port reference); no change of the
  tree was tried for them beyond the bank's skew limit (e2).
