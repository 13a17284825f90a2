r03: placement with the bank's strips cut
=========================================

Same RTL and constraints as r02, with the rows above and below the SRAM
block cut from 4.32 um to 1.08 um (commit 107eb91, ``make place``). The
placement stage now also stops on an unclocked register, an unconstrained
endpoint, a constraint that matches nothing and a macro outside the die or
overlapping another.

================ ============== ============== ========= ========= =============
Level            Die r02 (um)   Die r03 (um)   WNS r02   WNS r03   Aspect
================ ============== ============== ========= ========= =============
``rf_bank``      77.8 x 96.1    83.4 x 89.6    +96.0     +107.0    0.93
``tarifa_rf``    369.4 x 227.9  391.8 x 214.9  +86.1     +85.0     1.82
================ ============== ============== ========= ========= =============

The worst paths, from ``4_place.paths.rpt`` and ``4_place.internal.rpt``::

    slack levels   cell   wire  startpoint -> endpoint
    130.3     12  732.7   22.4  wb_data_q[120]/QN -> u_flags.flags_q[54]/D        (rf_bank)
     85.0     15  779.0   27.1  u_bank4/op_data[28] -> u_crossbar.op_a_data[28]/D  (tarifa_rf)

The bank's worst internal path is the one-cycle rotate-and-compare into the
uniform flags. The top's is the crossbar, from a bank port across the die to a
bus register, where repair put 7,841 buffers into the top's 14,065 placed
cells.

Checks run on this placement: the floorplan check (pass at both levels, and
a fail on a copy of the bank with one SRAM mirrored), the bank's equivalence
of the placed netlist to the RTL (pass), and a false path to a missing pin
added to the bank's constraints, which stopped the placement stage as it
should. Not measured: hold, clock skew, congestion and routing, which need
the clock tree and the router.
