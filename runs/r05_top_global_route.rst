r05: top global route with the merges at the strip corners
==========================================================

Runs on the RTL of r04 (commit 3deaf57 holds the configuration that was
kept). Each row was judged at global route, where the router reports the
overflow and its tightest area. Slack is at SS after placement and after the
tree with the routed bank's views.

.. list-table::
   :header-rows: 1

   * - Merges
     - Output stage
     - Overflow (tracks / edges)
     - Tightest area
     - Placed WNS
     - After tree
   * - in the channels beside the banks
     - middle channel over bank 3
     - 382,907 / 240,903
     - channel 3, 3531%
     - +40.5
     - −89.2
   * - strip corners, all eight
     - east column, 72 um
     - 8,819 / 4,263
     - east column south, 282%
     - n/m
     - +71.0
   * - strip corners, banks 3 and 4 with the outputs, ports on the inner half
     - east column, 72 um
     - 30,311 / 16,271
     - east column middle, 689%
     - +65.3
     - +27.5
   * - strip corners, all eight
     - east column, 180 um, pins on 80% of the edge
     - 144,047 / 96,930
     - 383%
     - −8.2
     - +5.8
   * - strip corners, banks 3 and 4 beside their ports (kept)
     - east column, 72 um, pins on 40% of the edge
     - 8,229 / 3,778
     - east column at the output stage's top, 255%
     - +89.9
     - +63.3
   * - strip corners, banks 3 and 4 beside their ports
     - east column, 100 um, pins on 20% of the edge
     - 138,124 / 105,168
     - 452%
     - −48.5
     - +19.4

Two further layouts did not place: the output stage held to the middle
channel over the eastern banks, where the placer reports GPL-0303 (no free
row area for the region's cells) for any region in the middle channel, and
the north row's merges held where the channels meet the middle channel,
where detailed placement failed (DPL-0036) for want of room.

Moving the merges from the channels to the strip corners took the strips'
partial buses straight through their merges and cut the overflow by two
orders. What is left is vertical, in the 11.7 um east column, at the two
edges of the output stage, where each row's 384-bit partial bus enters it::

    [INFO GRT-9011] Tightest area (377.3, 144.8) (379.6, 147.1) um: 255% of
    what detailed routing can fill; 0.8% of the die is above 100%.

The column has about 750 vertical tracks, of which the cells, the power
vias and the router's reserve leave too few for the partial bus, the clock
and the repair buffers. The top is not detail-routed: the flow starts
detailed routing only with no overflow. Open: a way for the partial buses
to reach the output stage that does not run the length of the east column.
