=================================
Supply straps and static drop
=================================

The partitions' grids first had M5 and M6 straps every 5.4 um. A static
analysis of run ``place-tsw8-2`` (``make ir``: every net toggling at a tenth
of the clock, the memories at their views' power, fed over the M6 supply
pins) gave drops above the partitions' 1% share of the supply in both tiles:

==========  ==========  ========  ========
Level       Power (mW)  VDD drop  VSS drop
==========  ==========  ========  ========
sch_tile_w  46.2        2.33%     1.64%
sch_tile_s  46.2        1.75%     1.68%
sch_arb     6.7         0.95%     0.68%
==========  ==========  ========  ========

The lowest voltages were at the memories: in ``sch_tile_w`` the four list
RAMs along the north edge (615 to 617 mV against 630), then the flow RAMs.
The memories draw 38.7 of a tile's 46.2 mW, and each memory's M4 supply bars
reach the grid only where M5 straps cross them: at 5.4 um a 6.08 um flow RAM
is crossed by one or two straps of each net.

Halving the M5 pitch to 2.7 um is what mends it; halving M6 alone left
``sch_tile_w`` at 1.40% and 1.48%, and M5 alone at 1.30% and 0.73%. Each
level takes the denser pitch where its pins allow it. The bus pins step past
the straps of their layer, so a denser pitch on a pin layer lengthens the bus
edge: ``sch_tile_s`` carries its feedthrough on M6 and the arbiter's east
edge holds 916 pins on M4 and M6, which with M6 at 2.7 um ran past the corner.

==========  ===========  ===========  ========  ========  =========
Level       M5 pitch     M6 pitch     VDD drop  VSS drop  WNS (ps)
==========  ===========  ===========  ========  ========  =========
sch_tile_w  2.7 um       2.7 um       0.47%     0.41%     +44.7
sch_tile_s  2.7 um       5.4 um       0.80%     0.75%     +22.8
sch_arb     2.7 um       5.4 um       0.51%     0.38%     +40.4
==========  ===========  ===========  ========  ========  =========

These are run ``place-tsw8-3``. Timing moved by less than 5 ps. The power is
an estimate at placement, and the memories' views give 38.7 mW per tile
against the 28 mW that the specification allows them for IR analysis, so the
figures lean to the safe side; sign-off repeats the analysis on the routed
layout with the workload's power.
