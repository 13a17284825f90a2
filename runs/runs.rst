Runs
====

One row for each run of the flow. Slack is at the slow corner (SS, 0.63 V,
100 C) with ideal clocks, 5% derates and 28 ps setup uncertainty, as the
placement stage reports it. Hold, overflow and DRC are not measured before
the clock tree and routing, and stand as "n/m". Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - f97a3d1
     - rf_bank
     - synthesis
     - +4 (estimate)
     - 0
     - n/m
     - n/m
     - n/m
     - n/m
   * - r01
     - f97a3d1
     - tarifa_rf
     - synthesis
     - 0 (estimate)
     - 0
     - n/m
     - n/m
     - n/m
     - n/m
   * - r02
     - f9f5239
     - rf_bank
     - placement
     - +96.0
     - 0
     - n/m
     - n/m
     - n/m
     - 7,474 (77.8 x 96.1)
   * - r02
     - f9f5239
     - tarifa_rf
     - placement
     - +86.1
     - 0
     - n/m
     - n/m
     - n/m
     - 84,169 (369.4 x 227.9)
   * - r03
     - 107eb91
     - rf_bank
     - placement
     - +107.0
     - 0
     - n/m
     - n/m
     - n/m
     - 7,474 (83.4 x 89.6)
   * - r03
     - 107eb91
     - tarifa_rf
     - placement
     - +85.0
     - 0
     - n/m
     - n/m
     - n/m
     - 84,211 (391.8 x 214.9)
   * - r04
     - 3deaf57
     - tarifa_rf
     - global route (overflow)
     - +89.9
     - 0
     - n/m
     - 69,297 edges
     - n/m
     - 84,211 (391.8 x 214.9)
   * - r05
     - 3deaf57
     - tarifa_rf
     - global route (overflow)
     - +63.3 after tree
     - 0
     - +11.7 (FF)
     - 3,778 edges
     - n/m
     - 84,211 (391.8 x 214.9)
   * - r06
     - 802ec07
     - rf_bank
     - sign-off (OPEN: mutants)
     - +139.5
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r07
     - 3deaf57 + trial
     - tarifa_rf
     - global route (overflow)
     - +37.9 after tree
     - 0
     - n/m
     - 7,278 edges
     - n/m
     - 84,211 (391.8 x 214.9)
   * - r08
     - 3deaf57 and later
     - tarifa_rf
     - sign-off, unrouted (FAIL)
     - n/m
     - n/m
     - n/m
     - 3,778 edges
     - M6.W.2 43, M7.W.2 190, V6.S 8,058
     - 84,211 (391.8 x 214.9)
   * - r09
     - see r09
     - tarifa_rf
     - global route (overflow); DRC clean on the grid
     - +132.8 (trial)
     - 0
     - n/m
     - 8,951 tracks (trial)
     - 0
     - 84,211 (391.8 x 214.9)
   * - r10
     - b6f3670
     - tarifa_rf
     - detailed route
     - +84.4 placed, +41.9 routed (flow)
     - 0
     - +1.4 (FF, flow)
     - 0
     - 0 router markers
     - 84,211 (391.8 x 214.9)
   * - r11
     - 3581836
     - rf_bank
     - sign-off (OPEN: mutants)
     - +139.5
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r11
     - 3581836
     - tarifa_rf
     - sign-off (OPEN: IR, mutants, levels)
     - +59.4
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r12
     - 5151274
     - tarifa_rf
     - sign-off (OPEN: IR, mutants, levels)
     - +76.1
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r13
     - 0aa7c21
     - rf_bank
     - sign-off (OPEN: mutants)
     - +140.1
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r13
     - 0aa7c21
     - tarifa_rf
     - sign-off (OPEN: mutants, levels)
     - +52.9
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r14
     - cd8131a
     - rf_bank
     - sign-off (PASS), trial r14d, fitted wire values
     - +135.4
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r14
     - cd8131a
     - tarifa_rf
     - sign-off (OPEN: mutants), trial r14d
     - +85.3
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r14
     - 4cfe4f0
     - rf_bank
     - sign-off (PASS), trial r14f, clock scale and scan enable repair
     - +137.9
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r14
     - 4cfe4f0
     - tarifa_rf
     - sign-off (OPEN: mutants), trial r14f
     - +56.1
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r15
     - 319e42c
     - rf_bank
     - closing ``make signoff`` from a clean checkout (PASS)
     - +137.9
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r15
     - 319e42c
     - tarifa_rf
     - closing ``make signoff`` from a clean checkout (OPEN: mutants)
     - +56.1
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r16
     - 5351de1
     - tarifa_rf
     - no layout: the mutant bar again with the command at 1.6d (OPEN, the same six survivors), and the correlation check on r15's databases
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - r17
     - dcc7898
     - rf_bank
     - clean ``make signoff`` and ``make views`` (PASS), figures equal to r15
     - +137.9
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r17
     - dcc7898
     - tarifa_rf
     - clean ``make signoff`` and ``make views`` (OPEN: mutants), figures equal to r15
     - +56.1
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r18
     - cfc1826
     - tarifa_rf
     - no layout: the mutant bar again with the command at 1.6d (OPEN, the same six survivors), and the schedule proofs (read contexts proved; the bank's port proof passed, the top's without a verdict)
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - r19
     - 75144b2
     - rf_bank
     - ``make signoff`` into an empty build folder (PASS), figures equal to r15
     - +137.9
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r19
     - 75144b2, 056096e
     - tarifa_rf
     - ``make signoff`` into an empty build folder (OPEN: mutants), figures equal to r15; the port proofs by k-induction on 056096e (both pass)
     - +56.1
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r20
     - 0e5334d
     - tarifa_rf
     - no layout: the top's proofs with ``test_mode`` free (pass), and the mutant bar again with the command at 1.6d (OPEN, the same six survivors)
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - r21
     - 2caae15
     - tarifa_rf
     - no layout: the mutant bar again with the command at 1.6d (OPEN, the same six survivors and proof limits)
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
   * - r22
     - 1c10dc3
     - rf_bank
     - ``make signoff`` after the constraint notes, rebuilt from synthesis (PASS)
     - +137.9
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r22
     - 1c10dc3
     - tarifa_rf
     - the same run, the top's views from the new bank (OPEN: mutants); flat timing and correlation not run
     - +56.1
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r23
     - 4518f0a
     - tarifa_rf (ECO clear_error)
     - ``make eco`` on the routed top of release 1.0 and its sign-off (FAIL: frozen except list, levels, record; OPEN: mutants)
     - +55.5
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r24
     - 0e84da8
     - rf_bank
     - ``make signoff`` with release 1.1 (PASS)
     - +137.9
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r24
     - 0e84da8
     - tarifa_rf
     - the same run, release 1.0's top (OPEN: mutants); correlation path target open
     - +56.1
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r24
     - 0e84da8
     - tarifa_rf (ECO clear_error)
     - the same run, release 1.1's top (OPEN: mutants; frozen, levels and record pass or recorded)
     - +55.5
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r25
     - 47dff61
     - rf_bank
     - routed, SRAM gates behind the leaves' input nets (SRAM pins 90 ps late)
     - +131.7
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r25
     - 47dff61
     - tarifa_rf
     - detailed route; the last repair could not legalize (DPL-0038)
     - +61.4
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r26
     - 5cf4fbe
     - tarifa_rf
     - global route with the top's register gates; 1 edge over, repair taken back
     - +10.4
     - 0
     - +6.0 (FF)
     - 1
     - n/m
     - 84,211 (391.8 x 214.9)
   * - r27
     - 2bfa69f
     - rf_bank
     - sign-off in the build folder (record to renew)
     - +123.8
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r27
     - 2bfa69f
     - tarifa_rf
     - sign-off in the build folder (OPEN: mutants; levels and record to renew)
     - +59.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r28
     - e692cc0
     - rf_bank
     - ``make signoff`` from a clean checkout (PASS)
     - +123.8
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r28
     - e692cc0
     - tarifa_rf
     - the same run (OPEN: mutants); IR spread and correlation capacitance failed
     - +59.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r29
     - 4411c02
     - rf_bank
     - ``make signoff`` from a clean checkout, release 1.2 (PASS)
     - +123.8
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r29
     - 4411c02
     - tarifa_rf
     - the same run (OPEN: mutants); correlation path target open
     - +51.1
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r30
     - 39a5703
     - rf_bank
     - hold classes of release 1.2 measured; trials of release 1.3, last layout routed
     - +111.4
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r30
     - 39a5703
     - tarifa_rf
     - the same trials, judged at global route, the last routed (layout's timing)
     - +66.0
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r31
     - e009a57
     - rf_bank
     - ``make signoff`` from a clean checkout, release 1.3 (PASS)
     - +126.2
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r31
     - e009a57
     - tarifa_rf
     - the same run (OPEN: mutants); correlation path target open
     - +55.3
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r32
     - eedc667
     - rf_bank
     - spare trials, the last routed and through the early check and logic group (layout's timing)
     - +118.6
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r32
     - eedc667
     - tarifa_rf
     - spare trials, the last routed and timed by sign-off (``--only timing``)
     - +65.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r33
     - eedc667
     - rf_bank
     - ``make signoff`` from a clean checkout, release 1.4 with spare cells (PASS)
     - +132.0
     - 0
     - +0.1 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r33
     - eedc667
     - tarifa_rf
     - the same run (OPEN: mutants); correlation path, capacitance and block power targets open
     - +65.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r34
     - bd68bae
     - rf_bank
     - clock tree trials, the kept tree (trial t8) routed and timed by sign-off (``--only timing``)
     - +131.6
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r34
     - bd68bae
     - tarifa_rf
     - clock and set-up trials t1 to t9, t8 routed and timed by sign-off (``--only timing``)
     - +69.5
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r35
     - bd68bae
     - rf_bank
     - ``make signoff`` from a clean checkout, release 1.5 (PASS)
     - +131.6
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r35
     - bd68bae
     - tarifa_rf
     - the same run (OPEN: mutants); flat spread at SS, path and block power targets open
     - +69.5
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
   * - r36
     - 37b73ed
     - rf_bank
     - ``make signoff`` from a clean checkout, minimum reset of 8 cycles and new vectors (PASS, as r35)
     - +131.6
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 7,474 (83.4 x 89.6)
   * - r36
     - 37b73ed
     - tarifa_rf
     - the same run (OPEN: mutants, the same six survivors); the same layout and figures as r35
     - +69.5
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 84,211 (391.8 x 214.9)
