r17: clean check of the release at commit dcc7898
=================================================

One ``make THREADS=8 signoff`` on a clean clone of commit dcc7898, with an
empty build folder, then ``make THREADS=8 views``, as a new user would run
them. Since r15 the flow has changed only in the correlation check, which
now also reports the long nets of the paths (run r16). The run took 37 min
42 s; ``make views`` then found every view built and read back.

Every sign-off figure of both levels equals r15's in ``report.json``; only
the benches' simulation times differ (r15 1.066 s and r17 0.999 s in the
bank, r15 0.842 s and r17 0.949 s at the top). Excerpts::

    PASS  mutants      2 of 2 items passed, 209 s
    PASS  record       14 of 14 items passed, 0 s
    figures: synth_cells=5939 die_area_um2=7473.8 core_area_um2=6320.6 cell_area_um2=1302.9
      wire_length_um=72956 power_mw=27.15 period_ns=0.943 setup_slack_ns=0.13795
      hold_slack_ns=0.004374 timed_endpoints=9210 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    OPEN  mutants      1 of 2 items passed, 289 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 858 s
    PASS  lvs          7 of 7 items passed, 932 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_instruction=8 bench_operand_latency_cycles=9
      synth_cells=9641 die_area_um2=84211 cell_area_um2=2641.4 wire_length_um=4.9584e+05
      power_mw=228.89 period_ns=0.943 setup_slack_ns=0.05611 hold_slack_ns=0.012025
    SIGNOFF OPEN tarifa_rf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The project's own checks (the notes in parentheses are added here)::

    IR SPREAD PASS                        (worst region 8.3 points, limit 10)
    FLOORPLAN CHECK PASS rf_bank
    FLOORPLAN CHECK PASS tarifa_rf
    PASS SLVT 4 of 24749 instances, 0.02% (at most 25%) build/rf_bank/6_final.def
    PASS SLVT 6015 of 84678 instances, 7.10% (at most 25%) build/tarifa_rf/6_final.def
    RESET X PASS                          (RTL and routed netlist)
    scan chain: 2066 of 2066 flops from scan_in to scan_out
    scan chain: 2430 of 2430 flops from scan_in to scan_out
    SCAN SHIFT PASS                       (both levels)
    flat timing tarifa_rf ss: setup wns 55.6 ps, hold wns 19.0 ps, spread 65.6 ps (limit 100 ps) over 19086 sinks
    flat timing tarifa_rf ff: setup wns 235.4 ps, hold wns 4.8 ps, spread 58.9 ps (limit 100 ps) over 19086 sinks
    FLAT TIMING PASS                      (both corners)
    CORRELATION FAIL: global_routing estimate misses a path by +5.9% (wb_rot_q[0]$_DFF_P_/QN -> u_memory.g_slot[0].write_data_q[22]$_DFF_P_/D)
    CORRELATION FAIL: placement estimate misses a path by -5.9% (wb_rot_q[0]$_DFF_P_/QN -> u_memory.g_slot[5].write_data_q[15]$_DFF_P_/D)
    CORRELATION FAIL: global_routing estimate misses a path by +8.3% (u_crossbar.u_merge0/bank_q[124]$_DFF_P_/QN -> u_crossbar.op_c_data[124]$_DFFE_PP_/D)
    CORRELATION FAIL: placement estimate misses a path by +9.3% (u_crossbar.u_merge0/bank_q[117]$_DFF_P_/QN -> u_crossbar.op_c_data[117]$_DFFE_PP_/D)
    make signoff: 1 failed steps

The failed step is ``make -k flat-timing correlation``, on the correlation
alone, as in r15; the long nets' table equals that of r16. The views' read-back
passed at every corner, with clock to output falling from corner to corner::

    rf_bank    ss 271.9 ps   tt 194.3 ps   ff 151.0 ps
    tarifa_rf  ss 670.1 ps   tt 495.4 ps   ff 395.0 ps

Decision: the README's figures stand, now from r15 and r17 alike.
