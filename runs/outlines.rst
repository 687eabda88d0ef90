===================
Outlines as numbers
===================

Up to release 1.0 each partition's die and core were computed from its scan
netlist's area at every build, and the top's L from the partitions' sizes.
After RTL freeze a netlist change made the tiles one row smaller, the L
shrank from 345.6 to 344.79 um a side, and three VSS bumps at the north
edge lost their strap. Each level's die and core, and the top's L and block
places, now stand as numbers in the level's settings at release 1.0's
values, and the floorplan stage reports utilization and fails only when the
netlist does not fit (above ``MAX_UTILIZATION``) or when a partition's
abstract differs from its place.

Run ``outline-1`` built the floorplan of every level and the top's grid from
release 1.0's synthesis netlists, in a build folder of its own, and compared
them with release 1.0's build:

==========  =======  =====  ======  ==========================  ==============
Level       DIEAREA  ROWs   PINS    Partitions and memory       Whole DEF
==========  =======  =====  ======  ==========================  ==============
sch_tile_w  equal    680    10,534                              byte-identical
sch_tile_s  equal    1,190  10,534                              byte-identical
sch_arb     equal    294    13,262                              byte-identical
sch_top     equal    3,088  4,542   6 placements, equal         byte-identical
==========  =======  =====  ======  ==========================  ==============

The top's ``3_pdn.def`` and its bump report came out byte-identical too, and
``make bumps`` found ``signoff/sch_top.toml`` equal to the grid's report.
The stage was seen to fail on bad input: a tile 0 place one row taller
(146.178 x 78.300 um against the abstract's 146.178 x 77.760 um), places
moved off their grid, and ``MAX_UTILIZATION=45`` on the arbiter (47.7%) each
stopped it with the reason.

==========  ============================  ==============================  ===========
Level       Die (um)                      Core (um)                       Utilization
==========  ============================  ==============================  ===========
sch_tile_w  146.178 x 77.760              1.080 1.080 145.098 76.680      51.9%
sch_tile_s  77.598 x 146.340              1.080 1.080 76.518 145.260      51.9%
sch_arb     81.054 x 81.540               1.080 1.080 79.974 80.460       47.7%
sch_top     L, 344.790 a side, notch at   one row in from the die's       (reported
            159.678, 160.920              horizontal edges                by measure)
==========  ============================  ==============================  ===========

The locked die-area goals are the RTL-freeze values (11,446, 11,412 and
6,610 um2 for the partitions, a 345.6 um box for the top); release 1.0's
outlines lie within them.
