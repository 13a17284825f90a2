Tarifa-RF interface
===================

This note gives what is seen at the ports of ``tarifa_rf`` and of its bank
partition ``rf_bank``, cycle by cycle, so that the design can be verified from
it. Sizes, floorplan and clocking are in the Tarifa-RF specification.

Every port of the functional interface is sampled or driven on the rising edge
of ``clk``. Cycle numbers below count ``clk`` cycles. "In cycle *n*" means the
value that is stable before the rising edge at the end of cycle *n*, and a
register "loaded at the end of cycle *n*" shows its new value in cycle *n* + 1.

Top-level ports
---------------

West edge
~~~~~~~~~

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
``iss_valid``  in    1     a packet is offered
``iss_ready``  out   1     the packet is taken in this cycle (from a register)
``iss_cfg``    in    1     the packet is a configuration packet
``iss_warp``   in    4     warp
``iss_src_a``  in    5     register of source A
``iss_src_b``  in    5     register of source B
``iss_src_c``  in    5     register of source C
``iss_src_en`` in    3     bit 0 reads A, bit 1 reads B, bit 2 reads C
``iss_dst``    in    5     destination register, or the configuration item
``iss_dst_en`` in    1     the instruction has a destination
``iss_mask``   in    32    active threads (bit *t* is thread *t*), or the
                           configuration value
``wb_valid``   in    1     a write-back beat is at the pins
``wb_data``    in    128   four results, lane 0 in bits 31:0
``wb_error``   out   1     a beat arrived with no destination pending (held)
============== ===== ===== ==================================================

East edge
~~~~~~~~~

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
``op_valid``   out   1     one beat of an instruction is on the three buses
``op_beat``    out   3     beat number within the instruction, 0 to 7
``op_a_data``  out   128   source A, lane 0 in bits 31:0
``op_b_data``  out   128   source B
``op_c_data``  out   128   source C
============== ===== ===== ==================================================

All five are driven from registers.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
``clk``        in    1     functional clock, 0.943 ns
``scan_clk``   in    1     scan shift clock, 10 ns
``rst_n``      in    1     reset, active low, asynchronous to ``clk``
``test_mode``  in    1     1 selects ``scan_clk`` for every register
``scan_en``    in    1     1 shifts the scan chain
``scan_in``    in    1     scan chain input
``scan_out``   out   1     scan chain output
============== ===== ===== ==================================================

Packets
-------

A packet is accepted in a cycle in which ``iss_valid`` and ``iss_ready`` are
both high (the handshake cycle, called *a* below). ``iss_ready`` is high only
in even cycles, counted from the end of reset, so every packet is accepted in
an even cycle. All other fields are read in the handshake cycle only.

Instruction packets
~~~~~~~~~~~~~~~~~~~

With ``iss_cfg`` low the packet is an instruction of warp ``iss_warp``. It
reads the registers named by the enabled sources and, with ``iss_dst_en``
high, will have its results written to ``iss_dst`` under ``iss_mask``.

The bank of register *R* is *R*\[2:0]. The *sources of a bank* are the distinct
registers among the enabled sources that lie in that bank. Two enabled sources
that name the same register count once and are served by one read stream. The
conflict degree *k* of the instruction is the largest number of sources of any
bank, and is 1 when no source is enabled.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

With ``iss_cfg`` high the packet changes a setting. ``iss_src_*``,
``iss_src_en`` and ``iss_dst_en`` are ignored.

=========== ================================== =========================
``iss_dst`` Setting                            Value
=========== ================================== =========================
0           lane rotation of warp ``iss_warp`` ``iss_mask[2:0]``
1           uniform detection enable           ``iss_mask[0]``
2           clears ``wb_error``                ``iss_mask`` is ignored
3 to 31     none (the packet has no effect)
=========== ================================== =========================

After reset every rotation is 0 and uniform detection is disabled. Item 2 is
new in release 1.1. In release 1.0 it has no effect, and only a reset clears
``wb_error``.

A setting applies to every packet accepted after the configuration packet and
to none accepted before it. An instruction takes its warp's rotation and the
detection enable in its handshake cycle, and keeps them for its operand beats
and for its write-back, whatever packets follow.

Issue spacing
~~~~~~~~~~~~~

After a packet accepted in cycle *a*, ``iss_ready`` is low until cycle
*a* + *B* at least, where *B* is

================================ =====
Packet                           *B*
================================ =====
configuration                    2
instruction, *k* = 1             8
instruction, *k* = 2             18
instruction, *k* = 3             26
================================ =====

``iss_ready`` is high in an even cycle *n* when all of the following hold:

- reset has ended (see `Reset`_),
- *n* ≥ *a* + *B* for the last accepted packet,
- the destination queue holds fewer than 8 entries in cycle *n*.

It is low in every odd cycle. So with a packet always offered and no queue
limit, conflict-free instructions are accepted every 8 cycles.

Operand beats
-------------

An instruction accepted in cycle *a* with conflict degree *k* delivers eight
beats. Beat *b* (0 to 7) is on the buses in cycle

    *a* + 9 + 2(*k* − 1) + *k* · *b*

with ``op_valid`` high and ``op_beat`` = *b*. The operand latency is therefore
9 cycles for every instruction without a bank conflict. Configuration packets
give no beats. In every cycle in which no beat is due, ``op_valid`` is low and
``op_beat`` and the data buses carry no defined value.

Lanes and rotation
~~~~~~~~~~~~~~~~~~

A warp register holds one 32-bit value for each of the 32 threads. Beat *b*
covers row *r* = *b* div 2 and half *h* = *b* mod 2. With the instruction's
rotation *q*, lane *j* (0 to 3) of the beat carries thread

    8 · *r* + ((4 · *h* + *j* + *q*) mod 8)

Bus A carries source A, bus B source B and bus C source C. The bus of a
disabled source carries zero in the instruction's beats.

Uniform registers
~~~~~~~~~~~~~~~~~

A register is *uniform* when its flag is set (see `Write-back`_). A read of a
uniform register fetches one row and every lane of every beat carries the
value of thread 0. Because a uniform register holds one value in all 32
threads, this equals what a full read would deliver.

Read timing
~~~~~~~~~~~

A bank serves its sources as streams at positions *p* = 0 to *k*\ :sub:`bank`
− 1, in the order A, B, C of the first source that names each register. Row
*r* of the stream at position *p* is read from the SRAMs at the end of cycle

    *a* + 4 + 2*p* + 2*k* · *r*

and sees every write that was made at the end of an earlier cycle. The stream's
uniform flag is looked up in cycle *a* + 3 + 2*p* and sees every flag change
made at the end of an earlier cycle. A uniform stream reads only row 0.

Write-back
----------

Tagging
~~~~~~~

An instruction accepted with ``iss_dst_en`` high (configuration packets never)
enters the destination queue in its handshake cycle, with its warp,
destination, mask, rotation and detection enable. The queue holds 8 entries.

The ALU returns the results of each such instruction as eight beats, beat 0 to
beat 7, in the order in which the instructions were accepted. A beat is at the
pins in a cycle in which ``wb_valid`` is high. Beats may be spaced freely, one
per cycle at most. Lane *j* of beat *b* holds the result of thread
8 · (*b* div 2) + ((4 · (*b* mod 2) + *j* + *q*) mod 8), with the instruction's
rotation *q*, as for operand beats.

A beat at the pins in cycle *w* belongs to the oldest instruction in the queue
that was accepted in cycle *w* or earlier and has not yet had its eighth beat.
Its beat number is the count of beats that instruction has already had. After
its eighth beat the instruction leaves the queue, and its entry is free from
cycle *w* + 1.

A beat with no such instruction is dropped, and ``wb_error`` is set (see
`Error flag`_).

Error flag
~~~~~~~~~~

``wb_error`` is driven from a register. It is set by a dropped beat and
cleared by configuration item 2 or by a reset. A clear is decoded from the
packet register in the cycle after its handshake, so it takes as long as a
set.

========================================================= ========================
Event                                                     ``wb_error``
========================================================= ========================
beat with no destination pending at the pins in cycle *w* high from cycle *w* + 2
clear accepted in cycle *a*, ``wb_error`` high            low from cycle *a* + 2
clear accepted in cycle *a*, ``wb_error`` low             stays low
dropped beat in cycle *w* = *a* and clear in cycle *a*    high from cycle *a* + 2
========================================================= ========================

A set and a clear meet only when the dropped beat and the clear's handshake
are in the same cycle, and then the set wins. So a clear accepted in cycle *a*
removes every error from beats up to cycle *a* − 1 and keeps every error from
a beat in cycle *a* or later. In release 1.0, ``wb_error`` stays high until
the next reset.

Writes
~~~~~~

Beats 2\ *r* and 2\ *r* + 1 make row *r* of the destination. Each thread whose
mask bit is set is written, and a thread whose mask bit is clear keeps its
value. Let *v* be the cycle in which beat 2\ *r* + 1 was at the pins. The row
is written at the end of cycle *v* + 4 when *v* + 4 is odd, and at the end of
cycle *v* + 5 otherwise.

Uniform flag
~~~~~~~~~~~~

Each warp register has a uniform flag. Reset clears every flag.

- Beat 0 at the pins in cycle *w* clears the destination's flag at the end of
  cycle *w* + 3.
- Beat 7 at the pins in cycle *w* sets the flag at the end of cycle *w* + 3
  when the instruction's mask has all 32 bits set, its detection enable was
  set, and all 32 results equal the result of beat 0 lane 0. Otherwise the
  flag stays clear.

Requests that meet
------------------

The cases below follow from the timing above. They are listed because the
scheduler and the testbench must agree on them.

- **Read just after a write-back.** A read of register *R* accepted in the
  cycle after the last beat of *R*'s write-back (or later) sees the new data
  and the new flag. With the last beat in cycle *w* and the read accepted in
  *w* + 1, the flag is looked up in *w* + 4, after its update at the end of
  *w* + 3, and row 0 is read at the end of *w* + 5, after the last row's write
  at the end of *w* + 4.
- **Read during a write-back.** Each row of the read returns, for each thread,
  the value before or after the write-back, as the read and write times above
  decide. A flag that was set before the write-back is cleared before the
  write-back's first row is written, so a read that still finds the flag set
  reads row 0 before any row is changed and returns the old value in every
  thread. The scheduler's scoreboard is expected to avoid such reads, because
  the result mixes two versions of the register.
- **Two sources naming one register.** One stream is read, and both buses
  carry it in the same cycles. The register counts once for *k*.
- **Configuration packet while earlier instructions are in flight.** Earlier
  instructions keep the rotation and detection enable that they took at their
  handshake, for their operand beats and for their write-back.
- **Destination queue at its last free entry.** With 7 entries in the queue
  and an instruction with a destination accepted in cycle *a*, the queue holds
  8 in cycle *a* + 1, and ``iss_ready`` stays low until a beat 7 has freed an
  entry. This holds for every packet, with or without a destination.
- **Write-back beat with no destination pending.** The beat is dropped and
  ``wb_error`` is set (see `Error flag`_).
- **Dropped beat and clear of** ``wb_error`` **in one cycle.** A beat with no
  destination pending at the pins in the handshake cycle of a clear sets
  ``wb_error`` from two cycles later, and the clear has no effect.
- **Instruction with no enabled source.** It has *k* = 1 and delivers its
  eight beats as any other instruction, all three buses carrying zero, so that
  an ALU paced by ``op_valid`` always returns eight results.
- **Write-back in the same cycle as an operand read of another register in
  the same bank.** Reads use even cycles and writes odd cycles, so neither
  waits.

Reset
-----

``rst_n`` is asynchronous. It is synchronized to ``clk`` in the west column
and then pipelined to every register of the design, so that all registers of
the top and of the eight banks leave reset at the same edge. Let cycle 0 be
the first cycle at whose end ``rst_n`` is sampled high.

- Every register takes its reset value up to the end of cycle 4, and works
  from cycle 5 on. Cycle 5 is odd.
- ``iss_ready`` is first high in cycle 6.
- Write-back beats at the pins up to cycle 4 are ignored and do not set
  ``wb_error``. From cycle 5 on a beat with no destination pending sets it.
- ``op_valid`` and ``wb_error`` are low from cycle *s* + 6 of a reset whose
  first low sample is at the end of cycle *s*, until traffic resumes.

Cycles are counted from the samples of the synchronizer's first stage. A
change of ``rst_n`` close to a rising edge of ``clk`` may be taken at that
edge or at the next one, and the whole sequence then moves by one cycle.

Up to the end of cycle *s* + 5 the design runs on as before. Operand beats
due up to cycle *s* + 5 are delivered, ``iss_ready`` follows its usual rule,
and a write-back beat with no destination pending that arrives up to cycle
*s* + 3 shows on ``wb_error``. A clear of ``wb_error`` accepted in cycles *s*
to *s* + 3 still takes it low from cycle *a* + 2, and a set from a beat in the
same cycle still wins. Every other packet accepted from cycle *s* on is lost
in the reset, and so is every operand beat due after cycle *s* + 5.
``wb_error`` is low from cycle *s* + 6 in every case.

The minimum reset is ``rst_n`` low for 8 cycles of ``clk``, with ``clk``
running. Every register first takes the reset at the end of cycle *s* + 5,
so six low samples put every register in reset before cycle 0, and two more
cover an uncertain first and last sample. In capture mode the same holds for
``scan_clk``. ``test_mode`` may change while ``rst_n`` is low, and the
samples taken on the two clocks add up.

Reset clears the settings, the destination queue, the uniform flags, the read
and write pipelines and ``wb_error``. It does not clear the SRAMs. After a
reset a register keeps its value, except that a register whose write-back was
under way holds, in each row, the old or the new value of each written thread.

The ALU and the scheduler are reset with ``rst_n``. The ALU must return no
result after a reset for an instruction that was accepted before it, because
such a beat would be tagged with the next instruction's destination (or set
``wb_error`` when none is pending).

A scan shift must be followed by a reset. The reset pipeline is on the scan
chain, so samples of ``rst_n`` taken while ``scan_en`` is high do not count,
and the minimum reset must be taken with ``scan_en`` low.

A scan shift leaves every SRAM's contents unchanged, because no SRAM is
clocked while ``scan_en`` is high. The edges after ``scan_en`` falls are
functional edges, and they act on the SRAM enables, addresses and data as
the shift left them in their scan flip-flops. At the bank's pins, with
``rst_n`` low from the first edge after ``scan_en`` falls, the first two
edges can write two words in each SRAM. At the top the synchronizer and the
reset pipeline are on the chain too, so with ``rst_n`` low from the first
edge the banks take the reset only at the sixth edge, and each of the first
six edges can write one word in each SRAM. A reset that starts later lets
more edges write. A pattern that leaves every flip-flop of the
chain at 0 keeps all SRAM words through the reset that follows. Shifting an alternating stream
(0101...) for at least the chain's length does that in one of its two
phases, because every flip-flop of an inverting chain then holds the same
value. The model and the top-level testbench take no warp register as
defined after a shift until it is written, which holds for any pattern.

Modes
-----

=========== ============= =========== =============================================
Mode        ``test_mode`` ``scan_en`` Behaviour
=========== ============= =========== =============================================
``func``    0             0           functional, clocked by ``clk``
``shift``   1             1           every register shifts its chain on
                                      ``scan_clk``, and the functional inputs
                                      have no effect
capture     1             0           functional, clocked by ``scan_clk``
                                      (``clk`` has no effect)
=========== ============= =========== =============================================

Capture is not a timing mode of its own. Its paths are those of ``func`` at
the scan clock's far longer period. ``test_mode`` may change only while both
clocks are low. A change keeps every register, so traffic runs on across it
in cycles of the selected clock.

The scan chain runs from ``scan_in`` through the registers of ``u_bank0`` to
``u_bank7`` and then through the top's own registers to ``scan_out``. Each
scan flip-flop drives its successor from its inverted output, so a value
arrives at ``scan_out`` inverted once for every register that it passed.

Bank partition ``rf_bank``
--------------------------

Every input is registered at the partition's edge and ``op_data`` is driven
from a register. ``rst_n`` is synchronous and is registered once inside, which
is the last stage of the reset pipeline.

=============== ===== ===== ===============================================
Port            Dir   Width Description
=============== ===== ===== ===============================================
``clk``         in    1     clock, from the top's clock select
``rst_n``       in    1     reset, active low, synchronous
``scan_en``     in    1     scan shift enable and clock-gate test enable
``scan_in``     in    1     scan chain input
``scan_out``    out   1     scan chain output (tied low until the chain is
                            stitched in the layout)
``rd_valid``    in    1     a read stream starts
``rd_addr``     in    6     {warp, register bits 4:3}
``rd_rot``      in    3     lane rotation of the stream
``rd_pos``      in    2     position *p* of the stream in its bank
``rd_count``    in    2     conflict degree *k* of the instruction, 1 to 3
``wb_valid``    in    1     a write-back beat for this bank
``wb_addr``     in    6     {warp, register bits 4:3}
``wb_beat``     in    3     beat number
``wb_rot``      in    3     lane rotation of the instruction
``wb_mask``     in    4     mask bit of the thread on each lane
``wb_full``     in    1     the instruction's mask has all 32 bits set
``wb_detect``   in    1     uniform detection was enabled at the handshake
``wb_data``     in    128   four results, lane 0 in bits 31:0
``op_data``     out   128   one 4-lane half-row
=============== ===== ===== ===============================================

The bank leaves reset at the same edge as the top. Its cycle 0 is the first
cycle at whose end it samples ``rst_n`` high, which is cycle 4 of the top's
count in `Reset`_, so even and odd cycles are the same at both levels. Below,
cycles are counted at the bank's pins. The top drives the stream at position
*p* of an instruction accepted in cycle *a* in cycle *a* + 2 + 2\ *p*, and a
write-back beat that was at its pins in cycle *w* in cycle *w* + 2 (both in
the top's count).

Read streams
~~~~~~~~~~~~

Each register that an instruction reads in the bank is one stream. The
inputs must follow these rules, which the top's schedule keeps:

- ``rd_valid`` is high in even cycles only, from cycle 2 after a reset.
  ``rd_addr``, ``rd_rot``, ``rd_pos`` and ``rd_count`` are read only in a
  cycle with ``rd_valid`` high.
- The streams of one instruction take positions 0 upward in the cycles of
  the table below, counted from its first stream in cycle *c*. They carry
  the same ``rd_count`` (the instruction's *k*) and ``rd_rot``, and
  distinct ``rd_addr``.
- The first stream of the next instruction that reads in the bank comes in
  cycle *c* + *B* or later, where *B* is the issue spacing of the earlier
  instruction (section `Issue spacing`_).

===== ======================================================
*k*   Cycles of the instruction's streams in the bank
===== ======================================================
1     *c*
2     *c*, or *c* and *c* + 2
3     *c*, or *c* and *c* + 2, or *c*, *c* + 2 and *c* + 4
===== ======================================================

An instruction with fewer streams in the bank than its *k* keeps the
spacing of its *k*.

A stream started in cycle *c* at position *p* runs as follows:

========================= ================================================
Step                      Cycle
========================= ================================================
uniform flag looked up    *c* + 1, which sees every flag change made at the
                          end of cycle *c* or earlier
row *r* read              end of *c* + 2 + 2\ *k* · *r*, which sees every
                          write made at the end of an earlier cycle (row 0
                          alone for a uniform stream)
beat *b* on ``op_data``   *c* + 4 + *k* − *p* + *k* · *b*
========================= ================================================

A beat carries the threads given in section `Lanes and rotation`_ with the
stream's ``rd_rot``, and a uniform stream carries thread 0 on every lane of
every beat.

``op_data`` changes only when a beat is loaded. In every other cycle it holds
the last beat, through a reset as well. After power-up and after a scan
shift it has no defined value until the first beat.

Write-back beats
~~~~~~~~~~~~~~~~

``wb_addr`` to ``wb_data`` are read only in a cycle with ``wb_valid`` high.
The eight beats of one write-back come in order from beat 0 to beat 7, at
most one per cycle and with any gaps, and no beat of another write-back comes
between them. ``wb_addr``, ``wb_rot``, ``wb_full`` and ``wb_detect`` are the
same on all eight beats. Lane *j* of a beat holds the result of the thread
given in section `Tagging`_, and ``wb_mask[j]`` is that thread's mask bit.

- Beats 2\ *r* and 2\ *r* + 1 make row *r*. With beat 2\ *r* + 1 in cycle
  *v*, the row is written at the end of cycle *v* + 2 when *v* + 2 is odd,
  and at the end of cycle *v* + 3 otherwise. A thread whose mask bit is
  clear keeps its value.
- Beat 0 in cycle *v* clears the register's uniform flag at the end of cycle
  *v* + 1.
- Beat 7 in cycle *v* sets the flag at the end of cycle *v* + 1 when
  ``wb_full`` and ``wb_detect`` are high and all 32 results equal lane 0 of
  beat 0. Otherwise the flag stays clear.

Reads therefore sample the SRAMs at the end of even cycles and writes at the
end of odd cycles, and neither waits for the other. An SRAM is clocked only
at the end of a cycle in which it is read or written. A row read clocks all
eight SRAMs of the bank, and a row write only the slots of the threads whose
mask bit is set.

A stream of register *R* started in the cycle after the last beat of *R*'s
write-back, or later, sees the new data and the new flag. With beat 7 in an
odd cycle *v* the stream can start in *v* + 1. Its flag is looked up in
*v* + 2, after the update at the end of *v* + 1, and its row 0 is read at the
end of *v* + 3, after the last row's write at the end of *v* + 2. With beat 7
in an even cycle the first even cycle is *v* + 2, and the last row is written
at the end of *v* + 3, before row 0 is read at the end of *v* + 4. A stream
started earlier returns, for each thread of each row, the value before or
after the write-back as the read and write times above decide.

Reset of the bank
~~~~~~~~~~~~~~~~~

Let ``rst_n`` be low at the bank's pin from cycle *s* on, so that cycle 0 is
the first cycle after *s* in which it is high again.

============================= ===============================================
Cycles                        Bank
============================= ===============================================
up to *s* − 1                 ``rd_valid`` and ``wb_valid`` are taken
*s* to 0                      ``rd_valid`` and ``wb_valid`` are ignored
up to the end of *s* + 1      earlier traffic runs on: its writes due by then
                              are made and its beats due on ``op_data`` up to
                              cycle *s* + 2 are delivered
end of *s* + 1 to end of 0    every register takes its reset value, and every
                              later write, flag change and beat of earlier
                              traffic is lost
1                             first cycle that takes ``wb_valid``, an odd
                              cycle
2                             first cycle that takes ``rd_valid``
============================= ===============================================

The minimum reset is ``rst_n`` low in one cycle, with ``scan_en`` low in that
cycle and the next. The top's minimum reset holds the bank's ``rst_n`` low
for at least six cycles, because the reset pipeline only delays the
synchronizer's samples. Reset clears the uniform flags and the read and
write pipelines but not the SRAMs. A write-back cut by a reset is not
resumed, and the next beat is beat 0 of a new write-back.

The register of ``rst_n`` is on the scan chain, so a low sample taken while
``scan_en`` is high does not count. A scan shift leaves every register
undefined and must be followed by a reset. It leaves every SRAM word
unchanged, and the first edges after ``scan_en`` falls act on the SRAM
inputs as the shift left them (section `Reset`_).
