r04: crossbar merged row by row behind receive registers
========================================================

The first top through the clock tree (RTL of commit 46f411e, flat crossbar)
stopped at global route::

    [INFO GRT-9038] Overflow: ... 73,500 gcell edges over capacity on M2, M4, M6
    10% of the die above 100%, peak 346%

The strips were nearly empty (2 to 43 nets a cut), and the middle channel
carried 263 to 677 nets a cut, 426 of them from the crossbar. The placer had
put the crossbar's select logic in the middle channel, so every bank port ran
down a vertical channel and east along the middle channel, against the plan
of merging each row's ports along its strip.

Fix, in the RTL: each bank's port enters a merge module
(``rf_crossbar_merge``), chained west to east along its row, and synthesis
keeps the merges whole so that placement can hold each one beside its bank.
The first placement of that chain missed the clock by far, because a west
bank's beat now crossed four merges and the die in one cycle::

    slack levels  cell    wire  startpoint -> endpoint
    -517.6    20  1241.5  159.5  u_bank6/op_data[37] -> u_crossbar.op_b_data[37]/D

Each merge therefore registers its bank's port first. That costs one cycle of
the two that the plan kept for the top's wires: the operand latency is 9
cycles (limit 10), and the interface, model, vectors and bench moved with it.
All twelve runs pass with latency 9 and spread 0.

========================= ============== ============== ==============
Top                       flat crossbar  merged chain   with receive
                                                        registers
========================= ============== ============== ==============
placed WNS at SS          +85.0 ps       −517.6 ps      −277.1 ps
global route overflow     73,500 edges   not run        69,297 edges
========================= ============== ============== ==============

The remaining overflow sat in the east column, where everything met: the
merges of the eastern banks, the last merge and the output registers (run
r05).
