r22: release 1.0 rebuilt after the bank's constraint notes
==========================================================

Run r22 is one ``make THREADS=8 signoff`` of commit 1c10dc3. The bank's
constraints changed in their comments only: the ``op_data`` budget of
650 ps is now derived from the receive register beside each bank, which
run r04 put in place of the east column's select, and the load note from
the same register. The figure still follows, so no constraint value
changed. The constraints' text is an input of the bank's synthesis stamp,
so the run rebuilt the bank from synthesis and the top's views from the
new bank, as a check that release 1.0 still rebuilds to its figures.

The top's side of ``op_data`` was read on the routed top of release 1.0
(SS, extracted). The receive register needs 15.6 ps of setup and the wire
from the pin adds under 1 ps, while hold padding after the clock tree puts
up to five delay cells, about 300 ps, on each bit. The worst such path has
492 ps of setup slack::

    u_bank1/op_data[104] (rf_bank)              521.6
    hold58204/Y  hold47038/Y  hold47039/Y
    hold56526/Y  hold59216/Y (HB cells)         825.4
    u_crossbar.u_merge1/bank_q[104]$_DFF_P_/D   825.5   required 1317.7   slack 492.2

Excerpts of the run::

    SIGNOFF PASS rf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN tarifa_rf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    IR SPREAD PASS
    FLOORPLAN CHECK PASS rf_bank
    FLOORPLAN CHECK PASS tarifa_rf
    PASS SLVT 4 of 24749 instances, 0.02% (at most 25%) build/rf_bank/6_final.def
    PASS SLVT 6015 of 84678 instances, 7.10% (at most 25%) build/tarifa_rf/6_final.def
    RESET X PASS   (RTL and netlist)
    proof-bank_port, bank_contexts, bank_cover, top_cover, top_takes, top_streams: PASS
    SCAN SHIFT PASS   (both levels)

============================== ================ ================
Figure                         r15              r22
============================== ================ ================
bank setup at SS               +137.95 ps       +137.95 ps
bank hold at FF                +4.37 ps         +4.37 ps
bank power at TT               27.15 mW         27.15 mW
top setup at SS                +56.11 ps        +56.11 ps
top hold at FF                 +12.03 ps        +12.03 ps
top power at TT                228.89 mW        228.89 mW
top mutants                    24 of 30         24 of 30
============================== ================ ================

Both sign-off reports equal the recorded figures (``runs/signoff.csv``,
the record check) and those of r15.

What failed
-----------

The last step, flat timing and correlation, stopped on its input checks::

    flat-timing-tarifa_rf: build/tarifa_rf/6_final.ss.spef is older than build/tarifa_rf/6_final.v
    correlation-rf_bank: build/signoff/rf_bank/report.json is older than build/rf_bank/6_final.def

While the run was in its proofs, a second make in the same build folder with
the default ``THREADS`` of 4 rebuilt both levels' layouts, because each
layout stage's stamp holds the layout command with its thread count. The
rebuilt top's DEF and netlist are byte for byte those of the start, but
their dates are newer than the SPEF and the sign-off reports, which the two
checks refuse, as they should. Flat timing and correlation were therefore
not run in r22, and are taken up by the next whole ``make signoff``. The
tool notes now say that a change of ``THREADS`` rebuilds every layout stage.
