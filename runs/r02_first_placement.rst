r02: first placement of both levels
===================================

The bank and the top were floorplanned, given their power grids, scan-swapped,
placed, stitched and repaired (scripts of commit f9f5239, with four
rows of 4.32 um kept above and below the SRAM block, ``make place``).

================ ==================== ============ ========== ======
Level            Die (um)             Utilization  WNS (ps)   TNS
================ ==================== ============ ========== ======
``rf_bank``      77.8 x 96.1          53.9%        +96.0      0
``tarifa_rf``    369.4 x 227.9        (macros)     +86.1      0
================ ==================== ============ ========== ======

Timing met at both levels with margin. The outline did not: the strips above
and below the SRAM block made the bank 96 um tall and 78 um wide, and the top
1.62:1 against the required 2:1. The bank's height is set by the SRAM block
(85.2 um) and its area by the 54% utilization, so every micron of strip is
taken from the width.

Fix: the strips were cut to 1.08 um, which is the least that puts the block
on the M4 track grid inside the core (r03).
