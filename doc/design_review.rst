Tarifa-RF design review
=======================

The plan was read against the requirements by working concrete cases
through it, and only faults that a case could show are kept. Rows 11 to 19
are faults that the closure of the layouts found in the design's checks and
set-up. The table keeps each failing case, the fix that the plan took and
the test or run that covers it. Runs named below are runs of the top-level
testbench (``+test=NAME``) unless another check is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Three sources in one bank. Their first rows are read in three read
       slots two cycles apart, so the first beat is 2(*k* − 1) cycles late,
       and a spacing of 8*k* cycles lets the next instruction's first beat
       meet the last beat of the stretched stream. The delay also depended
       on the bank's slot phase.
     - serious
     - First beat at 9 + 2(*k* − 1) in every phase, one beat every *k*
       cycles, next handshake 8, 18 or 26 cycles later.
     - run ``conflict`` (two- and three-way, with a uniform source and with
       one register named twice, each followed at once by a conflict-free
       instruction) and the bench assertion that ``op_beat`` runs 0 to 7
       within one instruction.
   * - 2
     - A configuration packet accepted while an instruction streams changes
       the rotation of its later beats, and a later packet decides the
       uniform flag of an earlier write-back.
     - serious
     - Settings are taken at the handshake and travel with each command,
       queue entry and write-back beat. A bank holds no settings.
     - run ``config`` (packets at the first handshake after an instruction
       and during its write-back).
   * - 3
     - The first beat left at edge 7 or 8 depending on the read slot, so the
       latency was not constant, and the count itself was not defined.
     - serious
     - Packets are accepted only in even cycles. Latency is counted from the
       handshake cycle to the first ``op_valid`` cycle, 9 cycles.
     - figures ``operand_latency_cycles`` and
       ``operand_latency_spread_cycles`` of run ``workload``, and the bench
       assertion on every conflict-free instruction of every run.
   * - 4
     - Four facing SRAM pairs in one row make a bank about 127 x 78 um and the
       top near 3:1.
     - serious
     - The pairs stand two by two in a block of about 62 x 86 um against one
       side of a near-square bank.
     - the floorplan check in CI (utilization, outline, macro orientation,
       channel widths) and the outline derived in the specification.
   * - 5
     - About 0.4 W in about 0.107 mm2 drops about 3% at the top on a 50 um
       bump pitch, over its share.
     - serious
     - Shares of 0.8% in the bank and 2.2% at the top, bumps on a 40 um pitch
       for each rail, wide M8 and M9 straps.
     - sign-off ir at both levels with the bump pattern as feed points. The
       bank drops 0.64% (runs r06 and r11). The routed top drops 8.19% at
       383 mW (run r11), which misses its share and stays open.
   * - 6
     - With 7 entries in the destination queue and an eighth taken, a
       registered ``iss_ready`` computed before the push is still high, and a
       ninth instruction is accepted, so later write-backs go to the wrong
       register.
     - minor
     - ``iss_ready`` is computed from the next count.
     - run ``queue`` (write-back withheld until the queue fills, then
       instructions with a destination and no sources).
   * - 7
     - A uniform register gets a write-back with one active thread. Its first
       row reaches the SRAM before the flag changes at the last compare, so a
       read in between broadcasts the new value of thread 0 to all 32
       threads.
     - serious
     - Beat 0 clears the flag at least one cycle before the first row is
       written. Beat 7 sets it again. Each stream looks up its flag in the
       cycle that issues its first row address.
     - run ``uniform`` (partial write-back to a uniform register with reads
       accepted during it).
   * - 8
     - An instruction with no source gives *k* = 0 and a spacing of −1
       cycles, so either its beats collide with the next instruction's, or it
       gives none and an ALU paced by ``op_valid`` never returns its results.
     - serious
     - *k* is at least 1. Such an instruction delivers eight beats with all
       buses at zero.
     - runs ``queue``, ``random1`` and ``random2``.
   * - 9
     - Results still in the ALU when the block is reset arrive after reset
       and are tagged with a new instruction's destination.
     - serious
     - The ALU and the scheduler share ``rst_n`` and return nothing for
       instructions accepted before a reset. Beats during reset are ignored.
       The block cannot tell a stale beat from a new one, so this stays a
       rule for the ALU.
     - run ``reset`` (beats in the first cycles after reset are ignored,
       later beats with nothing pending set ``wb_error``).
   * - 10
     - The top's vertical channels and side columns are at most 12 um wide,
       and rows under 14 um beside a macro get no taps from the stock
       insertion, so the wells under the top's logic would be untied.
     - serious
     - The top's floorplan script places a tap in every row segment of the
       channels and columns.
     - the floorplan check in CI, which fails on a row segment without a tap.
   * - 11
     - Each SRAM counted its Liberty power (3.00 mW at the workload) and a
       further 2.5 mW from the bank's sign-off configuration, so the top's
       IR analysis saw 46 mW a bank.
     - serious
     - The adder is gone. The specification gives the power of each SRAM
       from the bank's power report.
     - the bank's sign-off power check (run r13).
   * - 12
     - The top's IR analysis joined each bank's current at the centres of
       its supply pins, which all lay on the bank's centre line, away from
       the SRAMs that draw most of it.
     - serious
     - The bank's supply straps are cut into 5.4 um shapes and gathered into
       16 pins a rail of equal power.
     - ``make ir-spread`` (run r13).
   * - 13
     - Flat timing took its port reference from every clock sink, banks
       included, and failed hold at FF on the write-back inputs by 6.3 ps.
     - moderate
     - The reference is the top's register nearest the mean arrival at the
       top's own registers, which the check derives and states.
     - ``make flat-timing``, which fails on a bank register as reference.
   * - 14
     - The correlation check read the top's DEF, whose merge nets hold a
       bare ``/``, and timed over 1,000 of them without parasitics.
     - moderate
     - The check reads a copy of the DEF in the netlist's names and fails on
       a driver of a load without parasitics.
     - ``make correlation`` (seen to fail on a SPEF with one net removed).
   * - 15
     - The kit's wire values put M2 to M4 resistance 13 to 56% above
       extraction, so the estimates before routing were up to 14.6% slow on
       the top's paths.
     - moderate
     - Each level's settings give layer and wire-model values fitted to its
       extraction, with stated slew, capacitance and setup margins in the
       repairs.
     - ``make correlation`` (run r14).
   * - 16
     - The scan enable's buffer tree sits under case analysis in the
       functional constraints, so no repair after the clock tree saw its
       slew, and a trial left 11 pins over the limit.
     - serious
     - The repairs after global route and routing check and repair it with
       the case lifted.
     - the sign-off electrical check (trial r14e failed it).
   * - 17
     - The bank was judged only through the top's bench, so a bank port
       register that loads in a cycle the crossbar never takes was invisible.
     - moderate
     - The bank has its own port contract in the interface note and its own
       testbench as the bank's bench in sign-off.
     - the bank's sign-off bench, coverage and mutant checks.
   * - 18
     - The long signal nets of the top's worst paths extract at 0.126 to
       0.264 fF/um (5th to 95th percentile) while each estimate gives them
       one mean, so a path that gathers nets from one tail misses the 5%
       target whatever the set-up's values.
     - minor
     - The correlation check reports the spread of the long nets'
       capacitance on the paths for each estimate; the path target stays
       open with this cause.
     - ``make correlation`` (run r16).
   * - 19
     - The claim that no input at the top's ports reaches the mutant
       survivors in a bank's fourth read context rested on reasoning and on
       twelve simulated runs.
     - minor
     - Proofs for every input sequence: the bank keeps its read-context
       invariants under the interface note's stream rules, and the top keeps
       those rules at every bank's pins (run r18). For the port survivor,
       the bank loads its port register before every beat and the crossbar
       takes a bank's port only in the cycle after a beat, proved by
       k-induction with the invariants stated in the harnesses (run r19).
       The top's harness held ``test_mode`` low until run r20, which freed
       it.
     - ``make schedule-proof`` (runs r18 to r20).

Release 1.1
-----------

The plan of release 1.1, which clears ``wb_error`` by configuration item 2
as a functional ECO on the routed top of release 1.0, had the same kind of
review. The timing of the clear (low from *a* + 2, and a set in the clear's
cycle wins) was worked through and held. Rows 20 to 24 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The finishing step fills every row, so the start database has no
       free site in the west column. Placing the new gates with every start
       cell locked finds no legal site, and removing all fill makes every
       fill cell a removed start cell.
     - serious
     - The ECO stage removes only the fill and decap cells under each new
       gate, at the nearest stretch of fill to the gate's loads, locks every
       other start cell, and fills the rest again. The removed logic cell
       is listed under ``except`` in the ECO's ``[frozen]`` table with its
       reason, and the removed fill and decap cells in the stage's change
       list, since the sign-off check does not count fill as a start cell
       and refuses names that match no change (run r23).
     - the ``frozen`` check of the ECO's sign-off run, with its figures of
       cells added, removed and moved and nets rerouted (run r23).
   * - 21
     - Changing only the synthesized netlist leaves the RTL and bench
       checks on the released RTL and vectors, which expect ``wb_error`` to
       stay high after a clear. Patching ``rtl/`` in place instead
       synthesizes release 1.0 anew and loses its start database.
     - serious
     - The change lives in ``eco/clear_error`` as patches that make applies
       to copies in the build folder, and its sign-off configuration names
       its own design file with the patched RTL, model and vectors.
       ``rtl/``, ``model/`` and ``tests/cases/vectors`` stay as released.
     - the rtl, equiv, bench, coverage and mutants checks of the ECO's
       sign-off run (run r23), and ``make signoff`` of release 1.0 with its
       recorded figures (run r22).
   * - 22
     - Release 1.0 rebuilds identically, so a bound of run-to-run noise on
       setup and hold is 0 ps, while the ECO routes nets again beside the
       top's worst path in the west column.
     - minor
     - An allowance of 5 ps on setup at SS and hold at FF against release
       1.0, with every limit met.
     - the before-and-after table of run r23.
   * - 23
     - A clear accepted in cycle *s*, at whose end reset is first sampled
       low, still acts from *s* + 2, since the design runs on until
       *s* + 5. A bench written from a note that says every packet from *s*
       on is lost expects ``wb_error`` high until *s* + 5.
     - minor
     - The interface note states that a clear accepted in *s* to *s* + 3
       acts from *a* + 2 and that ``wb_error`` is low from *s* + 6 in every
       case.
     - run ``reset`` of the ECO's vectors (a clear in each of cycles *s* to
       *s* + 3).
   * - 24
     - The start top is SIGNOFF OPEN on its mutant row, and the new decode
       adds mutants (item 2 read as 3, the clear winning over a set) that
       only new cases can catch.
     - minor
     - The ECO has its own sign-off name and pending rows, and new cases in
       the ECO's vectors must catch every mutant in the changed lines.
     - the ECO's mutant check, read for the changed lines, and
       ``make eco-hand-mutants`` (a hand-made mutant of each changed line).

Release 1.2
-----------

The plan of release 1.2, which puts a clock gate in front of each SRAM and
rebuilds both levels, had the same kind of review. Rows 25 to 29 are its
faults. Rows 30 to 33 were found while it was built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - If the chip-enable register sits behind the input registers' gate, a
       read at edge 5 leaves it at 1 through the idle slots that follow, so
       the SRAM is clocked at edges 6, 7, 8 and on and still draws about
       2.98 mW.
     - serious
     - The chip-enable register loads in every cycle on the free clock, as
       in release 1.1, and is the gate's enable.
     - ``make sram-clocks`` (each SRAM's edges against the model's accesses,
       none in an idle cycle), and the per-SRAM power in the run record.
   * - 26
     - The sign-off adds ``power.macro_mw`` on top of the SRAM's Liberty
       power, clock energy included. An adder of 2.37 mW, sized for an idle
       SRAM, counts an SRAM with duty *d* at 2.5 + 2.85\ *d* mW, up to
       5.35 mW in a bank that serves a source and a destination in every
       slot, near the case that once put the bank at 0.64% against its 0.6%
       share.
     - serious
     - The adder is 2.5 mW less the least-loaded SRAM's own power in the
       bank's sign-off run (1.27 mW), stated with the per-SRAM range in the
       specification.
     - ``signoff run`` power and ir at both levels, and the per-SRAM figures
       from ``power/instances.tsv`` in the run record.
   * - 27
     - With the benches locked, an enable ORed instead of ANDed with
       ``scan_en``'s inverse gives an enable of 1 in ``func``, which is
       release 1.1's bank, and dropping the ``scan_en`` term changes only
       shift. Neither shows at the ports of a functional run, so the bank's
       mutant check can lose its pass.
     - serious
     - The specification states that a scan shift leaves every SRAM's
       contents unchanged, and a new bank bench at the ports writes data,
       shifts random data over the whole chain, resets and reads every row
       back.
     - the bank's mutant check with the new bench as an extra bench, and
       ``make sram-gate-mutants`` (hand-made mutants of the gate enable).
   * - 28
     - The plan said the bank's tree loses 64 leaf sinks. A bank has eight
       SRAM clock pins, each replaced by a gate's clock pin, so the sink
       count stays.
     - minor
     - Eight SRAM pins move behind eight gates and the tree gains eight
       gated branches.
     - the bank's clock-tree figures in the run record.
   * - 29
     - About 85% of the power compared against the 45% target is the SRAM
       model's clock energy, from a typical view only, so the target figure
       is no more exact than that view.
     - minor
     - The figure is given as an estimate wherever it appears.
     - the README's target table and the run record.
   * - 30
     - The edges after ``scan_en`` falls are functional edges. The
       chip-enable, write-enable, address and data registers hold what the
       shift left in them, and so does the bank's reset register, so at
       the bank's pins the first two edges can write two words in each
       SRAM. At the top the reset pipeline is on the chain too, and the
       first six edges can write six words. A shift followed by a reset
       does not by itself keep the SRAMs.
     - minor
     - The interface note states that a shift leaves every SRAM unchanged
       and that the edge after it acts on the shifted values, and how a
       pattern ending in an alternating stream leaves every chip-enable
       register at 0. The model and the top bench take no register as
       defined after a shift, which holds for any pattern.
     - the new bank bench, which ends its shift with the alternating
       stream, run on the routed netlist: it passes with the stream ending
       on 0 and finds two changed words in each SRAM (rows ``fc`` and
       ``ff``) with the stream ending on 1 (run r27).
   * - 31
     - The gate in front of an SRAM and the buffer behind it, hung where the
       SRAM pin hung before, clocked the SRAMs 90 ps after the registers
       that drive them at SS, and the bank's largest clock-tree latency rose
       from 198 to 242 ps. The top's tree balances a bank by that latency,
       so the banks' ports then launched early and the top's hold repair
       filled its rows.
     - serious
     - The gate joins the tree one buffer further up and drives its SRAM
       through a BUFx12, which brings the SRAM pins to 18 ps after the
       registers and the latency to 204 ps.
     - the bank's clock-tree figures and the top's hold figures in the run
       record (runs r25 and r27).
   * - 32
     - The top of release 1.2 carries about 3,300 hold buffers from global
       route against 2,470, and its M2 and M4 wires extracted 12.3% and
       10.3% below the set-up values fitted on release 1.1, over the 10%
       target.
     - minor
     - M2, M4 and M6 take the middle of the fits of release 1.2's two
       layouts, the method of the other values.
     - ``make correlation`` (runs r28 and r29).
   * - 33
     - The IR spread check took each SRAM at its Liberty power, 1.24 mW with
       gated clocks, while the top's IR analysis counts it at 2.5 mW with
       the adder, and the bank's pins are grouped for 2.5 mW, so the check
       failed on a bank whose current was joined as planned.
     - minor
     - The check adds the adder of the bank's configuration, and fails when
       the adder names a macro that the power table lacks.
     - ``make ir-spread`` (runs r28 and r29).

Release 1.3
-----------

The plan of release 1.3, which takes the hold padding of release 1.2 back
to its causes on a rebuild of both levels, had the same kind of review.
Rows 34 to 37 are its faults. Rows 38 and 39 were found while it was built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - Clocking the 1,024 receive registers 26.3 ps earlier (204.0 less
       177.7 ps) moves the top's mean clock arrival, the reference of every
       port budget, by 26.3 x 1,024 / 2,430 = 11.1 ps. The west inputs keep
       9.5 ps of hold margin at SS, so every ``iss_`` and ``wb_`` bit and
       ``scan_in`` would miss hold, and every output would lose 11.1 ps of
       setup.
     - serious
     - No top register moves with the receive registers. In the rebuilt
       bank the tree clocks the port registers at 192.4 ps against a
       largest latency of 209.8 ps at SS (177.7 against 204.0 ps in
       release 1.2), and the top pads what remains. The only registers
       moved on purpose at the top are the four occupancy registers of the
       destination queue, which move the reference by under 0.1 ps.
     - the clock arrivals of the moved groups and of the reference, and the
       top's west-input class before and after, in the run record
       (runs r30 and r31).
   * - 35
     - The 26.3 ps offset, with uncertainty and derate, explains at most
       about 80 ps at SS of the 300 ps of padding per ``op_data`` bit.
     - serious
     - Measured first. The top's view of a bank launches ``op_data`` within
       0.5 ps of flat timing, so the view is not the cause. Without its
       buffers only 719 of the 1,024 bits missed hold at FF, by at most
       40.9 ps (mean 14.2 ps), against 3,297 buffers. The rest came from
       the hold repair, which also padded ends that already met its margin.
     - the class table, the need without buffers and the worst paths in the
       run record, and the hold-buffer target (runs r30 and r31).
   * - 36
     - The IR limit of 1.55% equals the r29 figure, while r27 read 1.70%,
       and the hold buffers draw too little to move it.
     - minor
     - The margin is made at the worst node. It lay on a centre-column rail
       4.6 um past the last VDD M5 strap, where the leaf clock buffers of
       the receive registers stand, and the M5 straps now take the banks'
       pitch over 18 so that a pair stands near both ends of every column's
       rows.
     - ``signoff run`` ir at the top, with the worst nodes of r29 and of
       release 1.3 in the run record (runs r30 and r31).
   * - 37
     - Delaying up to 336 SRAM input registers per bank by 26.3 ps moves
       the bank's mean 4.3 ps later, which with the port registers' 1.6 ps
       exceeds the 5 ps setup allowance, and moves the hold need onto their
       own inputs.
     - minor
     - No bank register moves for the SRAMs. Each SRAM gate joins the tree
       two buffers above the nearest leaf, one level higher than in
       release 1.2, and drives its SRAM through two buffers. The SRAM pins
       then come about 28 ps ahead of the bank's earliest registers at SS
       and 4 ps ahead of the write-data registers at FF, and the into-SRAM
       class fell from 560 to about 225 buffers a bank. With one buffer
       behind the gate the class fell to 66, but the SRAM pins became the
       earliest sinks of the block and the spread across the hierarchy
       passed its 100 ps limit (108.8 ps at SS).
     - the bank's SRAM clock arrivals against their input registers, the
       into-SRAM class and flat timing's spread in the run record (runs r30
       and r31).
   * - 38
     - The bank's scan chain, stitched in plain columns, crossed between the
       branches of the bank's eleven clock nets at most links, whose
       arrivals lie up to 30 ps apart at FF, and 865 of the 1,162 hold
       buffers of the tree stage sat on scan links.
     - serious
     - The chain keeps each clock net's flops together and crosses between
       branches once per net.
     - ``make hold-classes``, scan class of the bank, and
       ``make scan-shift`` on the routed netlists (runs r30 and r31).
   * - 39
     - The top's longest path, from the west inputs into the destination
       queue's counter, carried a delay cell that served a short path into
       the same register or from the same port, 39 to 48 ps of its setup,
       so that setup fell below release 1.2's less its allowance.
     - serious
     - The hold repair keeps 55 ps of setup where it pads at the top, and
       the counter's registers are clocked one tree buffer early.
     - top sign-off setup at SS (runs r30 and r31).

Release 1.4
-----------

The plan of release 1.4, which puts spare cells into both levels for a later
metal-only change and restores the top's stage margin, had the same kind of
review. Rows 40 to 44 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - A spare flip-flop with its clock and data on a tie-low cell is an
       unclocked register pin (``spare_..._flop0/CLK``) to the timer's
       set-up check, and neither a disabled arc nor a case analysis clears
       it. The placement stage stops on an unclean set-up check, and the
       sign-off command's ``constrained`` check has no allowance for it.
     - serious
     - Spare flip-flops hang on the level's free clock from the start, with
       data, scan input and scan enable tied low. The first layout with
       spares went through the early check and the logic group.
     - the placement stage's set-up check, the early check in CI, and the
       bank's sign-off run (``constrained``, ``structure``, ``equiv``,
       ``rtl``) in runs r32 and r33. ``make check-spares`` refuses a spare
       flop clocked behind a clock gate.
   * - 41
     - Plain spare flip-flops are swapped and stitched by the scan stages,
       or stop them, and a register made later from one has no scan input,
       so the block loses full scan.
     - serious
     - Spares are the kit's scan flip-flop with every input tied. The scan
       swap, stitching and tracing, the floorplan and scan check and the
       shift testbench's chain count pass over ``spare_`` by name.
     - ``make scan-shift`` on the placed and routed netlists, the floorplan
       and scan check (runs r32 and r33), and the specification's scan
       section.
   * - 42
     - Groups in a column west of the SRAM block leave the west pair
       channel's input registers and row-buffer slices at least 41 um from
       any group, against the bank's 30 um rule.
     - serious
     - Two groups in each pair channel and three in the logic region, seven
       a bank. Leaving out any one of them breaks the rule.
     - ``make check-spares`` on the placed and routed levels (runs r32 and
       r33), which also refuses a layout with a register out of reach.
   * - 43
     - Removing one layout's 10.2 ps difference between the project's timer
       and sign-off from the flow's timing would move the bank and bound
       nothing, since the top's sign-off less its global-route setup has
       swung from +6.9 to -20.4 ps over four rebuilds.
     - serious
     - The path is traced in both timers first, and a term is changed only
       where it recurs across layouts and levels. The target is judged on
       release 1.4's own clean run.
     - the stage-margin trace in run r32, ``make correlation`` on the clean
       run (run r33), and the stage-margin history in the correlation note.
   * - 44
     - An ECO register hung on the nearest leaf net in a bank's channels
       takes a register gate's clock and loads only when that entry's gate
       opens.
     - serious
     - Spare flip-flops stay on the free clock, and an ECO register that
       needs an enable takes a spare gate as hold feedback.
     - ``make check-spares`` (clock of every spare flop traced ahead of any
       clock gate), and the metal-only change's testbench in the following
       release.

Release 1.5
-----------

The plan of release 1.5, which takes the top's clock and long nets out of
the estimates and gives the top's routing hot spots margin, had the same
kind of review. Rows 45 to 50 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - Values of its own for the clock on the global routes would need
       layers of its own, and M7 is the top's only layer over the banks.
     - serious
     - The clock stays on M4 to M7 with the shared values. Its term on the
       global routes is measured and stated, and higher clock layers read
       worse (mean clock arrival 533.4 and 529.9 ps against 521.5 ps, with
       493.3 ps extracted).
     - the clock-layer probe and the clock split in run r34, and
       ``make correlation`` on the clean run (run r35).
   * - 46
     - A clock scale shown on one estimate only can move the other and the
       tree built from it. The tree builder built a weaker tree from the
       refitted values (trial t1).
     - serious
     - The placement estimate's clock nets above the leaves take capacitance
       and resistance scales fitted to the clock as built; the tree builder
       keeps its own values (``cts_wire_scales``). Both estimates' launch
       clock is reported for every layout.
     - the launch-clock column of ``make correlation`` (runs r34 and r35),
       and the tree's buffer count and clock pin slew in each stage report.
   * - 47
     - Layer values fitted before the clock and routing changes are made
       are fitted to a layout that no longer exists.
     - moderate
     - The capacitance values were set after the clock change, from the
       span of the fits of runs r29 to r33 and trial t2, and judged on
       later layouts (trials t7 and t8, run r35).
     - ``make correlation`` on the clean run (run r35), and the fits and
       their spread in the correlation note.
   * - 48
     - Taking the spare flops off the bank's tree moved the write-back gate's
       tap and cost 23 ps of setup on ``wb_valid``, whose budget counts from
       the registers' mean clock arrival.
     - serious
     - After the tree the gate joins the net that holds its lead on the
       mean to 105 ps at SS at most, and the leaves take one register word.
       Each tree was kept only with the bank's setup, hold, spread and
       into-SRAM hold class measured.
     - the bank trials of run r34 and the bank's sign-off run (run r35).
   * - 49
     - Spacing or a layer rule on the long nets changes their extraction
       without changing either estimate, which widens the error.
     - serious
     - The worst paths' long nets were traced in both estimates. Their error
       is set by neighbours, which neither estimate sees, so no change was
       made to them.
     - the long-net trace in run r34 and the long-net table of
       ``make correlation`` (run r35).
   * - 50
     - A missed path target with no count of attempts reads as untried.
     - minor
     - The pending row counts the attempts (release 1.0's fit in run r14,
       and release 1.5's clock treatment) and names this release's figures.
     - ``signoff/pending`` (row ``correlation_paths``).
