r09: the top's grid vias and three more column trials
=====================================================

Grid vias
---------

The deck found M6.W.2, M7.W.2 and V6.S.1-2-3 on the top's grid (r08). We
measured the vias of ``3_pdn.odb`` on the placed floorplan and found two
causes. The stacks from the M5 straps to the 1.6 um M8 straps left M6 pads
1.57 um tall. Over the banks, the stacks from the banks' M6 pins to M9 took
the kit's wide power cut on V6 (0.288 um long, 34 nm apart), which left M7
pads 1.58 um wide.

Both connections now take a cut pitch of 0.114 um and at most five rows
(M5 to M8) or five columns (M6 to M9), and the macro grid leaves out the wide
power vias. ``connect_layers`` passes any options of a connection through,
and a bare third value still stands for the cut pitch.

============================= ========== =========
Via shape                      Before     After
============================= ========== =========
M6 pad, height                 1.572 um   0.510 um
M7 pad, width                  1.576 um   0.488 um
V6 cuts, smallest gap          34 nm      82 nm
============================= ========== =========

The grid still reports every shape of VDD and VSS connected. On the top
finished from its tree database (commit of this record), ``signoff run
signoff/tarifa_rf.toml --only drc`` finds no marker beyond the stock blocks'
any more, and ``--only grid,placement,macros`` passes; the bank, rebuilt
from its grid on, came out with the same slack and its whole run is still
OPEN on the mutant bar alone. The drop with fewer cuts is not measured,
because the top's IR analysis needs routed wires.

Column trials
-------------

All three started from r05 and were judged at global route.

======================================== =============== ========================== ===========
Trial                                    Overflow        Tightest area              Placed WNS
======================================== =============== ========================== ===========
r05, kept                                8,229 / 3,778   east column, y 145, 255%   +89.9 ps
rows joined in channel 3, bank 2 beside  15,748 / n/m    east column, y 147, 553%   +84.6 ps
output stage 40 um, pins on 18.6%        8,951 / n/m     east column, y 131, 269%   +132.8 ps
and no reserve on M3, M5, M7 in column   10,994 / n/m    east column, y 130, 248%   +132.8 ps
======================================== =============== ========================== ===========

In r05 the output registers and their load muxes stand in two clumps at
the output stage's edges (y 66 to 84 and 132 to 144), and 384 and 486 further
cells, most of them the muxes and hold buffers, stand just outside it. The
middle of the stage is nearly empty, so most outputs run up or down the
column to their pins as well. In the first trial the south row's buses joined
the north row's at the top of channel 3, through ORs in the top level, and
bank 2's merge stood beside its port. The joined bus and bank 4's port then
crowded the column's upper half and the corner of channel 3. With the stage
cut to 40 um and the pins kept to the stage's own height, the crowding simply
followed the stage's edges. Taking the router's reserve off the column's
vertical layers made the tightest area a little lower but the total worse.

All three were undone. The tightest area is always at the edge where a bus
enters the output stage, so any fix has to take part of the bus off the
column.
