===================================
Nuptse-SCH top: physical design
===================================

The top level ``sch_top`` is an L: a square bounding box with its north-east
quarter left to the crossbar control block. The four tiles, two in each arm,
and the arbiter at the inner corner are placed as fixed blocks from their own
layouts (Nuptse-SCH partitions: floorplans), and the top places its own logic,
the count RAM, the port buffers, the tie cells and the bus repeaters in the
strips, channels and band around them. Signals at the top use M1 to M7, and
M7 is the only signal layer over a block. M8 and M9 carry the supply over the
whole L.

Figures below come from run ``top-place-4`` unless another run is named
(Top placement, in the runs folder). It was made at TS_W = 8 from the
partitions of run ``place-tsw8-2``. No level is routed, so every timing
figure rests on placement estimates of the wires and ideal clocks, and every
memory figure on the platform's typical-only views. All of them are
estimates.

Flow
====

``make sch_top-place`` builds the top from the partitions' latest databases.
Each stage reads the database of the one before and leaves a database and a
DEF under ``build/sch_top``.

==================  ===========================  ===========================================================
Stage               Script                       Work
==================  ===========================  ===========================================================
views               flow/sch_top/partition_view  abstract and timing views (SS, TT, FF) of each partition,
                                                 from its constraints without the driving cells
1_synth             tools/synth.tcl              the top's own units, the partitions as black boxes by their
                                                 views
2_floorplan         flow/sch_top/floorplan       outline, blocks, count RAM, pins, rows, taps, ties, port
                                                 buffers
3_pdn               flow/sch_top/pdn             supply grid and the bump feed points
4_scan              flow/scan_swap               scan flops for the top's own flops
5_global_place      flow/sch_top/global_place    global placement by wire length
6_stitch            flow/sch_top/scan_stitch     one chain on clk and one on hclk, by location
7_place             flow/detail_place            repair of slew, length and timing, legal placement
==================  ===========================  ===========================================================

``make sch_top-flat-timing`` times the placed levels as one design
(Flat timing, below). The synthesis and layout tools in use are listed in
``tools/``.

Outline
=======

Every size follows from the partitions' outlines, which the floorplan script
reads from their abstracts, and from the strip widths in
``flow/sch_top/settings.env``. The west arm is, from west to east, a port
strip, ``sch_tile_w`` and an inner strip. The south arm is, from south to
north, a port strip, ``sch_tile_s`` and an inner strip. The notch's inner
corner lies where the two inner strips end. The arbiter sits in the corner
square against that corner, and the tiles follow outward from it, each at
most a channel from the next. The box is made square, so the longer arm sets
the side and the other arm's end strip takes up the difference.

Each block is placed on a grid that keeps its pins on the top's tracks. In x
that is 0.432 um (sites of 0.054 um, M3 at 0.036 um and M5 at 0.048 um). In y
it is 2.16 um (rows of 0.27 um and M4 at 0.048 um). M6 comes round with the
rows only every 8.64 um, so ``sch_tile_s`` and the arbiter, which have M6
pins, are placed at the same phase of that period and the top's M6 tracks are
laid at it. The channels therefore come out just under the 12 um allowed.

==================================  =========  ==========================================
Region                              Size (um)  Derivation
==================================  =========  ==========================================
bounding box                        345.330    south arm length, rounded to 0.27 um
notch inner corner                  159.678,   west arm width, south arm height
                                    160.920
west arm width                      159.678    3.456 + 146.178 + 10.044
west port strip                     3.456      3.24 rounded up to 0.432 um
west inner strip                    10.044     10.0 rounded up to the site
north end strip                     12.150     rest of the square box; 6.0 needed
west channel (tile 0 to tile 1)     10.260     at most 12, on the 2.16 um grid
arbiter to tile 1                   11.340     at most 12, on the 2.16 um grid
south arm height                    160.920    4.320 + 146.340 + 10.260
south port strip                    4.320      3.24 rounded up to 2.16 um
south inner strip                   10.260     10.0 rounded up to the row
east end strip                      6.102      6.0 rounded up to the site
south channel (tile 2 to tile 3)    11.988     at most 12, on the 0.108 um grid
arbiter to tile 2                   11.988     at most 12, on the 0.108 um grid
band west of the arbiter            77.760     corner square less the arbiter
band south of the arbiter           73.440     corner square less the arbiter
die area (um2)                      85,016.7
==================================  =========  ==========================================

The plan's 308 um box assumed tiles of 144 x 62 um. The tiles measured
146.178 x 78.300 um (west) and 77.976 x 146.340 um (south), so each arm
reaches about 31 um further from the corner square than planned, and the port
strips and the wider tile make each arm 6 to 7 um wider.

==========  ===================  ===================  ======
Instance    Cell                 Origin (um)          Arm
==========  ===================  ===================  ======
u_tile0     sch_tile_w           3.456, 254.880       west
u_tile1     sch_tile_w           3.456, 166.320       west
u_arb       sch_arb              77.760, 73.440       corner
u_tile2     sch_tile_s           171.288, 4.320       south
u_tile3     sch_tile_s           261.252, 4.320       south
count RAM   fakeregfile_128x64   34.668, 19.440 (MY)  band
==========  ===================  ===================  ======

The outer tile of each arm is the one whose feedthrough inputs are tied off.
The count RAM is mirrored so that its pins, on its left edge, face the logic
toward the corner.

The die is a polygon of six corners, which the layout tools take. The core
leaves one row free along the die's horizontal edges, because a rail lying on
the notch's edge was cut off from the grid.

Rows and strips
===============

Rows fill the L except under the blocks, which keep a halo of 0.216 um in x
and 0.27 um in y, and except the two gaps between the arbiter and tiles 1 and
2. These gaps carry the request, accept and grant buses where they turn toward
the arbiter's edges, and a cell there costs tracks that the turn needs (Top
placement, runs ``top-place-2`` and ``top-place-3``).

The port strips hold the buffers of the ingress ports, the north end strip
holds the AHB-Lite slave and the ties of tile 0's feedthrough inputs, and the
east end strip the ties of tile 3's. The slave's flops and its two
synchronizers are held in the north end strip by a fence that admits other
cells too, since the ties share the strip. The inner strips and the band hold the
rest of the top's logic and the bus repeaters.

Pins
====

An ingress pin lies straight across the port strip from the tile pin it
feeds, on the same layer and track, so each one is a short wire through its
port buffer. Pins on the notch's edges stand 0.1 um back from the edge: the
router takes the notch for an obstruction, and a pin touching it breaks the
metal spacing (DRT-9950 in a trial route).

==================================  =================================  =====  =========================================
Pins                                Edge                               Layer  Place
==================================  =================================  =====  =========================================
enq_*, deq_* of inputs 0 to 7       outer west, beside tiles 0 and 1   M4     across from each tile pin
enq_*, deq_* of inputs 8 to 15      outer south, beside tiles 2 and 3  M3     across from each tile pin
clk                                 notch, west edge                   M4     1 um above the inner corner
rst_n                               notch, south edge                  M5     1 um east of the inner corner
egr_credit, xbar_sel of outputs     notch, west edge                   M4     from 2 um above the corner, 0.192 um
0 to 7                                                                        apart, each output's credit then its
                                                                              five select bits
egr_credit, xbar_sel of outputs     notch, south edge                  M5     from 2 um east of the corner, as above
8 to 15
ahb_*, hclk, hresetn                north edge of the west arm         M5     0.192 um apart, ending 2 um west of the
                                                                              notch, clocks in the middle
scan_en, test_mode, scan_in,        outer west, at the channel         M4     0.192 um apart, centred on the channel
scan_out                            between tiles 0 and 1
==================================  =================================  =====  =========================================

Every port that switches has a buffer between its pin and the logic or block
behind it. Chains 0 to 9 are the partitions' own; chain 10 holds the top's
881 flops on clk and chain 11 its 82 flops on hclk. No chain ends on the first
stage of a synchronizer.

Supply grid
===========

===========  ==========  =====  ===========  ==================================================
Layer        Direction   Width  Pitch (um)   Use
===========  ==========  =====  ===========  ==================================================
M1, M2       horizontal  0.018  0.27         rails of the top's rows
M5, M6       both        0.12,  5.4          over the count RAM only, from its M4 supply bars
                         0.288
M7           vertical    0.288  5.4          rails and the partitions' M6 straps up to M8
M8           horizontal  1.6    10.8         mesh
M9           vertical    1.6    10.8         mesh, fed by the bumps
===========  ==========  =====  ===========  ==================================================

The pitch is that of one VDD and one VSS strap. The rails join M7 by stacked
vias at every crossing. The M7 pairs stand 2.7 um apart, so that every row
piece of 3.0 um or more meets both nets; the first pair is centred on the
west port strip's rows (3.24 um), the narrowest piece. The partitions' M6
straps are their supply pins, met by vias from every M7 strap of the same net
that crosses them. The vias from M6 to M8 are cut at 0.078 um and those from
M8 to M9 at 0.114 um, inside the spacing rules of V6 to V8.

Bumps
-----

The bumps form a checkerboard of VDD and VSS at 32.4 um with 16 um pads, each
centred between a VDD and a VSS strap of M9, kept where the whole pad lies on
the die: 35 VDD and 38 VSS bumps. Each bump feeds the grid at three points,
6 um apart, along the M9 strap of its net under the pad. The grid stage lists
these points (``reports/3_pdn_bumps.toml``) as the sign-off's supply sources;
they move with the outline.

The static drop is shared out as 2% of the supply at the top and 1% inside
each partition. At the typical corner (0.7 V) the top's share is 14 mV, of
which half is given to the spreading in M8 and M9 and half to M7, the vias
and the top's own rails.

The pitch follows from that share. The flat run's power at the typical
corner, by default activity and without a clock tree, is 285 mW, of which
160 mW is the memories' Liberty; with the memories at their stated 114.5 mW
it is 240 mW. A tile draws about 28 mW in memories and 25 mW in logic over
11,445 um2, so the densest region is taken at 5 W/mm2, 7.1 uA/um2 at 0.7 V.
Each of M8 and M9 carries one direction with a sheet resistance of
0.4 ohm/sq x 10.8 / 1.6 = 2.7 ohm/sq. A bump of a checkerboard at pitch p
feeds 2p^2, and the drop at the farthest point of its area is about

  dV = R j a^2 / (2 pi) x (ln(a / (1.77 r)) - 0.5)

with a^2 = 2p^2 and r = 8 um, the half width of the pad over which the feed
points spread. The pitch must be a whole number of strap pitches, so that
each pad sits between a VDD and a VSS strap.

=========  ==========  ========  ==========
Pitch      a (um)      dV (mV)   Share used
=========  ==========  ========  ==========
32.4 um    45.8        4.3       62%
43.2 um    61.1        10.9      156%
=========  ==========  ========  ==========

M7 carries current at most 5.4 um to an M8 strap of its net, which adds about
0.8 mV. The drop has not been analysed on the layout yet.

Placement
=========

The top's cells are placed by wire length alone, with the blocks fixed, and
repaired after placement for slew, wire length and timing at SS. Timing
below is at SS, functional mode, estimated wires and ideal clocks, as the
placement stage reports it.

===================================  =======
Item                                 Count
===================================  =======
synthesized cells (with 963 flops)   4,143
repeaters for slew and length        2,699
port buffers                         1,107
tie cells                            1,640
placed cells, taps aside             9,614
worst setup slack                    187.5 ps
worst hold slack                     12.9 ps
global-route overflow                9,738 tracks on 9,574 gcell edges
===================================  =======

The overflow lies where the buses part in the gaps round the arbiter. Tile
1's own bus and tile 0's bus leave tile 1's south edge as alternate pins, and
in the gap the own bits turn east to the arbiter's north edge while tile 0's
turn west to the band and the arbiter's west edge; tile 2 and tile 3 do the
same in the east gap. The gaps have about 700 horizontal tracks against a
demand of the same order, so the router's result swings between runs of
nearly the same placement (1,435 tracks in ``top-place-3``, 9,738 here) and
spills over the blocks, where M2 to M6 are closed. The cure lies in the tiles'
pin order (Top placement, What is left).

Flat timing
===========

``scripts/flat_timing.tcl`` links each partition's placed netlist under the
top and reads each level's parasitics at its instances. No level has
extracted parasitics yet, so each level's own placement estimate is used,
and the clocks are ideal. Setup is reported at SS and hold at FF, in both
modes. The top's estimate ends at the partitions' pins, which the flat netlist
holds as hierarchical pins, so the two halves of a boundary net are timed
without the join between them.

=======  ======  ===========  ==========
Corner   Mode    Setup (ps)   Hold (ps)
=======  ======  ===========  ==========
SS       func    +112.7       +12.9
SS       shift   +5,512.1     +12.9
FF       func    +392.4       -10.3
FF       shift   +5,670.4     -10.3
=======  ======  ===========  ==========

The worst setup path lies inside tile 2. Every hold miss at FF is at a
memory's data pin inside a tile (50 ps of hold), which the partitions repair
after their clock trees. Across the boundaries:

===============================  ===========  ==========
Paths                            Setup at SS  Hold at FF
                                 (ps)         (ps)
===============================  ===========  ==========
tile 0 to arbiter (through 1)    +802.8       +87.8
tile 1 to arbiter                +802.8       +49.4
tile 2 to arbiter                +719.3       +44.3
tile 3 to arbiter (through 2)    +719.3       +85.0
arbiter to tile 0 (through 1)    +794.2       +98.7
arbiter to tile 1                +794.2       +38.3
arbiter to tile 2                +766.1       +34.9
arbiter to tile 3 (through 2)    +766.1       +88.1
into any tile, worst             +266.0       +0.9
out of any tile, worst           +232.6       +33.6
===============================  ===========  ==========

A bus transfer between partitions arrives 310 to 390 ps after the clock, of
the 1,141 ps available, so the budget of 150 ps on each side and 600 ps of top
wire and feedthrough holds with room for the clock tree and routing.

Sign-off
========

The early run of the sign-off command on the placed DEF of ``top-place-4``
gave SIGNOFF PARTIAL: lock, placement (taps of 9,614 cells), exceptions,
constrained and sdc passed, in both modes at every corner. The other checks
need a routed layout and were not run.
