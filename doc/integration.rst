Tarifa-RF integration notes
===========================

``tarifa_rf`` is handed off as a hard block on ASAP7. Its top of 391.824 x
214.920 um holds eight hardened ``rf_bank`` partitions of eight SRAMs each and
runs at 0.943 ns at the slow corner. A shader core places four copies. Each
copy has its own pins, clock select, reset synchronizer, scan chain and
supply pins, and the copies share nothing inside. Every note below therefore
holds for each copy alone. Four copies take 336,843 um2 and draw 269 mW on
the workload by the figures of run r35 (an estimate, section Power and
supply).

What the ports do cycle by cycle is defined in the Tarifa-RF interface note,
and the sizes and budgets are derived in the Tarifa-RF specification. Figures
here are from run r35 (release 1.5) unless another run is named. That run is
one ``make signoff`` from a clean checkout of commit bd68bae.

Release 1.5 changes the layout alone. Its RTL, ports, pins, budgets,
latency, schedule and spare groups are those of release 1.4. Each bank's
clock tree takes one register word a leaf and holds 114 buffers against
171, the top's clock is estimated from values fitted to its routed clock,
and the technology set-up's capacitance comes from the fits of several
layouts. The top's clock tree is built against the banks' new timing
views, and its latency and skew rose (section Clocks).

Release 1.4 changed the layout alone. It adds 7 groups of spare cells to
each bank and 14 to the top, placed, powered and clocked, so that the next
change can be made on metal alone (section Spare cells). Its RTL, ports,
pins, budgets, latency and schedule are those of release 1.3. With the
spare flops among its sinks the banks' clock tree grew, and the block's
workload power rose by 1.47 mW.

Release 1.3 changed the layout alone. Its RTL, ports, pins, budgets, latency
and schedule are those of release 1.2, which gates each SRAM's clock. The
hold padding was taken back to its causes, and the block (eight banks and
the top) now holds 4,730 hold buffers against 19,766 in release 1.2 (run
r30). The changes are:

- The hold repair pads only the ends that miss their margin, and the scan
  chain takes the flops of one clock net at a time, so that a bank's chain
  no longer crosses between the branches of its gated clocks at most links.
- The top's M5 supply straps are placed at a 5.28 um pitch (5.4 um before).
- Each SRAM's clock gate hangs one tree level higher and drives its SRAM
  through two buffers.
- The destination queue's four occupancy registers are clocked one tree
  buffer early.

Outline and layers
------------------

The outline is 391.824 x 214.920 um, with the long axis east to west
(84,211 um2 allowed, 84,210.8 um2 in run r15). The core fills the die, and
cells stand up to the outline.

===== =============================================================
Layer Use inside a copy
===== =============================================================
M1    rails, cell pins
M2    rails, signals
M3    signals
M4    signals, clock, pins on the west and east edges, SRAM pins
M5    signals, clock, supply straps, the clock pins
M6    signals, clock, the banks' supply pins
M7    signals and clock, the top's only signal layer over a bank
M8    supply mesh east to west, supply pins
M9    supply mesh north to south, supply pins, bump landing
===== =============================================================

Every routing layer of the kit carries shapes of the block, and the abstract
is written with each used layer obstructed over the whole outline (``make
views``). The chip can route nothing over a copy, and every net to a copy
reaches its pin around the outline.

The write-back inputs are on the west edge and the operand outputs on the
east edge. An ALU that stands east of a copy returns its results around the
block, which the budgets below do not cover (they assume a repeater at the
pin). Such a path needs its own register stages outside the block. The
interface allows them, because write-back beats may be spaced freely.

The kit ships no layout of the SRAM. The 64 SRAM cells of each copy are
empty in the GDS, and sign-off takes them as black boxes by their LEF pins.
The chip's GDS merge must put the SRAM layout in or keep the same black box.

Pins and budgets
----------------

Pins are spread evenly over these spans on the layer's tracks (settings of
the r15 layout), 588 signal pins in all:

===== ===== ======================================================= ============================
Edge  Layer Ports                                                   Span
===== ===== ======================================================= ============================
west  M4    ``scan_in``, ``rst_n``, ``test_mode``, ``scan_en``,      8.6 to 73.1 um from the south
            ``iss_*``
west  M4    ``wb_*``                                                77.4 to 137.5 um
west  M4    ``scan_out``                                            150.4 to 152.6 um
south M5    ``clk``, ``scan_clk``                                   194.0 to 197.9 um from the west
east  M4    ``op_*``                                                64.5 to 150.4 um from the south
===== ===== ======================================================= ============================

Budgets count from the mean clock arrival at the block's own registers (the
reference below). An input budget is the latest arrival at the pin after the
reference edge. An output budget is the time left to the chip, from the pin
to its capturing register with setup included. Every port is held from
0 ps, so the chip's register may switch at the reference edge with no delay,
and the block keeps its own hold margin on inputs. The chip meets hold at its
own capturing registers.

=============== === ===== =========================== ===============
Port            Dir Width Budget                      Outside assumed
=============== === ===== =========================== ===============
``iss_valid``   in  1     380 ps                      BUFx4 drive
``iss_cfg``     in  1     380 ps                      BUFx4 drive
``iss_warp``    in  4     380 ps                      BUFx4 drive
``iss_src_a``   in  5     380 ps                      BUFx4 drive
``iss_src_b``   in  5     380 ps                      BUFx4 drive
``iss_src_c``   in  5     380 ps                      BUFx4 drive
``iss_src_en``  in  3     380 ps                      BUFx4 drive
``iss_dst``     in  5     380 ps                      BUFx4 drive
``iss_dst_en``  in  1     380 ps                      BUFx4 drive
``iss_mask``    in  32    380 ps                      BUFx4 drive
``iss_ready``   out 1     425 ps                      5 fF load
``wb_valid``    in  1     470 ps                      BUFx4 drive
``wb_data``     in  128   470 ps                      BUFx4 drive
``wb_error``    out 1     425 ps                      5 fF load
``op_valid``    out 1     425 ps                      5 fF load
``op_beat``     out 3     425 ps                      5 fF load
``op_a_data``   out 128   425 ps                      5 fF load
``op_b_data``   out 128   425 ps                      5 fF load
``op_c_data``   out 128   425 ps                      5 fF load
``clk``         in  1     period 0.943 ns             BUFx8 drive
``scan_clk``    in  1     period 10 ns                BUFx8 drive
``rst_n``       in  1     400 ps to the synchronizer  BUFx4 drive
``test_mode``   in  1     constant in each mode       BUFx4 drive
``scan_en``     in  1     constant in each mode       BUFx4 drive
``scan_in``     in  1     470 ps                      BUFx4 drive
``scan_out``    out 1     425 ps                      5 fF load
=============== === ===== =========================== ===============

The ``iss_*``, ``wb_*`` and ``op_*`` budgets are those of the specification
(section Timing budgets) and of the sign-off limits. ``iss_ready`` and
``wb_error`` come from registers and take the operand buses' 425 ps, and
``scan_in`` and ``scan_out`` take the write-back and operand budgets. In mode
``shift`` the same budgets hold against ``scan_clk``. The 5 fF load stands for
about 20 um of M4 or M5 and one gate input. The scheduler's and the ALU's
registers must stand next to the pins for the budgets to hold. ``rst_n`` has
no input delay. Its wire to the synchronizer's first stage is bounded to
400 ps and has no hold check. Setup uncertainty is 28 ps and hold uncertainty
8 ps in both modes, with 5% derates on cells and nets and 10% on the SRAMs.

The top's worst setup path in run r35 lies inside the crossbar, from
``u_crossbar.select[8]`` to the operand register ``u_crossbar.op_b_data[118]``
(+69.5 ps at SS). Its paths from the ports keep +73.8 ps in flat timing.
Inside each bank the least slack at SS is left by the ``wb_data`` pins
(+131.6 ps), and the ``wb_valid`` pin at the write-back clock gate leaves
the least at TT and FF.

Clocks
------

======== ============ ========= ============================ ===============
Clock    Port         Period    Mode                         Driver assumed
======== ============ ========= ============================ ===============
clk      ``clk``      0.943 ns  ``func``                     BUFx8
scan_clk ``scan_clk`` 10 ns     ``shift``, and capture       BUFx8
======== ============ ========= ============================ ===============

Both clock pins meet in the clock select (``rf_clock_mux``) at the crossing of
the middle channel and the centre column, which drives every bank's clock pin
and every top register. ``test_mode`` high selects ``scan_clk``. The select is
a plain multiplexer, so ``test_mode`` may change only while both clocks are
low. ``scan_clk`` must be held low in mode ``func`` and ``clk`` stopped low in
mode ``shift``, as the constraints assume. The ``test_mode`` wire crosses
280 um to the select, and its pin buffer inside is a ``BUFx8`` (run r10).

We take the expected insertion delay from ``clk`` from flat timing, which
times the top and all eight banks as one netlist with their extracted wires.
The layout flow now estimates wires with values fitted to each level's own
extraction (Tarifa-RF timing correlation note, section Results), and the
clock tree built on them differs from that of earlier runs. A chip that took
the clock figures of an earlier version of these notes must take these
instead.

============================================================ =============== ========================
Figure                                                       Value           Run
============================================================ =============== ========================
mean clock latency of the top's registers from ``clk``, SS   473.6 ps        r35 (flat timing)
the same at FF                                               280.1 ps        r35 (flat timing)
clock arrival spread over all 19,226 sinks, SS and FF        103.4, 86.2 ps  r35 (flat timing)
mean clock arrival from ``clk`` at sign-off, SS              476.7 ps        r35
mean clock arrival from ``scan_clk`` at sign-off, SS and FF  452.2, 269.0 ps r35
clock skew at sign-off, bank and top                         36.6, 84.8 ps   r35
latency of the bank alone from its own clock pin, SS         199.8 ps        r35
port register skew, SS (limit 47.2 ps), bank and top         20.9, 38.6 ps   r35
clock slew, TT (limit 60 ps), bank and top                   36.2, 51.7 ps   r35
============================================================ =============== ========================

Flat timing takes its means over the top's 2,458 registers, its 28 spare
flops included, and reads the
banks from their netlists and SPEF. Sign-off reads the banks as timing views.
Flat timing reads the functional constraints alone, so the delay from
``scan_clk`` is given by sign-off only.

The chip's tree should take each copy's ``clk`` pin as a sink with about
460 ps of insertion delay at SS and 270 ps at FF, so that the scheduler's and
the ALU's registers are clocked with the block's registers, which the
budgets assume. The top's timing views are written with the clock propagated,
so their arcs include this delay. No record gives the insertion delay as read
from the views.

Reset
-----

``rst_n`` is active low and asynchronous to both clocks. It enters ``rf_sync``
(two flip-flops) in the west column and then passes three more register
stages, the last inside each bank, so that the top and the eight banks leave
reset at the same edge. Every register has a synchronous reset.

The minimum reset is ``rst_n`` low for 8 cycles of ``clk`` with ``clk``
running, or of ``scan_clk`` in capture, and always with ``scan_en`` low. A
change of ``rst_n`` near a clock edge may be taken at that edge or the next,
so copies that share one ``rst_n`` may leave reset a cycle apart. Each core's
scheduler must therefore follow its own copy's ``iss_ready``.

Below, cycle *s* is the first cycle at whose end ``rst_n`` is sampled low, and
cycle 0 the first at whose end it is sampled high again.

============================ =====================================================
Port                         Around reset
============================ =====================================================
``iss_ready``                follows its rule up to cycle *s* + 5, first high
                             again in cycle 6 after release, and a packet
                             accepted from cycle *s* on is lost
``op_valid``, ``op_beat``,   beats due up to cycle *s* + 5 are delivered,
``op_*_data``                ``op_valid`` is low from *s* + 6 until traffic
                             resumes, and later beats are lost
``wb_valid``, ``wb_data``    beats up to cycle 4 after release are ignored, and
                             from cycle 5 on are tagged as usual
``wb_error``                 a stray beat up to cycle *s* + 3 still sets it, a
                             clear accepted in *s* to *s* + 3 still clears it
                             from two cycles after its handshake (release
                             1.1), it is low from *s* + 6, and only a stray
                             beat from cycle 5 on sets it again
``scan_out``                 not defined around reset
============================ =====================================================

Reset clears the settings, the destination queue, the uniform flags, the read
and write pipelines and ``wb_error``, but not the SRAMs. The scheduler and the
ALU must be reset with the same ``rst_n``, and the ALU must return no result
for an instruction accepted before a reset, because such a beat would be
tagged with the next instruction's destination.

Scheduler rules
---------------

A packet is accepted in a cycle in which ``iss_valid`` and ``iss_ready`` are
both high. ``iss_ready`` comes from a register and is high only in even
cycles counted from the end of reset. The scheduler needs no phase of its
own. After a packet accepted in cycle *a*, ``iss_ready`` stays low until cycle
*a* + *B* at least:

===================================================== =====
Packet                                                *B*
===================================================== =====
configuration                                         2
instruction, *k* = 1                                  8
instruction, *k* = 2                                  18
instruction, *k* = 3                                  26
===================================================== =====

The conflict degree *k* is the largest number of distinct sources that lie
in one bank, where the bank of a register is its low three bits. Two sources
that name the same register count once, and an instruction without sources
has *k* = 1. The first operand beat leaves 9 + 2(*k* − 1) cycles after the
handshake, and the eight beats follow *k* cycles apart.

Configuration packets (``iss_cfg`` high) enter no queue. With ``iss_dst`` = 0
the packet sets the lane rotation of warp ``iss_warp`` to ``iss_mask[2:0]``,
with ``iss_dst`` = 1 it sets uniform detection to ``iss_mask[0]``, from
release 1.1 ``iss_dst`` = 2 clears ``wb_error``, and other values do
nothing. A setting applies to every packet accepted after it, and
an instruction keeps the settings of its own handshake for its operands and
its write-back. After reset every rotation is 0 and detection is off.

Every instruction with ``iss_dst_en`` high enters the destination queue of 8
entries. ``iss_ready`` stays low while the queue holds 8. The ALU returns
eight write-back beats for each such instruction, in the order of
acceptance, at most one beat a cycle and with any gap between beats. An
entry is free in the cycle after its eighth beat.

A beat that finds no instruction pending is dropped, and ``wb_error`` goes
high two cycles later. The chip should treat it as a fault of the scheduler
or the ALU, since the block cannot tell which beat went astray. In release
1.0 the flag stays high until the next reset. From release 1.1 a
configuration packet with ``iss_dst`` = 2 clears it from two cycles after its
handshake, without a reset and without losing the instructions in flight. A
stray beat in the clear's own handshake cycle is kept, and one in any later
cycle sets the flag again two cycles after it. The clear takes a configuration slot, so the
next packet may follow two cycles later.

A read accepted in the cycle after the last write-back beat of its register
sees the new value. A read accepted during that write-back may return a mix
of the old and the new value, and the scheduler's scoreboard is expected to
hold such reads back. The exact cycles are in the interface note (sections
Write-back and Requests that meet).

Test mode and scan
------------------

=========== ============= =========== =============================================
Mode        ``test_mode`` ``scan_en`` Behaviour
=========== ============= =========== =============================================
``func``    0             0           functional, on ``clk``
``shift``   1             1           every register shifts on ``scan_clk``
capture     1             0           functional, on ``scan_clk``
=========== ============= =========== =============================================

Each copy has one scan chain, from ``scan_in`` through ``u_bank0`` to
``u_bank7`` and then through the top's own registers to ``scan_out``. The
chain is stitched by location after global placement, one clock net's flops
at a time. Its order within a level changes with every layout and is read
from the hand-off netlist. No separate chain description is handed off.

============================ ========== ==========================================
Segment                      Flip-flops Run
============================ ========== ==========================================
each bank, ``u_bank0`` to 7  2,066      r35
the top's own registers      2,430      r35
whole chain                  18,958     r35 (scan shift)
============================ ========== ==========================================

The kit's scan flip-flop has only an inverted output, and a value is inverted
once at every stage that it passes. A pattern tool must take each bit's
polarity from its position in the chain. The shift clock is ``scan_clk`` at
10 ns, and one full load takes 18,958 cycles (190 us). The scan shift check
passed on the routed netlists of run r35 (18,958 flops, no mismatch).

Clock gates take ``scan_en`` as their test enable and stay open while the
chain shifts, except the gate in front of each SRAM, which ``scan_en`` holds
shut. Capture is not a timing mode of its own, since its paths are those of
``func`` at the scan clock's far longer period. A shift must be followed by a
reset with ``scan_en`` low, because the reset pipeline is on the chain. A
shift leaves every SRAM word unchanged, but the first six edges after
``scan_en`` falls, with ``rst_n`` low from the first, act on the SRAM inputs
as the shift left them and can write six words in each SRAM, unless the
pattern leaves every flip-flop of the chain at 0 (Tarifa-RF interface note,
section Reset). The bank's shift testbench showed both cases at the routed
bank's pins, where the first two edges write (run r27).

Power and supply
----------------

The top's supply pins are ``VDD`` and ``VSS``, one pin each with many shapes
on M8 and M9. The M9 straps run north to south over the full height, 1.75 um
wide, as a ``VDD`` and ``VSS`` pair 1.2 um apart with a pair every 5.94 um. The
M8 straps run east to west, 1.75 um wide, every 5.4 um and alternating between
the rails. The straps are wide because M8 and M9 are thin in this kit
(0.4 ohm a square). In the channels and columns the rails rise to M5 straps,
0.12 um wide, that run north to south in pairs at a 5.28 um pitch. That
pitch is the banks' pitch of 95.04 um over 18, so every column has the same
strap phase and a pair stands just inside both ends of each column's rows.
At release 1.2's 5.4 um the centre column's rows ran 4.6 um past the last
``VDD`` strap, and the leaf clock buffers there held the top's worst node
(10.8 mV, run r29). The banks' own pins (``VDD``, ``VDD_1`` to ``VDD_15`` and
likewise for ``VSS``) join these inside and are no pins of the top.

The sign-off IR analysis feeds each copy at bumps. Each rail has a bump every
40 um in x and in y, and the rails are offset by 20 um in both, so every 20 um
square holds one bump. ``VDD`` bumps are centred at (20 + 40 *i*, 20 + 40 *j*)
um from the block's south-west corner and ``VSS`` bumps at
(40 + 40 *i*, 40 + 40 *j*) um. A bump is taken as a 16 um pad that feeds every M9 strap of its
rail under it, at points 2 um apart along each strap. The bump file used in
run r15 holds 50 ``VDD`` and 45 ``VSS`` bumps with 1,260 and 1,080 feed
points. We analysed this phase of the bump array only, and the drop below
holds for a chip that lands it the same way at every copy. A bump column on
each bank's centre line was tried in run r12 and dropped, because its gain
came from where the analysis then joined each bank's current, not from more
supply.

Static drop is shared between the levels, since their drops add:

========================= ======== ======================= ===========
Level                     Share    Static drop             Run
========================= ======== ======================= ===========
``rf_bank``               0.6%     0.19% VDD, 0.19% VSS    r35
``tarifa_rf``             2.4%     0.68% VDD, 0.91% VSS    r35
both                      3.0%     1.10% at most           r35
========================= ======== ======================= ===========

The bank is analysed on its own, with its 255 ``VDD`` and 255 ``VSS`` pin
shapes on M6 held at the ideal supply. Its worst points in run r35 are a
gate beside a leaf clock buffer (``_06252_``, 1.33 mV on ``VDD``) and the
leaf clock buffer ``clkbuf_leaf_10_clk`` (1.34 mV on ``VSS``). The worst
points of the top are a leaf clock buffer (``clkbuf_leaf_66__02439_``,
4.79 mV on ``VDD``) and a repair buffer in the west column
(``rebuffer15842``, 6.37 mV on ``VSS``). The
top's analysis starts at the bumps. The chip's grid above them and the
package lie outside the 3%.

========================================== ================ ======================
Figure                                     Value            Source
========================================== ================ ======================
each SRAM, Liberty power, bank's run       1.24 to 1.26 mW  run r31
each SRAM, counted with the adder          2.51 to 2.53 mW  run r31
each SRAM, specified                       2.5 mW at least  specification, Power
one bank, TT, bank's run, with adder       22.64 mW         run r35
one copy of the top, TT, sign-off          192.65 mW        run r35
========================================== ================ ======================

Since release 1.2 each SRAM is clocked only in the cycles of its accesses.
Its Liberty power in the bank's run is 1.238 to 1.257 mW (1.104 to 1.112 mW
internal, 0.006 to 0.018 mW switching, 0.129 mW leakage), below the specified
2.5 mW, so sign-off adds 1.27 mW to each (specification, section Power) and
an SRAM counts 2.508 to 2.527 mW. The IR floor is therefore 2.5 mW an SRAM,
and a busier SRAM counts its own power above it. The top counts each bank
with the 22.57 mW of the bank's own run, and the drop was analysed with these
figures. Each level's power comes from its own testbench's
workload run (``streams`` for the bank, ``workload`` for the top) at
0.943 ns, without cell delays, so glitch power is left out.

Block power
~~~~~~~~~~~

The sign-off figures above count each SRAM at 2.5 mW at least and each bank
at its own testbench's run, as the IR limit asks. The block's power on the
top's workload is another figure, ``make block-power``: the routed top and
bank netlists are linked as one hierarchy with the kit's typical Liberty,
the top's typical SPEF is read once and the bank's once for each of the eight
banks, and nothing is added to the SRAMs. Every pin takes the activity of
its net from one gate-level run of the top's testbench (``+test=workload``)
on the same netlists. The window runs from the rising edge of ``rst_n`` to
the end of the run, 3,526 cycles of ``clk``. The timer does not carry
activity through an SRAM from its clock to its read data, so the read data's
switching is added from the run, and the internal power of the flop inputs
on those nets is left out. Every figure rests on the SRAM's typical view and
is an estimate.

======================================= ============ ============ ============ ============
Figure (mW)                             release 1.1  release 1.3  release 1.4  release 1.5
======================================= ============ ============ ============ ============
SRAM clock energy (SRAM internal)       182.96       35.35        35.35        35.35
SRAM leakage                            8.25         8.25         8.25         8.25
SRAM switching (read data)              0.81         0.38         0.36         0.36
bank logic and clock tree               18.26        11.06        12.23        11.59
top logic and clock tree                11.88        10.94        11.25        11.72
total                                   222.15       65.97        67.44        67.27
SRAM clock edges in the window          225,664      43,208       43,208       43,208
======================================= ============ ============ ============ ============

Release 1.1 is its ECO top with the banks of release 1.0, built from its
commit in a build folder of its own. Release 1.5 (run r35) draws 30.3% of
it, under the target of 45%, release 1.4 (run r33) drew 30.4% and release
1.3 (run r31) 29.7%. The banks' larger clock tree, with the spare flops
among its sinks, took most of release 1.4's 1.47 mW more (run r33). Release
1.5's banks save 0.63 mW with their smaller tree, and its top draws
0.47 mW more, with the hold buffers that its global-route stage adds on the
paths from the banks into the merges (run r35). Release 1.2 drew 67.17 mW on the same workload
(run r29). Release 1.3's layout saves 0.93 mW in the top's logic and clock
tree and 0.27 mW in the banks'. Since release 1.2 the SRAM clock energy
follows the accesses, so a workload with more accesses a cycle draws more: a
bank that reads or writes a row in every cycle clocks its SRAMs as release
1.1 did.

Spare cells
-----------

Release 1.4 holds spare gates and flip-flops in both levels for a later
change on metal alone. A group is 14 cells around its own tie-low cell:

============= ===== ========================================
Cell          Count Inputs and output at hand-off
============= ===== ========================================
INVx1_R       2     ``A`` on the group's tie, ``Y`` open
INVx3_R       2     ``A`` on the tie, ``Y`` open
NAND2x1_R     2     ``A``, ``B`` on the tie, ``Y`` open
NOR2x1_R      2     ``A``, ``B`` on the tie, ``Y`` open
AOI22x1_R     1     four inputs on the tie, ``Y`` open
OAI22x1_R     1     four inputs on the tie, ``Y`` open
XOR2x1_R      1     ``A``, ``B`` on the tie, ``Y`` open
SDFHx1_L      2     ``D``, ``SI``, ``SE`` on the tie, ``CLK`` on the
                    level's free clock, ``QN`` open
TIELOx1_L     1     ``L`` drives the group's tie net
============= ===== ========================================

Each bank holds 7 groups, two in each pair channel and three in the logic
region, and the top holds 14, beside each merge, at the issue and write-back
inputs, at the middle channel's crossings and beside the operand registers.
Every functional register lies within 30 um (bank) or 60 um (top) of a
group. The instances are named ``spare_GROUP_CELL`` (for example
``u_bank3/spare_channel0_south_nand1`` in a copy) and are listed with their
locations in ``doc/spares/rf_bank.csv`` and ``doc/spares/tarifa_rf.csv``.

Spares are not on the scan chain and are not counted in the segment
lengths above. Their flip-flops are sinks of the clock tree, so a change
that uses one keeps the free clock. A register that must load only on an
enable takes a spare AOI22 or OAI22 as its hold feedback, and is never moved
to a nearby leaf net, which in a bank's channels belongs to a register gate.
A used spare flip-flop is threaded into the chain on metal. Every spare
input pin can be reached on M2 to M4, because no group stands under an M5
strap's via stack or against a macro halo.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/handoff``, one
folder a level. The chip needs those of ``tarifa_rf``. The bank's are there
for a flow that opens the hierarchy, and the top's netlist links each bank by
the bank's hand-off Liberty.

================ ================================ ========== ================================================
View             File                             Corners    Written from
================ ================================ ========== ================================================
GDS              ``tarifa_rf.gds``                           the routed top with the banks' GDS merged, SRAM
                                                             cells empty
LEF              ``tarifa_rf.lef``                SS         the routed top, every used layer obstructed
Liberty          ``tarifa_rf.{ss,tt,ff}.lib``     SS, TT, FF the routed top with that corner's SPEF and bank
                                                             views, clock propagated, one session a corner
netlist          ``tarifa_rf.v``                             the final netlist
SPEF             ``tarifa_rf.{ss,tt,ff}.spef``    SS, TT, FF extraction of the routed top
SDC              ``tarifa_rf.{func,shift}.sdc``   SS         the constraints without ``set_driving_cell``
================ ================================ ========== ================================================

SS is 0.63 V and 100 C. TT and FF are the kit's typical and fast libraries.
The kit's extraction rules hold one RC model, so the three SPEF files carry
the same parasitics. Each SDC is written by the timer at SS, and its port
reference is a register clock pin chosen at that corner. ``set_driving_cell``
is left out of every SDC and of the constraints behind every timing view,
because a timing model would count it into each arc. ``set_load`` stays.

Each view is read back by a tool that uses it, and ``make views`` fails on a
missing or empty view or a failed read-back:

- The netlist, each corner's SPEF and each mode's SDC are read in a timing
  session that links the top with the bank's hand-off Liberty. It fails on a
  cell without a timing view other than a physical cell, on a driver of a
  load without parasitics, on any message while the SDC is read, and on a
  missing clock or a missing setup or hold path.
- Each Liberty is read alone, through a wrapper of the netlist's ports. Every
  port must be a pin of the cell in the same direction, with no other pin.
  Some input must have a setup and a hold check and some output an arc from
  the clock, and clock to output must fall from SS to TT to FF.
- The LEF is read in a placement session with the technology LEF alone. It
  must be a BLOCK of its own size, with every port a signal pin with a shape
  at the outline, a power and a ground pin, and every port reaching its pin
  when one instance is placed.
- The GDS is read in KLayout against the LEF. It must have one top cell with
  the LEF's outline, each bank's cell equal to the bank's own GDS, and no
  empty cell but the SRAM.

The read-back was seen to fail on a truncated Liberty and an empty SPEF. In
run r35 the views of both levels passed it in every corner and mode.

Estimates
---------

=============================================== =============== ======
Figure                                          Value           Run
=============================================== =============== ======
bank setup at SS, sign-off                      +131.6 ps       r35
bank hold at FF, sign-off                       +1.9 ps         r35
top setup at SS, sign-off                       +69.5 ps        r35
top hold at FF, sign-off                        +1.9 ps         r35
flat setup at SS                                +62.4 ps        r35
flat hold at FF, in the banks and at the ports  +2.9, +11.6 ps  r35
flat hold at FF, inside the top                 +4.6 ps         r35
=============================================== =============== ======

The bank's worst hold path runs from slot 4's chip-enable register into its
SRAM. The router repairs hold there to a margin of 0. The flat hold figures
at FF are from a second run of the flat check on run r35's build, with its
spread limit raised, because the check stops at SS (section Not signed off).

Every one of these is an estimate:

- The kit's SRAM has a typical view only. Every setup and hold figure through
  an SRAM times that view with a 10% derate early and late, twice the cells'
  5%, at the SS and FF corners alike.
- The top's sign-off figures rest on the banks' timing views, written from
  the routed banks of the same run. Flat timing times the banks from their
  netlists and SPEF instead, but it reads the same SRAM view. Sign-off
  extracts the layout itself and writes a long straight wire as one
  resistor with its capacitance at the far end, so the top's long crossbar
  wires read slower there than in flat timing, by up to 40 ps on a path
  (run r32). In run r35 sign-off reads the top's worst path 7.1 ps better
  than flat timing.
- The three SPEF corners carry the same parasitics.
- The power and IR figures rest on the SRAM's one Liberty view and on the
  workload's activity.

Not signed off
--------------

The bank is signed off. In run r35 ``rf_bank`` passed every check of its
sign-off run (SIGNOFF PASS), with 28 of 30 mutants caught over all modules
and 15 of 20 in control logic against bars of 26 and 14. Its mutants are
judged on its own testbench of twelve runs, which drives the bank's pins as
the top's schedule does, and on the shift testbench of release 1.2.

The top is not. In run r35 ``tarifa_rf`` is SIGNOFF OPEN on its mutant bar
alone, with 24 of 30 caught over all modules (26 needed) and 17 of 20 in
control logic. Its levels check passes, since it reads the bank's PASS. The
six survivors over all modules are the same changes as in releases 1.0 and
1.1 and are unreachable at the top's ports, and the sign-off command's own
analysis was seen not to decide them (numbers of the draw of releases 1.2
to 1.5):

- Five (10, 14, 18, 19 and 22) sit in a bank's fourth read context or
  row-buffer entry, which the issue spacing never allocates, so they change
  no output under any input. Their proofs end at the frame or CPU limit
  without a verdict.
- One (2) inverts the test enable of ``u_bank3``'s port clock gate. With
  ``scan_en`` low the gate is then always open, so in mode ``func`` the
  port register loads in every cycle and ``op_data`` falls to zero after a
  cycle without a beat. The change shows at the bank's pins, where the
  bank's testbench catches it, but no input at the top's ports reaches it,
  because the crossbar takes a bank's port only in the cycle after a load.
  Its set-aside check ends at its CPU limit without a verdict.

``make schedule-check`` holds the invariants behind these survivors on all
twelve runs of the top's testbench. ``make schedule-proof`` proves the
read-context invariants behind the first five for every input sequence at
the top's ports (run r18, with ``test_mode`` low; run r20 with it free), and
the port invariant behind the clock gate's survivor: the crossbar takes a
bank's port only in the cycle after the bank has loaded it for a beat (runs
r19 and r20).

The project's own correlation of the technology set-up meets its stage
margin and its capacitance target and misses its path target at the top in
run r35 (Tarifa-RF timing correlation note, section Release 1.5):

- Capacitance against extraction (limit 10%) is within 7.4% on every layer
  of the bank and within 9.4% on every layer of the top.
- Arrival on the 500 worst setup paths (limit 5% on every path) is within
  5% in the bank (+4.98% worst). At the top it is +7.14% worst on global
  routes and −7.09% at placement, on the crossbar's buses from the select
  registers to the operand registers.
- The signed-off setup lies 0.0 ps (bank) and 17.3 ps (top) above the
  global route's prediction, where the check allows 20 ps below.

These targets judge the estimates before routing and do not change the
signed-off figures. Flat timing reads a clock spread of 103.4 ps at SS over
the 19,226 sinks, against 100 ps, on 38 sinks at the north end of the east
column (86.2 ps at FF). The block's workload power, 67.27 mW, is 0.64 mW
over the limit of 1% above release 1.3 (section Spare cells of the
specification).

No record analyses the dynamic drop, checks electromigration against a
current limit, gives the IR drop with another bump phase, or places four
copies together in a chip. The floorplan, spare, SLVT, reset X, scan shift
and IR spread checks passed in run r35.
