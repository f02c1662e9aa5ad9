======================================
r04: first routed layout and the notch
======================================

The clock tree, repair at both corners, global and detailed routing and
fill were first run on the synthesized netlist of 05083a3 (37,283 cells).
Timing met at both corners, global routing had no overflow, and detailed
routing left 70 markers::

  35 end-of-line spacing and 35 shorts on M4, one of each at every result pin

=================================  ========  ========
figure                             routed    after fix
=================================  ========  ========
router markers                     70        0
setup slack, SS (ps)               +36.8     +37.4
hold slack, FF (ps)                +4.5      +6.6
overflowing gcell edges            0         0
cells (SLVT share)                 45,858    46,218 (8.6%)
=================================  ========  ========

The second column is the netlist of 9e104e1 (37,613 cells) with the fix.

The result pins sit on M4 on the notch's vertical edge. Listing the
database's obstructions showed that the floorplan step lays its own hidden
obstruction over the whole notch on every layer, starting exactly at its
edge, where each pin ends. The router counted the pin touching it as a
short and an end-of-line fault. Removing the notch obstructions in a copy
cleared all 70 markers, and moving the M4 one 0.012 or 0.048 um into the
notch left 70 and 35. From 0.072 um, the layer's spacing to wide metal, none
were left. The floorplan now starts the M4 obstruction 0.072 um into the
notch, keeps the other layers blocked up to the edge, and stops if any pin
lies nearer than that to an obstruction on its layer.

Global routing of the new netlist then stopped on one gcell edge over
capacity beside the left key buffer's lowest pins. The share of M3 held
back was lowered from 0.2 to 0.15, which cleared it in all four trial
placements. That edge has no margin, and a new netlist may trip it again.
