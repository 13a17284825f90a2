Tarifa-RF specification
=======================

Tarifa-RF is the operand register file of one shader core. It holds 16 warps
of 32 threads, each thread with 32 registers of 32 bits, in eight bank
partitions of eight 256 x 32 SRAMs. It takes an issue stream from the
scheduler, delivers three source operands per warp instruction on three
128-bit buses at a fixed latency, and writes the ALU's results back four lanes
per beat. The kit is ASAP7 and the main clock is 1.06 GHz (0.943 ns) at the
slow corner (SS, 0.63 V, 100 C).

What is seen at the ports, cycle by cycle, is in the Tarifa-RF interface note.
This note gives the structure, the sizes and the reasons for them.

Storage map
-----------

- A row is eight threads of one warp register, one thread per SRAM. Thread
  *t* sits in SRAM slot *t* mod 8 of row *t* div 8, so a warp register is four
  rows.
- The bank of a register is ``reg[2:0]``. Sources are in distinct banks when
  their low three bits differ.
- The row address inside a bank is ``{warp[3:0], reg[4:3], row[1:0]}``, which
  fills the 256 rows of every SRAM exactly.
- Storage is always in thread order. The lane rotation only changes which
  thread appears on which ALU lane, on the way out and on the way back.

Units
-----

============================ ======== =====================================================
Unit                         Level    Job
============================ ======== =====================================================
issue register and arbiter   top      registered ``iss_ready``, bank decode, conflict degree,
                                      stream positions, issue spacing, command registers
configuration decode         top      16 warp rotations, the detection enable, and the
                                      clear of ``wb_error`` (release 1.1)
destination queue            top      8 entries in issue order (warp, destination, mask,
                                      rotation, detection enable)
write-back input             top      pin registers, tag from the queue head, broadcast to
                                      the banks, ``wb_error``
crossbar                     top      a receive register and a row merge beside each bank,
                                      three buses registered at the east edge
reset and clock select       top      ``rf_sync``, reset pipeline, ``rf_clock_mux``
command and write-back input bank     registered inputs at the inner edge
uniform flags                bank     64 flags, one per warp register of the bank
read scheduler, row buffer   bank     fixed read schedule, ``ROW_ENTRIES`` entries of 256 bits
rotate network and port      bank     entry and half select, lane rotation, uniform broadcast,
                                      port register
rotate-and-compare, assembly bank     beat rotation to thread slots, compare with the first
                                      result, row assembly, flag update
SRAM interface               bank     eight ``rf_sram`` with registered inputs, each
                                      clocked through its own gate
============================ ======== =====================================================

A bank holds no settings. Every setting that a stream or a write-back uses
arrives with its command or beat, as it was at the instruction's handshake.

Wrappers keep the kit's cells out of the logic: ``rf_sram`` (fakeram7_256x32),
``rf_clock_gate`` (the kit's integrated clock gate), ``rf_sync`` (two-flop
synchronizer) and ``rf_clock_mux`` (test clock select).

Bank schedule and latency
-------------------------

Each bank makes one SRAM access per cycle. Reads sample the SRAMs at the end
of even cycles and writes at the end of odd cycles, counted from the end of
reset alike in the arbiter and in every bank. Packets are accepted only in even
cycles, so every read of an instruction falls at a fixed offset from its
handshake and never waits.

The stages of a conflict-free read, counted in rising edges after the
handshake cycle:

===== ==========================================================
Edge  Stage
===== ==========================================================
1     packet in the issue register
2     bank decode, positions, settings look-up, command register
3     command in the bank's input register
4     uniform flag look-up, SRAM address register
5     SRAM samples the address (a read slot)
6     row in a row-buffer entry
7     rotate into the bank's port register
8     port in the top's receive register, in the channel beside the bank
9     row merges and east output register, ``op_valid`` high
===== ==========================================================

The operand latency is 9 cycles, against the limit of 10. The plan had 8,
with two cycles kept for the top's wires. The first routed top showed that
one is needed: with the port going straight from the bank to the east
register, a west bank's beat crossed the die through four merges in one
cycle and missed the clock by about 500 ps at placement, so each bank's port
is now registered at the top beside the bank (run r04). One spare cycle is
left.

With *k* distinct sources in one bank, the bank reads the first rows of its
streams in *k* consecutive read slots. The last stream's first row is read
2(*k* − 1) cycles after the first, so the first beat leaves at 9 + 2(*k* − 1).
The bank then reads one row every two cycles, which is one row per stream every
2*k* cycles, and each stream gives a beat every *k* cycles. The crossbar holds
the earlier streams' beats until the last stream's beat arrives, so that all
three buses carry beat *b* together.

The stream lasts 7*k* cycles after its first beat, so the next instruction may
be accepted 9 + 2(*k* − 1) + 7*k* − 9 + 1 = 9*k* − 1 cycles after the
handshake at the earliest, rounded up to an even cycle: 8, 18 and 26 cycles
for *k* = 1, 2 and 3. The same spacing keeps the banks' read slots and ports
free. For *k* = 3 followed by *k* = 3, the last read of the first instruction
is at edge 27 and the first of the second at edge 31, and the last port beat of
the first at edge 32 and the first of the second at edge 35.

Row buffer size
~~~~~~~~~~~~~~~

Each live stream holds one entry and reuses it for its four rows. Row *r* of
stream *p* lands at edge 6 + 2*p* + 2*kr*, and the second half of row *r* goes
to the port at edge 6 + 2*k* + 2*kr* + *p*. For every stream position
*p* < *k* the second time is at or before the landing of row *r* + 1, so the
entry is free when the next row arrives. An entry is taken at the stream's
first read and released after its last beat. At most three streams are live
at any edge, including the overlap with the next instruction's first stream
after the minimum spacing, so three entries are needed. A uniform stream keeps
its entry for all eight beats but reads no further rows.

The requirements accept 4 to 7 entries. ``ROW_ENTRIES`` is 4, the smallest
accepted value, which leaves one entry spare. Reading ahead would gain
nothing here: at *k* = 3 every read slot of a bank is already in use, and a
read cannot move ahead of the handshake that names it, so entries beyond the
schedule's need would stay empty.

Write-back
~~~~~~~~~~

Write-back beats are registered at the west pins, tagged with the head of the
destination queue, and broadcast along the middle channel to the eight banks,
with a valid for the destination bank alone. A bank rotates each beat from ALU
lanes to thread slots and compares its four lanes with the instruction's first
result. Two beats make a row, which is written in the next write slot. The
last compare and the flag update share one cycle. Equality does not depend on
lane position, so the compare uses the unrotated lanes and only the data
passes through the rotator.

The uniform flag is cleared by beat 0 of every write-back and set again by
beat 7 when the mask is full, detection was enabled and all 32 results agree.
Clearing at beat 0 comes at least one cycle before the write-back's first row
reaches an SRAM, so no read can broadcast slot 0 of a half-written register.

Reset
-----

``rst_n`` is synchronized by ``rf_sync`` in the west column and then passes
three more register stages, the last of which is inside each bank (and its
copy at the top), so the top and the eight banks leave reset at the same edge.
All registers use a synchronous reset, because the kit's scan flip-flops have
no reset pin. The minimum reset length and what each port does around reset
are given in the interface note, section Reset.

Clocks and modes
----------------

======== ============ ========= ==================================================
Clock    Port         Period    Used in
======== ============ ========= ==================================================
clk      ``clk``      0.943 ns  mode ``func``
scan_clk ``scan_clk`` 10 ns     mode ``shift`` (on port ``clk`` inside ``rf_bank``)
======== ============ ========= ==================================================

``clk`` and ``scan_clk`` meet in ``rf_clock_mux`` at the top, selected by
``test_mode``. Every bank's ``clk`` pin and every top register is fed from
that mux. The clock root sits near the centre of the middle channel, with a
trunk along it to the eight bank clock pins.

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis, mode
``shift`` holds both at 1. Clock gates (``rf_clock_gate``) sit on each
row-buffer entry, the row assembly, the port register, the SRAM input
registers, the write-back edge registers and the uniform flags in a bank.
Their test enable is ``scan_en``, so every register shifts in mode
``shift``. The gate in front of each SRAM's clock pin is the exception:
``scan_en`` holds its enable low and its test enable is tied low, so no SRAM
is clocked in a shift (section `Release 1.2`_).

Scan
~~~~

Full scan. After the floorplan every flip-flop is replaced by the kit's scan
flip-flop of the same drive, and after global placement the chain is stitched
by location. Each bank has one chain from its ``scan_in`` to its
``scan_out``. At the top the chain runs through ``u_bank0`` to ``u_bank7`` and
then through the top's own registers. The scan flip-flop has only an inverted
output, so the chain inverts at every stage.

Spare flip-flops (release 1.4) are not on a chain, because they hold no
state of the design. The scan swap, the stitching and tracing, the
floorplan and scan check and the shift testbench's chain length pass over
every instance named ``spare_`` by name. A metal-only change that uses a
spare flip-flop threads it into the chain on metal.

Sizes
-----

The requirements estimated 20,000 cells for each bank and 14,000 at the top,
with about 174,000 cells as placed. The first synthesis and placement of the
full-size RTL give far fewer in the banks:

============== ============ ============= ============== ===========
Level          Estimate     Synthesized   Placed         Flip-flops
============== ============ ============= ============== ===========
``rf_bank``    20,000       5,939         6,243          2,066
``tarifa_rf``  14,000       9,641         12,613         2,430
whole design   174,000      57,153        62,557         18,958
============== ============ ============= ============== ===========

Placed counts leave out taps. At the top 2,698 of the placed cells are
buffers on the wires that cross the die, and 1,024 of its flip-flops are the
crossbar's receive registers (run r04). Figures are from the synthesis and
placement of commit 802ec07.

``ROW_ENTRIES`` moves the bank's size most, by about 256 flip-flops and 256
select cells for each entry, so even 7 entries would leave a bank near
7,000 cells. The bank is small because its storage is in the SRAMs and each
of its datapaths is a register stage with one select or compare in front.
The planned size is therefore corrected to about 6,000 cells for each bank as
synthesized and about 57,000 for the design. Nothing is added to reach the
estimate.

Outlines
~~~~~~~~

At 54% starting utilization the bank needs 983 um2 of cells, 2,809 um2 of
SRAM and 57 um2 of taps, so a core of about 7,140 um2. The SRAM block is
61.6 x 85.2 um and sets the core height, with four rows above and below it,
at 87.5 um. The core is then 81.6 um wide and the die 83.4 x 89.6 um.

The top follows from the banks and the 12 um limit on channels. Four banks
and five channels of 11.7 um make 391.8 um, and two banks with the middle
channel and the two strips of 11.9 um make 214.9 um. The top is 1.82:1.
A bank shorter than its SRAM block is not possible, so the top cannot come
nearer 2:1 without lowering the banks' utilization.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that adds this section, after run r11, the
first in which both levels were routed to GDS and signed off whole. Those
runs called for no RTL change, since the top's routing closed by placement
alone (run r10). From here an RTL change needs a reason from a report, a
review or a failing test.

The die outlines at freeze follow from the derivation above and join the
targets:

============== ==================== ============== ===========================
Level          Die (um)             die_area_um2   Utilization at floorplan
============== ==================== ============== ===========================
``rf_bank``    83.376 x 89.640      7,474          53.9% (cells, SRAMs, taps)
``tarifa_rf``  391.824 x 214.920    84,211         72.8% (cells, banks, taps)
============== ==================== ============== ===========================

The bank's figure is its starting utilization of 54%. The top's is set by
the eight banks, the 12 um channels and the strips, not by a utilization
target, and is given for reference.

Timing budgets
--------------

The top's port budgets are those of the specification: ``iss_*`` inputs
380 ps, ``wb_*`` inputs 470 ps and ``op_*`` outputs 425 ps, counted from the
mean clock arrival at the registers. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in both modes, with 5% derates early and late on cells and
nets, and 10% on the SRAMs, whose only view is typical.

Every ``rf_bank`` port is registered at its edge. Its budgets follow from the
top's plan: a command or write-back bit leaves a top register in the middle
channel and crosses at most about 350 um to the farthest bank. ``op_data`` is
taken by the top's receive register in the channel beside the bank (run r04),
where the top needs little for setup and pads the path for hold. In release
1.3 about a third of the bits need up to 38 ps at the fast corner, one or
two delay cells (section `Release 1.3`_). The bank's SDC gives
the top 550 ps at the inputs and 650 ps at ``op_data``, and the bank's own
paths from and to its ports are a single register stage.

Skew across the hierarchy is at most 100 ps. Each bank's tree adds its own
insertion delay, so the top's tree is balanced against the banks' insertion
delay read from their timing views.

Floorplan
---------

Over a bank the top can route signals only on M7, which runs north to south,
so everything that moves east or west at the top goes through channels, and
every channel and logic column is at most 12 um wide.

Bank partition
~~~~~~~~~~~~~~

- The eight SRAMs (8.36 x 42 um, pins on the west edge on M4) form a block of
  two rows of two facing pairs, one of each pair mirrored (MY) so that the pin
  edges of a pair share a channel. The channel is at least 14 um wide, because
  narrower rows beside a macro get no taps. The block is about 62 x 86 um and
  stands against the west edge.
- The logic region takes the rest of the width. The rotate network and port
  register lie toward the outer (north) edge, and the write-back input,
  rotate-and-compare, row assembly, flags and command logic toward the inner
  (south) edge.
- ``rd_*``, ``wb_*``, clock, reset and scan pins are on the inner edge, east
  of the first SRAM pair's pin channel, where they overflowed the channel's
  mouth by one track at global route. ``op_data`` pins are on the outer half
  of the east edge, facing the top's crossbar merge beside the bank.
- Starting utilization is 54%, taken as synthesized cell area plus macro and
  tap area over core area at the floorplan. The outline follows from it and
  from the SRAM block's height.

Top
~~~

- The eight banks stand in two rows of four, with 12 um columns between them.
  The north row is R0 and the south row MX, so every bank's inner edge is on
  the middle channel.
- The middle channel carries the write-back broadcast and the commands east
  (about 170 wires for each bank's pins). The north and south strips carry
  their row's partial buses east. At pitches of 36, 48 and 64 nm, 12 um gives
  333, 250 and 187 tracks, about 770 in all, and a strip carries 384 wires.
  The banks' outer halos cut the strips' rows over the banks, so a strip
  holds cells only where it meets a channel or column.
- Each bank's crossbar merge stands where the channel east of the bank meets
  the strip on its outer edge. The merges of a row are chained west to east,
  and the partial buses run straight through them along the strip. The
  receive register of the bank's port stands in the channel beside the
  port, on the outer half of the bank's east edge, so the port never runs
  along the strip and the corner keeps its room for the buses. The placement
  script holds each part to its place by instance name.
- The east column holds the merges of the two eastern banks beside their
  ports. ``op_*`` pins lie on the middle 40% of the east edge. Each operand
  register stands level with its own pin, with its load gate and the
  inverter to the pin beside it, so the two rows' buses spread over the
  column's height and no output runs along the column (run r10).
- The banks stand on the rows' 0.54 um grid, which leaves their M4 pins half
  a pitch off the platform's M4 tracks, so the top lays its M4 tracks
  through the bank pins.
- The west column holds the issue register, arbiter, configuration decode,
  destination queue, reset synchronizer and write-back input registers.
- ``iss_*`` and ``wb_*`` pins are on the west edge, ``op_*`` on the east edge.
- The vertical channels and the side columns are narrower than 14 um, so the
  stock tap insertion leaves their rows bare. The floorplan script places a
  tap in every row segment there, and the floorplan check in CI fails on any
  row segment without one.

Power
-----

- ``rf_bank``: M1 and M2 rails, M5 and M6 straps, strapped over the SRAMs' M4
  supply pins. The supply pins are the M6 straps, each drawn as abutting
  pin shapes about 5.4 um long. The top's IR analysis joins a block's current
  at the centre of each pin shape, so whole straps would put all of it on
  the bank's centre line, while the top's via stacks land along the straps
  every 5.96 um (run r13).
- Top: a mesh on M8 and M9 with wide straps, since those layers carry nothing
  else, and stacks down to the banks' M6 pins and to the channels' rails.
  The die drew about 2.7 W/mm2 up to release 1.1 (27.2 mW for each bank in
  run r15, 46 mW in runs r11 and r12), and sign-off counts 22.6 mW a bank
  in release 1.2 (run r27), and M8 and M9 are thin (0.4 ohm a square), so the
  straps are 1.75 um wide. 2 um is the deck's widest M8 and M9 wire. Each
  rail has an M9 strap every 5.94 um, and M8 straps cross them every 5.4 um,
  alternating between the rails.
- The grid generator stops every core strap at a bank and its halo on the
  layers that the banks' stacks pass through. Up to run r12 M8 therefore ran
  only in the columns and the middle channel, and a column's M9 straps with
  no bump over them were joined to the rest only through the middle
  channel (24 to 29 mV at the east column in run r13). The M8 straps are
  drawn across the whole die instead, centred between the banks' pin pairs,
  1 um clear of the stacks on the pins. The middle channel's M5 straps are
  drawn the same way, because no core strap crosses a bank (run r12). The
  channels' rails rise on M5 straps 0.12 um wide every 5.4 um.
- Static IR drop is shared out between the levels, since their drops add:
  0.6% in ``rf_bank`` and 2.4% at the top, 3% in all. The top is fed at bumps on
  a 40 um pitch for each rail. We take each bump as a 16 um pad, and give
  sign-off feed points every 2 um along each M9 strap of the rail under it.
- Each SRAM counts 2.5 mW at least. The kit's SRAM model draws 1.345 pJ
  on every clock edge and 0.13 mW of leakage. Since release 1.2 an SRAM is
  clocked only for an access, so its Liberty power lies below that figure,
  and the sign-off adds ``power.macro_mw`` on top of it. The adder is 2.5 mW
  less the least-loaded SRAM's own power in the bank's sign-off run, 1.27 mW.
  In that run (the bank bench's first run) each SRAM draws 1.238 to
  1.256 mW of its own (1.104 to 1.112 mW internal, 0.006 to 0.018 mW
  switching, 0.129 mW leakage) and so counts 2.508 to 2.526 mW, 20.1 of the
  bank's 22.6 mW (run r27). A busy SRAM counts its own power above 2.5 mW.
- Up to release 1.1 every SRAM was clocked in every cycle and counted its
  Liberty power alone, 3.01 to 3.04 mW, 24.2 of the bank's 27.2 mW (run
  r15). Up to run r12 the sign-off power run added 2.5 mW to each SRAM on
  top of that, and each bank counted 46.4 mW.
- The sign-off power of each level includes the adder, and the top counts
  each bank at its own run's power. Neither is the block's power on the
  top's workload, which ``make block-power`` gives (section `Release 1.2`_).

Release 1.1
-----------

Release 1.1 lets integration clear ``wb_error`` in service. Until then the
flag held until reset, and a reset drops every instruction in flight.
Configuration item 2 now clears it. The decode reads the packet register in
the cycle after the handshake, as it does for items 0 and 1, so the clear
takes effect two cycles after the handshake and no register is added. A
dropped beat in the clear's cycle sets the flag in that same edge and wins.
The interface note gives the cycles (sections Configuration packets, Error
flag and Reset).

Only the configuration decode (``rf_config``) and the next state of
``wb_error`` (``rf_writeback``) changed. Release 1.1 was made as a functional
ECO on the routed top of release 1.0, because both levels were laid out and
signed off when it was asked for. From release 1.2 on the change is part of
``rtl/``, the model and ``tests/cases/vectors``, whose bodies equal those of
release 1.1's vectors line for line.

Late changes
~~~~~~~~~~~~

The ECO stage stays for the next late change. ``make eco ECO=NAME`` reads
the change from ``eco/NAME``: an RTL patch that make applies to a copy of
the RTL, the changed registers and the new cells' names (``eco.tcl``), a
design file and the change's sign-off configuration with its ``[frozen]``
table. The stage synthesizes the patched RTL with the top's synthesis script
and constraints, reads the fan-in cone of each changed register's next state
from the new netlist, and copies it into the routed database of the release,
where the registers keep their names. The old gates that then drive nothing
are removed. Each new gate takes the nearest stretch of fill or decap cells
to the pins that it connects, only the cells under it are removed, and every
other start cell stays locked. The touched nets lose their wires and are
routed again, and the top's finishing step fills the rows and connects the
supplies. A repair round on the new and touched nets alone runs only when
the routed change misses a limit. With ``ECO=NAME``, ``make signoff`` adds
the change's build, sign-off and checks after the levels.

A known limit: each new gate is placed at the mean of its nets' pins before
it takes the nearest fill, so a gate whose nets reach far apart lands between
them. In release 1.1 the change's nets ran about 100 um along the west column
for that reason (run r23). Timing held, so the stage was left as it is.

Release 1.2
-----------

Release 1.2 recovers power for the wearable die, which takes four of these
blocks. Up to release 1.1 every SRAM was clocked in every cycle, and the
kit's SRAM model draws 1.345 pJ on each clock edge, rise and fall, whatever
``ce_in`` is. That is 2.85 mW an SRAM and about 193 mW of the top's 229 mW
in sign-off, while under the top's workload a bank reads or writes a row in
at most a quarter of its cycles. Release 1.2 is a full rebuild of both
levels from the RTL. Its function is that of release 1.1.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each slot of a bank's memory unit (``rf_bank_memory``) has its own
``rf_clock_gate`` in front of its SRAM's clock pin, eight a bank and 64 in
all. The gate's enable is the slot's chip-enable register, which is loaded
one cycle ahead of the access and still loads in every cycle on the free
clock, so it falls again after every access. Behind the input registers'
gate it would hold a 1 through the idle cycles after an access. ``scan_en``
holds the enable low and the test enable is tied low, because no SRAM is on
a chain. An SRAM therefore sees an edge only in a cycle in which it is read
or written, and none in a shift, which leaves every SRAM's contents
unchanged (Tarifa-RF interface note, section Reset). ``ce_in`` keeps its
drive.

No bank port, pin, register stage, latency or schedule changes.
``ROW_ENTRIES`` stays 4 and the outlines stay at 7,474 and 84,211 um2.

Each gate is placed in the pair channel level with its SRAM's clock pin,
beside the slot's input registers. The tree leaves the gates out, as it
left out the SRAM pins before, and then hangs each gate's clock pin on the
net one buffer above the nearest leaf of the register tree. The gate drives
its SRAM through one BUFx12. The eight SRAM pins thus move behind eight
gates, and the tree's sinks stay as they were.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The power report of the first layout with SRAM gates gave the largest groups
of both levels (run r25). Each register group that was clocked in cycles in
which it loads nothing got a gate where the report showed it worth more than
the gate, with no change of function:

=================================== ======= ==========================================
Registers                           Level   Gate enable
=================================== ======= ==========================================
write-back edge registers           bank    ``wb_valid``, because every use is
(``wb_addr_q`` to ``wb_data_q``)            qualified by ``wb_valid_q``
uniform flags (``flags_q``)         bank    a flag write or reset
=================================== ======= ==========================================

Groups that load in nearly every cycle of the workload (the write-back pin
register and broadcast at the top, the east operand registers) stay on the
free clock. The destination queue's entries (a push or a pop) and the
receive registers beside the banks (while a bus selects the bank) were
gated in a trial and then left on the free clock. The tree does not balance
gated branches against the free one, and with 1,400 of the top's 2,430
registers behind such gates the port reference, which is their mean clock
arrival, moved 76 ps ahead of the ungated registers. Hold repair then needed
3,643 buffers on the west inputs at global route, which the rows could not
hold (run r26). A balanced trunk for those gates would be needed first.

Power of the block
~~~~~~~~~~~~~~~~~~

The target is the whole block's power at TT on the top's workload run, the
top and all eight banks with their own activity in that run, from a
simulation of the routed netlists, with extracted parasitics and no adder
(``make block-power``, Tarifa-RF integration notes, section Block power). It
must be at most 45% of release 1.1's, measured the same way. Release 1.1
gives 222.15 mW and release 1.2 67.17 mW, 30.2% (run r29). About 85% of
release 1.1's figure is the SRAM model's clock energy from its typical view,
so both figures are estimates.

The IR analysis still counts each SRAM at 2.5 mW, with the adder above, and
the shares of 0.6% in the bank and 2.4% at the top hold (0.22% and 1.55% in
run r29).

Release 1.3
-----------

Release 1.3 takes the hold padding of release 1.2 back to its causes. It is
a layout release. The RTL, ports, pin sides, registers, latency, schedule
and function are those of release 1.2, the testbenches are unchanged, and
the outlines stay at 7,474 and 84,211 um2. The port budgets, their
reference (the mean clock arrival at the level's registers), the
uncertainties, the derates and the minimum delays of 0 are unchanged.

Hold buffers
~~~~~~~~~~~~

``make hold-classes`` counts the buffers that the router's hold repair
placed in each level's final netlist and sorts them by the path that they
serve (Tarifa-RF run record r30). Release 1.2 carried 1,862 in each bank
and 4,870 at the top, 19,766 in the block. The causes, measured on release
1.2's layouts, and the fixes:

- The hold repair also padded ends that already met its margin. It now pads
  only the ends that miss, which alone cut the top's global-route repair from
  2,739 buffers to 135 at the same worst slack.
- The bank's scan chain crossed between the branches of its eleven clock
  nets, which the tree clocks up to 30 ps apart. The chain now keeps each
  clock net's flops together.
- The SRAM pins came up to 16 ps after the registers that drive them,
  against the SRAM's 50 ps hold. Each SRAM gate now joins the tree one level
  higher (see below).
- The top's hold repair put delay cells on nets that its longest paths
  share, from the west inputs into the destination queue's counter. It now
  keeps 55 ps of setup where it pads, so that it pads the short branches.
- The timing view of a bank is not a cause. It launches ``op_data`` within
  0.5 ps of flat timing.

=============== ===================== =====================
Class           Release 1.2 (block)   Release 1.3 (block)
=============== ===================== =====================
scan            9,802                 110
into an SRAM    4,480                 1,800
bank to top     3,297                 1,185
inputs          1,697                 1,628
outputs         200                   7
other           290                   0
all             19,766                4,730 (23.9%)
=============== ===================== =====================

Two classes keep most of their need. Without the buffers, 326 of the
top's 927 ``op_data`` end points with padding miss hold at FF by up to
38.0 ps, because the top's tree balances each bank pin to the bank's largest
insertion delay (209.7 ps at SS) while the port registers lie at 192.0 ps.
The input registers of both levels lie after the port reference (the top's
``packet`` registers 2.5 ps after the mean at SS and the bank's inputs on
its free clock), so 166 of the top's 182 and 161 of the bank's 161 input end
points with padding need up to 48.3 and 29.8 ps.

Clock offsets
~~~~~~~~~~~~~

Two groups are clocked away from the tree's balance on purpose:

==================== ========= ==================== ========================== =========================
Group                Level     Offset               Reason                     Effect
==================== ========= ==================== ========================== =========================
SRAM clock pins (8)  bank      24 ps before the     the SRAM's 50 ps hold on   no effect on the port
                               write-data registers every input                reference (the SRAMs are
                               at SS, 4 ps at FF                               no sinks of it); the
                                                                               spread across the
                                                                               hierarchy stays 75.0 ps
                                                                               at SS
occupancy registers  top       29 ps before the     a short write-back path    the reference moves
(4)                            mean at SS, 18 ps    into the counter, whose    0.05 ps, the spread is
                               at FF                padding lay on the level's unchanged
                                                    longest path
==================== ========= ==================== ========================== =========================

Each SRAM gate joins the tree two buffers above the nearest leaf, one level
higher than in release 1.2, and drives its SRAM through two buffers. With
one buffer the SRAM pins came 35 to 44 ps ahead of the bank's earliest
registers and flat timing read a spread of 108.8 ps at SS, over the 100 ps
limit (run r30). The four occupancy registers of the destination queue hang
on the net that feeds their leaf buffer (``cts_early_registers``). No top
register moved for the receive registers, which hold 1,024 of the top's
2,430 and would move the reference with them.

Power grid and wire values
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's worst static IR node of release 1.2 lay on a centre-column rail
4.6 um past the last VDD M5 strap, where the leaf clock buffers of the
receive registers stand, and rose from 1.33% to 1.55% with larger leaf
buffers there. The top's M5 straps now take the banks' pitch over 18
(5.28 um), which puts a pair near both ends of every column's rows. The
top's M2 capacitance for estimates is 0.1545 fF/um, since release 1.3's
first layout fitted it 10.9% above release 1.2's value.

Release 1.4
-----------

Release 1.4 puts spare gates and flip-flops into both levels, placed,
powered and clocked, so that the next change to the block can be made on
metal alone. It is a layout release. The RTL, ports, pin sides, registers,
latency, schedule and function are those of release 1.3, the testbenches
are unchanged, and the outlines stay at 7,474 and 84,211 um2. Port budgets,
their reference, uncertainties, derates and minimum delays are unchanged.

Spare groups
~~~~~~~~~~~~

A group is 14 cells placed together, with every input on the group's own
tie-low cell and every output open:

=================== ===== ====================================================
Cell                Count Reason
=================== ===== ====================================================
INVx1 (RVT)         2     the drive of most of the logic's inverters
INVx3 (RVT)         2     the drive that the repairs use most at both levels
                          (x3, 61 of 264 repair buffers and inverters in a
                          bank and 1,463 of 4,959 at the top in release 1.3)
NAND2x1 (RVT)       2     either gate builds any function
NOR2x1 (RVT)        2
AOI22x1 (RVT)       1     a 2:1 select with an inverter, and the hold
                          feedback of a register that loads on an enable
OAI22x1 (RVT)       1     the same with the other polarity
XOR2x1 (RVT)        1     a compare or parity bit (XOR2xp5 is barred from
                          use in the flow)
SDFHx1 (LVT)        2     the scan flip-flop of every functional register,
                          so that a register made from it keeps full scan
TIELOx1 (LVT)       1     the flow's tie-low cell
=================== ===== ====================================================

Gates are RVT like most of the logic, since a metal-only change cannot
swap a threshold. The flip-flops' clock pins hang on the level's free
(ungated) clock, so that they are ordinary sinks of the tree and no
register is left unclocked. Their data, scan input and scan enable are tied
low. A register that must load only on an enable keeps the free clock and
takes a spare AOI22 or OAI22 as its hold feedback. It is never moved to a
nearby leaf net, because in a bank's channels that net belongs to a
register gate with another enable.

Every spare instance, its tie cell included, is named ``spare_`` followed by
its group and its cell (``spare_channel0_south_flop1``), so that the
sign-off configuration and the scan steps can name them by one pattern.

Placement
~~~~~~~~~

A stage of its own after the power grid and before global placement puts
each group at an anchor taken from the floorplan, cell by cell at the free
site nearest the anchor, one free site between cells, clear of every macro
halo by 1 um and 0.1 um clear of every M5 strap, under which the grid's via
stacks block M2 to M4. The groups are fixed, their gates and tie nets are
held from repair, and the tree builder takes the flip-flops as sinks.

========= ======================================================= ======
Level     Anchors                                                 Groups
========= ======================================================= ======
bank      both pair channels, a quarter of the SRAM block's        7
          height from each end (4); the logic region beside the
          write-back input, beside the row assembly against the
          SRAM block, and beside the port registers (3)
top       east of each bank, in the outer half of its channel or   14
          column, beside its merge (8); the west column at the
          issue and write-back inputs (2); the middle channel's
          crossings with the three inner columns (3); the east
          column beside the operand registers (1)
========= ======================================================= ======

Every functional register must lie within 30 um (bank) or 60 um (top) of a
group's centre, measured centre to centre in Manhattan distance by
``make check-spares``, which also checks each group's cells, ties, open
outputs and clocks. On this release's layouts, leaving out any one group
breaks the rule at its level. At the top this holds on release 1.3's
placement too, and there the best six groups in the bank reach 30.4 um.

================= ========= ======== =============== =================
Level             Groups    Cells    Area share      Largest reach
================= ========= ======== =============== =================
``rf_bank``       7         98       1.0%            26.7 um of 30
``tarifa_rf``     14        196      1.1%            42.9 um of 60
whole design      70        980
================= ========= ======== =============== =================

The area share is of the level's standard cells in the routed layout (runs
r32 and r33, which give the same layouts). Spares are not part of the
planned size.

The spares cost power mostly through the clock. With its 14 spare flops
among the sinks, each bank's tree holds 30 more buffers (171 against 141),
and the block's workload power rose from 65.97 to 67.44 mW, 0.81 mW over
the release's limit of 1% (run r33). This target is open.


Release 1.5
-----------

Release 1.5 takes the top's clock out of the placement estimate, gives the
bank a clock tree whose buffer count follows its register words, and sets
the technology set-up's capacitance from the fits of several layouts. It is
a layout release. The RTL, ports, pin sides, registers, latency, schedule
and function are those of release 1.4, the spare groups are unchanged, the
testbenches are unchanged, and the outlines stay at 7,474 and 84,211 um2.
Port budgets, their reference, uncertainties and derates are unchanged.

Bank clock tree
~~~~~~~~~~~~~~~

============================= ============= ============= ==================================
Setting                       Release 1.4   Release 1.5   Reason
============================= ============= ============= ==================================
sinks a leaf                  24            32            one 32-bit register word a leaf
buffers behind an SRAM gate   2             3             SRAM clock pins back to the
                                                          earliest registers
write-back gate's tap         tree builder  after the     its lead on the registers' mean
                                            tree          arrival, from which the
                                                          ``wb_valid`` budget counts, held
                                                          to 105 ps at SS at most
============================= ============= ============= ==================================

A leaf of 32 clock pins loads its buffer with about 19 fF, wire included,
which a BUFx8 drives at about 37 ps at SS, inside the 50 ps limit. The bank's
tree holds 114 buffers against 171 in release 1.4 and 141 in release 1.3
(run r34), and its spread from the clock port to every register and SRAM
clock pin is 62.5 ps at SS and 39.7 ps at FF.

Wire values
~~~~~~~~~~~

The placement estimate takes the clock nets above the leaves from the
layer values, which take a clock capacitance scale and a clock resistance
scale, and the leaf nets from the signal model. At the top the scales are
0.77 and 0.60, fitted to release 1.4's routed clock, and in the bank 0.89
and 1.0. The tree builder keeps the values of release 1.4. The top's layer
capacitance is the middle of the span of each layer's fits over runs r29 to
r33 and trial t2 of run r34, and the bank's is unchanged (Tarifa-RF timing
correlation, section Release 1.5).

=========== ======== ======== ======== ======== ======== ========
fF/um       M2       M3       M4       M5       M6       M7
=========== ======== ======== ======== ======== ======== ========
``rf_bank`` 0.1808   0.1598   0.1813   0.1674   0.1730   not used
top, 1.4    0.1545   0.1586   0.1697   0.1886   0.2129   0.1840
top, 1.5    0.1623   0.1540   0.1738   0.1802   0.2073   0.1980
=========== ======== ======== ======== ======== ======== ========

The route stage's last repair runs only the repair whose check failed, so
that a top that misses hold alone after routing is not rebuffered.
