r32: spare cells and the stage-margin trace
===========================================

Run r32 holds the trials of release 1.4 in the working build folder, at the
default ``THREADS``: the spare stage on both levels, three placements of the
bank's groups, the first layout with spares through the sign-off command's
early check and logic group, the trace of release 1.3's stage-margin miss,
and a measurement of how far the spares move the top's placement.

Bank groups
-----------

The first placement put each group in the middle of its free space, filled
row by row within 4 um of the anchor. The bank's global route then ended 5
gcell edges over capacity, its tightest area (71.8, 46.7 to 74.1, 49.0 um)
at 105% beside the group in the middle of the logic region, which is the
bank's most crowded area in every release. The middle group was moved
against the SRAM block's east edge, which carries no SRAM pins, and one free
site was kept between spare cells. Filled row by row, the groups then lay
in single rows up to 11.4 um long. Each cell now takes the free site nearest
the anchor, rows and sites counted alike, so that a group is about 2 by 3 um.

======================== =================== ============= ============
Bank trial               First-route         Overflow at   Tightest
                         overflow (tracks)   the end       area
======================== =================== ============= ============
release 1.3 (r31)        1,631               0             98%
groups in mid-region     3,954               5 edges       105%
middle group at the SRAM 2,198               0             102%
edge, rows of 11 um
compact groups (kept)    1,467               0             95%
======================== =================== ============= ============

The top's 14 groups fitted at the first try. Its global route passed, with
the tightest area at 117% in the east column beside the operand registers
(113% at the south end of the east column in r31) and 1.3% of the die over
100% (1.4% in r31).

Reach
-----

``make check-spares`` on the first layouts with spares:

::

    spares: 7 groups, 98 cells, 12.8 um2, 1.01% of 1267.6 um2 of standard cells
    reach: 2066 registers, largest 26.7 um (u_memory.g_slot\[0\].write_data_q\[14\]$_DFF_P_ to spare_channel0_north_tie), limit 30.0 um
    spares: 14 groups, 196 cells, 25.5 um2, 1.08% of 2366.0 um2 of standard cells
    reach: 2430 registers, largest 42.9 um (u_crossbar.op_a_data\[31\]$_DFFE_PP_ to spare_east_operands_tie), limit 60.0 um

Leaving out any one group breaks the rule on these layouts (bank 37.7 to
56.0 um, top 75.7 to 100.3 um without one group), and at the top on release
1.3's placement too. On release 1.3's placement the best six bank groups
reach 30.4 um. The
five bad layouts in ``tests/cases/spares`` are each refused with their own
message, and ``good.def`` passes.

What sign-off reads in the spares
---------------------------------

The first bank layout with spares went through the early check on its
placed DEF and the logic group on its routed DEF before anything else
changed, and the top's through the logic group:

::

    PASS  constrained  19 of 19 items passed, 63 s
    PASS  sdc          20 of 20 items passed, 64 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 39 s
    PASS  rtl          6 of 6 items passed, 42 s

The set-up check reads no unclocked register, since the spare flops are
sinks of the free clock. The structure check reads 0 unlisted constant
outputs at both levels, since every spare output is open and the tie cells
are the kit's. The equivalence and RTL checks compare 2,066 registers' clocks
in the bank and 2,430 at the top, which are the functional registers: a
spare flop drives nothing, so it lies in no compared cone. No allowance was
added to either configuration, and no spare was changed for the command.

Stage margin
------------

Release 1.3's top signed off 10.2 ps below the project's timer on its worst
path (``u_crossbar.select[7]`` to ``u_crossbar.op_a_data[6]``). The path
was timed in both timers' sessions. Clocks, derates (1.05 late, 0.95 early),
uncertainty, CRPR and the Liberty files agree, and the whole 10.22 ps comes
from the parasitics. The sign-off command extracts the layout itself and
writes a long straight wire as one resistor of 1.1 to 1.4 kohm with most of
its capacitance on the far node, while the layout tool's extraction splits
it into pieces of at most 50 ohm. The total resistance and capacitance of a
net agree within a few percent, but the wire delay roughly doubles.

================================ ============ ============ =========
Term of the path (ps)            Layout tool  Sign-off     Change
================================ ============ ============ =========
launch clock arrival             443.36       449.41       +6.05
data path                        804.73       820.01       +15.28
capture clock, less the period   393.42       404.45       +11.03
CRPR credit                      21.11        21.46        +0.35
setup                            15.92        16.20        +0.28
slack                            65.51        55.29        −10.22
================================ ============ ============ =========

Two merge-to-merge nets give most of the data path (``net43075`` 17.1 to
26.6 ps, ``_05146_`` 16.6 to 28.1 ps). Timing the flow's session on the
sign-off command's SPEF and nothing else reproduces 55.29 ps.

The term recurs at the top across layouts and not across levels:

============ ======= ============ ============ ========== =============
Layout       Level   Layout tool  Sign-off     Worst      100 worst
                     SPEF (ps)    SPEF (ps)    path       paths, mean
============ ======= ============ ============ ========== =============
r29 (1.2)    top     51.74        51.11        −0.64      −1.77
r29 (1.2)    bank    123.57       123.79       +0.22      −0.08
r31 (1.3)    top     65.51        55.29        −10.22     −6.01
r31 (1.3)    bank    124.48       126.24       +1.76      −0.55
============ ======= ============ ============ ========== =============

Sign-off's SPEF of the top holds about 2,000 resistors over 1 kohm in both
releases, on the crossbar's merge-to-merge buses, and costs crossbar paths
up to 40 ps in each. Whether it shows in the worst slack depends on which
path is worst: in r29 a port path was worst and hid a 23.8 ps loss on the
crossbar. The bank has 4 or 5 such resistors and none on its worst paths.
Since the term is the top's alone, the flow's timing was not changed, and
the target is judged on release 1.4's clean run (run r33). The first top
with spares signed off at +65.1 ps at SS (``--only timing``), 8.2 ps above
its global-route prediction of 56.9 ps.

Top placement
-------------

The top's placement was taken twice from the same bank views, with and
without the spares, and the synthesized cells present in both were
compared. 239 of 9,638 moved by more than 20 um: the write-back input and
broadcast registers (62 of ``u_writeback``'s cells), 16 of ``u_issue``'s,
5 of ``u_reset``'s and 130 glue cells. Their wire cost is flat along the
middle channel, so the placer put them at the west column or at the first
crossing, 100 um apart, and moved them with any change. The merges, which
stand in regions, the destination queue and the configuration decode, which
stand at their pins, moved by 2 to 6 um at the median. Holding the
write-back input registers at their pins in the west column was tried and
did not help: 330 cells then moved by more than 20 um, among them 97 of
the east merges', so the change was not kept and the movement stays open.

Not checked
-----------

- Release 1.1's top could not be compared with sign-off's extraction, since
  its build folder holds no sign-off run.
- The stage-margin trace covers setup at SS only.
- The placement comparison counts cells by name. Repair buffers, whose
  names differ between runs, are left out.
