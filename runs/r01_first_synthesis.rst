r01: first synthesis at full size
=================================

Both levels were synthesized from the full RTL at the slow corner with LVT,
RVT and SLVT cells, registers kept by name, at 0.943 ns (RTL of commit
f97a3d1, ``make synth``).

============== ======== ======== ========== ========= ==================
Level          Cells    Logic    Flip-flops Cell area Synthesis estimate
============== ======== ======== ========== ========= ==================
``rf_bank``    5,939    3,863    2,066      983 um2   met by 4 ps
``tarifa_rf``  6,224    4,836    1,388      877 um2   met by 0 ps
============== ======== ======== ========== ========= ==================

The plan estimated 20,000 cells for each bank and 14,000 at the top. The bank
came out at under a third of that. Its storage is in the SRAMs, and its logic
is a register stage per datapath with a select, a rotator or a compare in
front. Four row-buffer entries are 1,024 of the 2,066 flip-flops.

Decision: ``ROW_ENTRIES`` stays at 4. The fixed schedule keeps at most three
streams live, so 4 is the smallest value that the requirements accept, and 7
entries would add about 770 flip-flops that hold nothing and still leave the
bank near 7,000 cells. The planned size in the specification was corrected
instead (section Sizes).

The bank's longest path at synthesis ran from the write-back beat register
through the compare to the uniform flags, 14 levels.
