r07: two more trials at the top's global route
==============================================

Both started from r05's layout (overflow 8,229 tracks on 3,778 edges, all
vertical in the east column where each row's 384-bit partial bus enters the
output stage) and were judged at global route.

- The south row's buses joined the north row's at bank 5's merge, in
  channel 3, so that only one set of buses came down the east column; bank
  3's merge moved into the output stage. This is a change of the crossbar's
  chain only (the twelve bench runs passed on it).
- On top of that, the banks' port pins were spread over 90% of the east
  edge instead of its outer half, and the output stage was cut to 36 um.

=============================== ================== ================================ ============
Trial                           Overflow           Tightest area                    After tree
=============================== ================== ================================ ============
r05, kept                       8,229 / 3,778      east column at y 145, 255%       +63.3 ps
rows joined at bank 5           13,043 / 7,278     east column at y 145, 467%       +37.9 ps
and port pins spread            13,767 / 6,615     east column at y 86, 486%        +15.3 ps
=============================== ================== ================================ ============

Joining the rows moved the south row's bus off the east column's lower half
but left the upper half carrying the joined bus, bank 4's port and the
outputs above the middle, and the crowding moved with them. Spreading the
port pins brought bank 3's port and the outputs into the same stretch. Both
were undone, and the RTL and flow are as in r05. The east column's vertical
capacity (about 750 tracks in 11.7 um, less the cells' pin access, the power
vias and the router's reserve) is what every variant runs into. The next
step is to move part of the operand traffic off the column, for example by
registering the rows' buses where they reach the east column and running the
output stage's inputs over the eastern banks on M7, which the latency's last
spare cycle would allow.
