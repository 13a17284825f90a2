r28: release 1.2 from a clean checkout, with two steps failed
=============================================================

Run r28 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit e692cc0 into an empty build folder, at the default ``THREADS``. It
rebuilt both levels from the RTL, gave the layouts of run r27 exactly, and
recorded both levels' figures (``runs/signoff.csv``). It took 86 minutes.

::

    SIGNOFF PASS rf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tarifa_rf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    FAILED: make ir-spread
    FAILED: make -k flat-timing correlation
    make signoff: 2 failed steps

Every other step passed: floorplan, SLVT, reset X, the six schedule proofs,
the SRAM clock check (43,208 edges against 43,208 accesses in ``workload``
and 4,263 in ``scan``, none in an idle cycle or a shift), the eight gate
mutants, the shift testbench on the routed bank, the scan shift of both
levels and flat timing (+59.8 ps setup at SS, +8.2 ps hold at FF).

IR spread
---------

::

    VDD: 16 pins, drawn share 0.83 to 1.43 of the equal share that the analysis gives (limit 0.25) FAIL

The check took each SRAM at its Liberty power (1.24 to 1.26 mW), while the
top's IR analysis counts it with the 1.27 mW adder, and the bank's supply
pins are grouped for SRAMs at 2.5 mW (run r25). The check now adds the
configuration's adder (commit da4f9b9). On the same layouts it gives 0.86 to
1.23 and 8.1 points in the worst region, and passes.

Correlation
-----------

The top's M2 and M4 capacitance came out 12.3% and 10.3% above extraction,
over the 10% limit, and M6 −8.4%. Release 1.2's top carries about 3,300
hold buffers from global route against 2,470, and the fits of release 1.1's
values no longer held. A first refit of M2 and M4 alone took M6 to −12.1%
(+46.1 ps setup). The values now are the middle of the two layouts' fits on
M2, M4 and M6, the method by which the set-up values were made, and that top
extracts within 7.3% on every layer (commit 4411c02, run r29). The path
target stays open as before (+10.9% worst at the top, +6.2% in the bank in
this run).

=================== ============ ============ ============
Top layer C error   release 1.1  r28          r29 values
=================== ============ ============ ============
M2                  (r15 fit)    +12.3%       +0.5%
M4                               +10.3%       −0.8%
M6                               −8.4%        −1.5%
worst of M2 to M7   +8.4%        +12.3%       +7.3% (M3)
=================== ============ ============ ============
