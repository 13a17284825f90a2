r26: register gates at the top, tried and taken back
====================================================

Run r26 is ``make views-tarifa_rf build/tarifa_rf/6_final.gds`` of commit
5cf4fbe, in which the top's destination queue entries were clocked only for
a push or a pop and each receive register beside a bank only while a bus
selected that bank (commit 5ab464e), on the bank of the same commit. From the
release 1.1 report, the queue's 368 registers drew about 0.5 mW and the
receive registers 1.56 mW, at duties of about a quarter and three eighths.

The tree builder does not balance gated branches against the free one, and
1,392 of the top's 2,430 registers now sat behind such gates. The port
budgets count from the registers' mean clock arrival, which moved to a gated
queue register at 437 ps, while the ungated issue registers are clocked at
513 ps at SS. Every west input then needed hold padding::

    Endpoint: u_issue.packet_mask[3]$_DFF_P_
    437.1   input external delay (reference u_dest_queue.entry_mask[80]/CLK)
    513.0   u_issue.packet_mask[3]$_DFF_P_/CLK
    -66.4   slack (VIOLATED)

The tree stage added 2,289 hold buffers and global route 3,643 more, and
global route could not place its repair::

    [WARNING RSZ-9988] The repair is taken back: the rows have no places for its cells.
    Error: 6_groute.tcl, 47 1 gcell edges over capacity after global route

The top's registers went back on the free clock (commit 2bfa69f). The
bank's write-back edge registers and uniform flags keep their gates, since
the bank's tree and budgets hold with them (run r27). A balanced trunk for
the top's gated branches would be needed before those gates can come back.
