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

Figures below come from run ``top-route-8`` unless another run is named
(Top placement, and Top clock tree and route, in the runs folder). It stands on
the partitions' routed and filled layouts, their views at SS, TT and FF and
their streams, as their own flow made them at TS_W = 8. Timing rests on
extracted wires at the top and on the partitions' timing views, and every
memory figure on the platform's typical-only views, so memory paths are
estimates.

Flow
====

``make sch_top-route`` builds the top from synthesis to a routed and filled
layout, ``make sch_top-gds`` streams it, ``make sch_top-signoff`` runs the
sign-off command on it and ``make sch_top-flat-timing`` times the routed levels
as one design. Each stage reads the database of the one before, leaves a
database, a DEF and a netlist under ``build/sch_top``, and is made again when
the content of its inputs changes. The partitions' own stages are never run
from here: the top reads the views, databases and streams that their flow
leaves (Nuptse-SCH partitions: floorplans).

==================  ============================  ==========================================================
Stage               Script                        Work
==================  ============================  ==========================================================
1_synth             tools/synth.tcl               the top's own units, the partitions as black boxes by
                                                  their views
2_floorplan         flow/sch_top/floorplan        outline, blocks, count RAM, pins, rows, taps, ties, port
                                                  buffers
3_pdn               flow/sch_top/pdn              supply grid and the bump feed points
4_scan              flow/scan_swap                scan flops for the top's own flops
5_global_place      flow/sch_top/global_place     global placement by wire length
6_stitch            flow/sch_top/scan_stitch      one chain on clk and one on hclk, by location
7_place             flow/sch_top/detail_place     repair of slew, length and timing, legal placement
8_cts               flow/sch_top/cts              trunks, the top's own trees, balance of the branches on
                                                  placement estimates, setup repair
8_hold              flow/sch_top/cts_hold         hold repair at FF alone
9_global_route      flow/sch_top/global_route     global route with no overflow, setup repair on its wires
10_route            flow/sch_top/route            detailed route
11_eco              flow/sch_top/eco              at SS alone: balance of the branches on extracted wires,
                                                  last setup repair
12_hold             flow/sch_top/hold             hold repair on extracted wires at FF alone
13_fill             flow/sch_top/fill             fillers and the router's check, the final database
stream              flow/sch_top/gds.py           the top's stream with each partition's stream merged
==================  ============================  ==========================================================

From the clock tree on, every stage times both modes at SS and FF, one scene
each, with the partitions' views of each corner
(``flow/sch_top/corners.tcl``), except the two hold stages, which read FF
alone, and ``11_eco``, which reads SS alone, as sign-off times each corner. A
session of both corners takes one reference register for each port budget, and
at FF that register's arrival lay up to 30 ps from the mean that sign-off
counts from, so the hold repair padded the ingress ports for misses that
sign-off does not see. ``13_fill`` is the top's final database, as it is the
partitions', and the stream, the views, sign-off, flat timing, the project's
checks and the hand-off read its DEF and netlist. The steps that belong to the
layout tool in use stand with the tools, and the stages call them at named
points (``flow/sch_top/hooks.tcl``). The synthesis and layout tools in use are
listed in ``tools/``.

Outline
=======

The L and the places of the four tiles and the arbiter are fixed numbers
since release 1.0, so that the outline, pins and bumps handed to chip
integration stay as delivered when a partition's netlist changes. They are
given in um in ``flow/sch_top/settings.env``: the die and the core as
polygons (``DIE_AREA``, ``CORE_AREA``) and each block as a box
(``TILE_0_PLACE`` to ``TILE_3_PLACE``, ``ARBITER_PLACE``). The floorplan
stage fails when a block's abstract differs in size from its box or when a
box is off the block's grid. The count RAM, the pins and the rows follow
from these numbers.

The numbers were derived from the partitions' outlines and the strip widths of
the plan. The west arm is, from west to east, a port strip, ``sch_tile_w`` and
an inner strip. The south arm is, from south to north, a port strip,
``sch_tile_s`` and an inner strip. The notch's inner corner lies where the two
inner strips end. The arbiter sits in the corner square against that corner,
and the tiles follow outward from it, each at most a channel from the next.
The box was made square, so the longer arm sets the side and the other arm's
end strip takes up the difference.

Each block is placed on a grid that keeps its pins on the top's tracks. In x
that is 0.432 um (sites of 0.054 um, M3 at 0.036 um and M5 at 0.048 um). In y
it is 2.16 um (rows of 0.27 um and M4 at 0.048 um). M6 comes round with the
rows only every 8.64 um, so ``sch_tile_s`` and the arbiter, which have M6
pins, are placed at the same phase of that period and the top's M6 tracks are
laid at it. The channels therefore come out just under the 12 um allowed.

==================================  =========  ==========================================
Region                              Size (um)  Derivation
==================================  =========  ==========================================
bounding box                        344.790    south arm length, rounded to 0.27 um
notch inner corner                  159.678,   west arm width, south arm height
                                    160.920
west arm width                      159.678    3.456 + 146.178 + 10.044
west port strip                     3.456      3.24 rounded up to 0.432 um
west inner strip                    10.044     10.0 rounded up to the site
north end strip                     12.150     rest of the square box; 6.0 needed
west channel (tile 0 to tile 1)     10.800     at most 12, on the 2.16 um grid
arbiter to tile 1                   11.340     at most 12, on the 2.16 um grid
south arm height                    160.920    4.320 + 146.340 + 10.260
south port strip                    4.320      3.24 rounded up to 2.16 um
south inner strip                   10.260     10.0 rounded up to the row
east end strip                      6.048      6.0 rounded up to the site
south channel (tile 2 to tile 3)    11.934     at most 12, on the 0.108 um grid
arbiter to tile 2                   11.934     at most 12, on the 0.108 um grid
band west of the arbiter            78.624     corner square less the arbiter
band south of the arbiter           73.440     corner square less the arbiter
die area (um2)                      84,843.6
==================================  =========  ==========================================

The plan's 308 um box assumed tiles of 144 x 62 um. The tiles measured
146.178 x 78.300 um (west) and 77.976 x 146.340 um (south) at the RTL
freeze, and 146.178 x 77.760 um and 77.598 x 146.340 um since the port
budgets changed, which took the box from 345.600 to 344.790 um, so each arm
reaches about 31 um further from the corner square than planned, and the port
strips and the wider tile make each arm 6 to 7 um wider. The arbiter is
81.054 x 81.540 um; its east edge stays at the notch's inner corner.

==========  ===================  ===================  ======
Instance    Cell                 Origin (um)          Arm
==========  ===================  ===================  ======
u_tile0     sch_tile_w           3.456, 254.880       west
u_tile1     sch_tile_w           3.456, 166.320       west
u_arb       sch_arb              78.624, 73.440       corner
u_tile2     sch_tile_s           171.612, 4.320       south
u_tile3     sch_tile_s           261.144, 4.320       south
count RAM   fakeregfile_128x64   35.100, 19.440 (MY)  band
==========  ===================  ===================  ======

The outer tile of each arm is the one whose feedthrough inputs are tied off.
The count RAM is mirrored so that its pins, on its left edge, face the logic
toward the corner.

The die is a polygon of six corners, which the layout tools take. The core
leaves one row free along the die's horizontal edges, because a rail lying on
the notch's edge was cut off from the grid.

Rows and strips
===============

Rows fill the L except under and beside the blocks. Rows stand 1 um clear of
a block's sides and 0.54 um clear of its top and bottom, and 1 um clear of
the count RAM on every side. Nearer, the via stacks of the M7 straps at the
rails' ends block the layers on which the blocks' pins are reached, and two
pins on neighbouring tracks that must both turn there break the cut spacing
(Top clock tree and route, in the runs folder). The two gaps between the
arbiter and tiles 1 and 2 have no rows, nor the port strips beside them:
the gaps carry the request, accept and grant buses where they turn toward the
arbiter's edges, and a cell there costs tracks that the turn needs.

The port strips hold the buffers of the ingress ports, the north end strip
holds the AHB-Lite slave and the ties of tile 0's feedthrough inputs, and the
east end strip the ties of tile 3's. The slave's flops and its two
synchronizers are fenced in the north end strip during global placement; the
fence then goes, so that repair buffers and the hclk tree can stand there
too. The inner strips and the band hold the rest of the top's logic and the
bus repeaters.

Each tie of an outer tile stands in the row beyond the edge its pin is on,
in pin order, fixed and under dont_touch: the feedthrough inputs' ties in the
end strips, and the grant feedthrough inputs' ties, on the bus edge, in the
channels. The placer keeps every cell outside the slave's group out of its
fence, and the repair copies ties that it finds too far from their pins, so
placed ties had drifted into the inner strip, 700 of them.

Pins
====

An ingress pin lies straight across the port strip from the tile pin it
feeds, on the same layer and track, so each one is a short wire through its
port buffer. Pins on the notch's edges stand 0.1 um back from the edge: the
router takes the notch for an obstruction, and a pin touching it broke the
metal spacing in a trial route.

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
M8           horizontal  1.6    5.4          mesh
M9           vertical    1.6    5.4          mesh, fed by the bumps
===========  ==========  =====  ===========  ==================================================

The pitch is that of one VDD and one VSS strap. The rails join M7 by stacked
vias at every crossing. The M7 pairs stand 2.7 um apart, so that every row
piece of 3.0 um or more meets both nets; the first pair is centred on the
west port strip's rows (3.24 um), the narrowest piece. The partitions' M6
straps are their supply pins, met by vias from every M7 strap of the same net
that crosses them. The vias from M6 to M8 are cut at 0.078 um and those from
M8 to M9 at 0.114 um, inside the spacing rules of V6 to V8. On M8 and M9 the
straps of the two nets alternate every 2.7 um and stand 1.1 um apart, above
the 1.0 um that the rules ask between wide shapes. The rules cap a strap at
2.0 um.

Bumps
-----

The bumps form a checkerboard of VDD and VSS at 27.0 um (five strap pitches)
with 16 um pads. The 13 columns run from x = 10.8 um to 334.8 um, each centred
between a VDD and a VSS strap of M9. The 13 rows run from y = 12.42 um to
336.42 um, so that the three feed points on each strap lie on it, since the
M9 straps end 6.22 um from the die's edges. A bump is kept where its pad
lies clear of the notch, which left 60 VDD and 60 VSS bumps on the 345.600 um
box. On the 344.790 um box the VSS straps of the north edge end 5.4 um
lower, so the three VSS bumps of the top row (x = 36.45, 90.45 and 144.45 um) lose their
feed points, and 60 VDD and 57 VSS bumps remain. Each bump feeds
every M9 strap of its net under its pad (three) at three points 6 um apart.
The grid stage lists these points (``reports/3_pdn_bumps.toml``), and the
top's sign-off configuration takes them as its supply sources (``make
sch_top-bumps``; ``make bumps`` fails where the two differ).

The static drop is shared out as 2.2% of the supply in the top's grid and 0.8%
inside each partition, 3% per rail in all. A tile draws about 68.4 mW over
11,445 um2, 6.0 W/mm2 or 8.5 uA/um2 at 0.7 V, so a bump of the 27.0 um
checkerboard (1,458 um2 of die per net) carries about 12 mA. Near the bump
that current runs in the few straps under the pad, whose resistance the sheet
estimate of a continuous plane leaves out. The first grid, with 1.6 um straps
every 10.8 um per net and bumps at 32.4 um, carried half of a bump's 18 mA
through one M9 strap and one M8 strap, 2.7 ohm over the first 10.8 um of each,
and read 7.66% in the flat analysis of the routed levels against 0.7% in the
sheet estimate. Halving the strap pitch puts three straps of the net under
each pad, and the closer bumps bring the arms' ends, which the 32.4 um array
left 35 to 40 um short, within 11 um of a bump row or column.

The project's flat analysis of the routed levels (Nuptse-SCH: the project's
checks, Flat static drop) reads the top's share and each partition copy's
drop:

=========================================  ================  ================  ======
Run                                        VDD               VSS               Limit
=========================================  ================  ================  ======
10.8 um straps, 32.4 um bumps, worst       53.60 mV (7.66%)  50.10 mV (7.16%)  3%
10.8 um straps, 32.4 um bumps, top share   48.35 mV (6.91%)  45.97 mV (6.57%)  2.2%
5.4 um straps, 32.4 um bumps, worst        12.30 mV (1.76%)  16.70 mV (2.38%)  3%
5.4 um straps, 32.4 um bumps, top share    11.19 mV (1.60%)  10.81 mV (1.54%)  2.2%
5.4 um straps (1.7 um), 27.0 um, worst     12.00 mV (1.71%)  14.00 mV (1.99%)  3%
5.4 um straps (1.7 um), 27.0 um, share     10.75 mV (1.54%)  8.36 mV (1.19%)   2.2%
5.4 um straps, 27.0 um bumps, worst        11.20 mV (1.59%)  13.90 mV (1.99%)  3%
5.4 um straps, 27.0 um bumps, top share    10.89 mV (1.56%)  8.29 mV (1.19%)   2.2%
=========================================  ================  ================  ======

The rows before the last are trial builds of the top on the same partitions;
the last is the grid as built (run ``clean-2``).

The sign-off command's static analysis counts each partition with its own
run's power and sinks it at the nodes of the partition's M6 supply straps
nearest the instance's centre, one column of 29 nodes in a west tile,
instead of along its straps. With the first grid it read 5.40% on VDD at the
centre of tile 0, less than the flat analysis, because it also drew tile 3's
current at that tile's centre, far from the east end that lacked bumps. With
the grid as built it reads 2.08% on VDD (14.5 mV), again at the centre of tile 0, where
the flat analysis reads the tile's pins at 6.00 mV (0.86%).

Placement
=========

The top's cells are placed by wire length alone, with the blocks fixed, and
repaired after placement for slew, wire length and timing at SS. The repair
buffers no net against crosstalk into or over the partitions, which no limit
asks for and which had cost 4,400 buffers on the bus. Timing at placement is
at SS, functional mode, estimated wires and ideal clocks at the top.

===================================  ===================
Item                                 top-place-8
===================================  ===================
synthesized cells (with 963 flops)   4,163
placed cells, taps aside             7,744
worst setup slack                    +208.9 ps
worst hold slack                     +35.8 ps
global-route overflow                0
global-route wire length             293,934 um
===================================  ===================

With the tiles' own bus bits on the half of the bus edge over the arbiter and
the carried bits on the other half, the buses part inside the tiles, and the
gaps round the arbiter no longer overflow (9,346 tracks on the old pin order;
Top placement, The tiles' pin spans).

Clock tree
==========

``clk`` enters at the notch's inner corner. A root buffer at the foot of the
west inner strip, above the gap to the arbiter, drives a trunk buffer for each
arm, a tap for the top's own tree, and a buffer beside the arbiter's clock
pin. Each arm's trunk runs down its inner strip to a buffer beside each
tile's clock pin. The tree builder then builds the top's own trees on the
tap's net, on the nets behind the two clock gates of the crossbar selects,
and on ``hclk`` in the north end strip, and leaves the trunk alone. The
gates are then fed from the root's net, ahead of the tap, since their trees
are built apart and would add their own depth to the tap's.

Count RAM clocks
----------------

The count RAM's read and write clocks each pass a clock gate of its wrapper
(Nuptse-SCH specification, Served-cell counters). Both gates also hang on the
root's net, ahead of the tap and its tree, but stay out of the balance below,
so the RAM is clocked a tap and a tree ahead of the top's registers that
launch its inputs: about 145 ps at SS and 68 ps at FF in the balance report.
That meets the RAM's 50 ps of input hold at FF without hold buffers, where
release 1.1, which clocked it with the registers, held 138 of them. Setup
into the RAM keeps several hundred picoseconds, since its inputs come from
registers of the top and its word is read back a cycle later.

The branches are then balanced on placement estimates. A partition's
registers see the clock at its pin plus its own insertion delay, which the
tree builder does not read from the views, so the flow adds delay buffers in
front of each early branch until it lands within 5 ps
(``CTS_BALANCE_TOLERANCE``) of the latest branch at the start. A partition's
insertion is taken as the midpoint between the mean clock arrival at its input
ports' registers and the mean at its output ports' registers, over the ports
that meet another partition (the request, grant and accept buses), which the
view stage of each partition writes beside each timing view with the clock
pin driven by the top's branch buffer (Nuptse-SCH partitions: floorplans,
Views for the top). A path across a boundary runs from one partition's output
registers to another's input registers, so a branch on that midpoint gives
the paths of both directions the same skew. The midpoint between the
earliest and the latest port register, taken in release 1.2's run
``clean-7``, followed two outliers: it read -66.2 ps at SS from the arbiter to
tile 3 and -35.7 ps back, in flat timing. The shortest clock tree path of the
view, taken before that, lay within 25 ps of all the registers' mean arrival
but not of the port registers', and left -63.4 ps of skew at SS from the
arbiter's grant registers to tile 3's accept registers in flat timing. The
delay buffer is a BUFx2 at SLVT (``CTS_DELAY_BUFFER``), so that
the balance on the routed top can step each one by its Vt in both
directions.

==============================  ==============  ==========  ==========
Branch                          Port registers  SS (ps)     FF (ps)
                                in the view,
                                SS (ps)
==============================  ==============  ==========  ==========
top's own registers                             307.8       179.8
behind the capture gate                         312.4       176.1
behind the select gate                          301.5       170.6
u_tile0                         161.2 to 186.2  308.5       200.6
u_tile1                         161.2 to 186.2  297.3       190.8
u_tile2                         171.7 to 183.1  303.5       200.0
u_tile3                         171.7 to 183.1  318.7       213.1
u_arb                           145.8 to 164.9  314.0       195.1
==============================  ==============  ==========  ==========

The figures are those of the balance report of run ``closure-5`` (32 delay
buffers). The partitions' branches spread over 21 ps at SS although the
tolerance is 5 ps. The target is the latest branch at the start (tile 3,
302.3 ps), and a delay buffer with its wire adds about 20 ps, more than the
tolerance: after the first round tile 3 read 296.4 ps, 5.9 ps under the
target, and its buffer took it to 318.7 ps, while tile 1 stayed at 297.3 ps.
The estimates also differ from the routed wires. After routing, tile 3's
branch came out about 16 ps early against the arbiter's, where this balance
had estimated it 4.7 ps late (Least delays at the boundaries, and one corner
a repair, in the runs folder). The branches are therefore balanced again on
the routed top in steps finer than a delay buffer (Balance on the routed
top). At FF the tiles' insertion shrinks less than the top's own tree, and
the spread is 42.5 ps.

After the tree the constraints are read again with the tree built, so the
port budgets count from the top registers' mean arrival, and setup is
repaired with 20 ps of margin (``CTS_SETUP_MARGIN``). Hold is repaired in the
next stage, ``8_hold``, at FF alone with 8 ps of margin
(``CTS_HOLD_MARGIN``, 15 ps up to release 1.1), and again on the routed top
with 6 ps (``ROUTE_HOLD_MARGIN``), 5 ps and the measured difference to
sign-off (Nuptse-SCH specification, Timing margins). The bus nets that join
two partitions keep their wire
alone: a hold buffer on one would stand in an inner strip and drag its wire
over a block, where only M7 is free, so hold between partitions is the
balance of their clocks and their own port budgets. In run ``top-route-8``,
when hold was repaired in the session of both corners, the repair at the
tree added 1,149 buffers, most on the ingress ports and on the paths into
the tiles' grant and configuration inputs. In run ``clean-5``, ``8_hold`` adds
1,111 hold buffers at FF alone.

Routing
=======

Signals use M2 to M7, with M1 for the cells' pins only. M8 and M9 are the
grid's. The global route has no overflow, and the setup repair on its wires
changes almost nothing. Hold waits for the extracted wires. ``10_route``
routes in detail and leaves no violation. ``11_eco`` balances the branches
again and makes the last setup repair, at SS alone with 15 ps of margin
(``ROUTE_SETUP_MARGIN``), and ``12_hold`` repairs hold on extracted wires at
FF alone with 5 ps of margin (``ROUTE_HOLD_MARGIN``). Both repairs are the
router's own routed repair, called at the hook points ``routed_setup`` and
``routed_hold``, and route what they change.

A port budget counts from the register nearest the mean clock arrival that
the constraints find when they are read, and sign-off reads them on its
extracted wires. The top's routed stages therefore read their constraints
again once the wires are extracted, as the partitions' do. Read before
extraction, the reference register of the top's inputs stood about 5 ps off
sign-off's at FF, and in run ``clean-8`` the flow read +6.1 ps of hold on the
enqueue ports where sign-off read +1.0 ps. On the right reference the repair
has some 20 ps to add at FF on each enqueue path, so the hold cells HB1xp67
to HB4xp67 are freed for it (``HOLD_CELLS``). The repair's session of FF
cannot see slew at SS, and in run ``clean-9`` it had made an input buffer on
the 18.8 fF wire from ``scan_in[1]`` to tile 0 an HB1xp67, which broke the
slew limit at SS (0.362 ns against 0.320). A buffer on a net over 12 fF
therefore keeps its cell through the repair (``HOLD_GUARD_CAP``); in run
``meco-1`` the guard held 558 buffers. The attempts are in the run record
Top hold margin at FF.

``13_fill`` then fills every gap of the rows with fillers of both Vts and
runs the router's check, whose count of violations it writes with the count
of hold buffers (``reports/13_fill_checks.rpt``). Each stage from
``10_route`` on extracts its wires with the platform's rules and reads them
for timing through a SPEF beside its database.

The count RAM is placed from a run-time copy of its abstract whose M4
obstruction covers the whole macro, as the tiles' memories' abstracts do. The
platform's leaves a 0.1 um strip free at each side, where the router put its
vias on the pins and broke the spacing to the ends of the M4 supply bars, 24
nm away, 465 times. The sign-off configuration names the same copy.

=========================================  ===============
Item (top-route-8)                         Figure
=========================================  ===============
router violations                          0
cells, taps and fillers aside              9,422
logic, flops, ties                         3,145, 963, 1,647
port buffers, repairs, clock, hold         1,101, 888, 98, 1,580
area with the blocks (um2)                 53,849
vias                                       108,709
worst setup, func, SS                      +168.9 ps
worst hold, func, FF                       +12.6 ps
worst setup, shift, SS                     +5,588.9 ps
worst hold, shift, FF                      +12.6 ps
=========================================  ===============

In ``top-route-8``, of the 1,580 hold buffers, 1,149 come from the clock tree
stage and the rest from the repair on extracted wires. The route stage's clock
latency at SS runs from 99.4 ps at tile 3's pin to 306.9 ps at the top's
latest register.

Run ``clean-5``, on the stages above: no router violation, 9,795 cells
(taps aside), 2,176 hold buffers in ``13_fill`` (1,111 from ``8_hold``,
959 from ``12_hold``, the rest from the setup repairs, which insert a few
as well), and at ``13_fill`` +137.5 ps of setup at SS and +12.0 ps of hold
at FF, against 2,592 hold buffers in run ``clean-3`` (Top's repairs by
corner, in the runs folder).

Balance on the routed top
=========================

``11_eco`` balances the branches again on the routed top, with its wires
extracted, in a session of SS alone. The branches are those of the tree
stage: each partition, as its clock pin's arrival plus the midpoint of its
port registers from its SS view, the top's own registers behind the tap, and
the registers behind each clock gate, sampled to at most 64 of each group. A
branch's own cells are the buffer at its head (a gate's branch has none) and
the delay buffers in front of that head.

The target is the latest of the branches' earliest latencies, each taken with
every cell of the branch's own at SLVT. No branch is then asked to come
earlier than its own cells at SLVT allow, and an early branch can be brought
up to the target by Vt steps or a delay buffer. Each branch takes Vt steps of
its own cells, one cell at a time and each the step that lands it nearest the
target, until it lies within 2 ps (``ROUTED_BALANCE_TOLERANCE``) or no step
helps. A step moves a branch by a few ps and keeps the footprint and the
wires. A branch that the steps leave outside the tolerance takes the one
change that lands it nearest the target: a delay cell more beside its head,
one of its delay cells fewer, or one of its delay cells swapped for another.
The cells are those of ``ROUTED_BALANCE_DELAY_CELLS``: the delay buffer
(BUFx2) and the hold cells HB1xp67 and HB2xp67, each at LVT and SLVT, whose
delays in the trunk (20.9 to 41.5 ps at SS in run ``skew-9``) are read by
swapping one delay buffer of the trunk to each. A swap is timed in place,
on the branch's own cell and load; timed by the menu's delays, a swap in
run ``skew-11`` that was to move tile 3 by +6.6 ps moved it by +13 ps, the
next round swapped it back, and the balance ended with tile 3 7.1 ps late.
The new and swapped cells alone are placed, their nets are routed again, the
wires are extracted again and the Vt steps follow, in at most three rounds
(``ROUTED_BALANCE_ROUNDS``). With the delay buffer at its two
Vts alone and two rounds, run ``clean-7`` left tile 3 6.6 ps early: it came
out of routing 29 ps early, took a buffer of 27.6 ps, and a second one
overshot. The trunk is freed of dont_touch for this balance alone, and the
hold cells are barred again after it.

Hold at SS is met in the same session, after the last setup repair: no later
stage of the top times SS. The count RAM's read clock runs about 146 ps ahead
of the top's registers at SS (Count RAM clocks, above), and its read data
reached them with -0.2 ps of hold there once the branches were balanced as
above. The router's own hold repair at SS padded those paths with four
buffers or more each (350 for 49 endpoints at a margin of 3 ps, 328 for 14 at
1 ps), so the stage puts one hold cell (``ROUTE_SLOW_HOLD_CELL``, HB1xp67 at
LVT) in front of each endpoint whose hold at SS lies below 3 ps
(``ROUTE_SLOW_HOLD_MARGIN``): 48 cells in run ``skew-9``, all in front of
the count words' registers, after which flat timing read +3.0 ps of hold at
SS, and 60 in run ``clean-8``, whose flat timing reads +12.3 ps there.

=====================================  ===================================================
Report                                 Content
=====================================  ===================================================
``reports/11_eco_balance_start.rpt``   each branch's latency at SS before the balance
``reports/11_eco_balance.rpt``         the target, the number of Vt steps and of delay
                                       cells added, swapped and removed, and each
                                       branch's latency at SS after the balance
=====================================  ===================================================

``measure-skew`` reads ``11_eco_balance.rpt`` (Nuptse-SCH: the project's
checks, Skew across the partitions). Run ``clean-5``, target 303.6 ps, 7 Vt steps and
one delay buffer added (tile 3):

============================  ===========  ===========
Branch                        Before (ps)  After (ps)
============================  ===========  ===========
u_tile0                       298.1        304.6
u_tile1                       306.8        303.2
u_tile2                       294.7        299.1
u_tile3                       287.8        303.3
u_arb                         297.8        301.9
u_xbar.u_gate_capture.u_icg   300.8        303.7
u_xbar.u_gate_xbar.u_icg      299.7        303.5
top                           308.0        303.6
============================  ===========  ===========

Run ``clean-8`` (release 1.2), target 327.0 ps, 9 Vt steps and one delay
cell swapped (tile 3's, from BUFx2 at LVT to HB1xp67 at SLVT):

============================  ===========  ===========
Branch                        Before (ps)  After (ps)
============================  ===========  ===========
u_tile0                       321.9        327.2
u_tile1                       330.8        327.0
u_tile2                       324.6        328.2
u_tile3                       315.5        328.0
u_arb                         316.6        325.7
u_xbar.u_gate_capture.u_icg   323.2        326.8
u_xbar.u_gate_xbar.u_icg      323.5        327.2
top                           321.6        326.7
============================  ===========  ===========

Stream
======

``flow/sch_top/gds.py`` reads the filled DEF (``13_fill.def``) with the
platform's KLayout layer map and the LEF views, with every cell as an
instance, then reads the cell libraries' streams and each partition's stream,
whose cells fill the instances of the same name. The top's own generated vias
take its name first, since a partition's stream can hold a via of the same
name with other rows of cuts, and each partition is merged exactly as it was
streamed. The count RAM has no layout, so it stays an empty cell, which the
sign-off command takes as a black box by its LEF.

Sign-off
========

The sign-off command's whole run on the top of ``clean-2`` (Clean rebuild, in
the runs folder) passes every check but the static drop, which reads 2.08% on
VDD against the top's share of 2% at the time (2.2% since), with each
partition's current sunk at one column of its supply straps (Supply grid,
above), and stands open with that cause and the flat analysis in its place.
The levels check passes on the partitions' own runs on the streams that the
top merges. DRC of the merged stream and LVS pass. Setup at SS is +160.1 ps
and hold at FF +13.2 ps, both modes, with the clock skew at 38.0 ps and the
port skew at 17.0 ps over the top's own registers.

Flat timing
===========

``scripts/flat_timing.tcl`` links each partition's routed netlist under the
top and reads each level's extracted parasitics at its instances, with the
clocks propagated through the top's tree and the partitions' own. Port
budgets then count from the mean arrival over every register of the flat
design. Setup is reported at SS and hold at FF, in both modes.
``scripts/flat_slack.py`` then reads the worst setup and hold slack of SS and
FF in both modes from the report, and fails the rule where one is negative
or missing; the report is then renamed ``flat_timing.failed.rpt``. Run
``clean-2``:

=======  ======  ===========  ==========
Corner   Mode    Setup (ps)   Hold (ps)
=======  ======  ===========  ==========
SS       func    +120.7       +24.8
SS       shift   +5,545.2     +24.8
FF       func    +390.2       +2.3
FF       shift   +5,738.4     +2.3
=======  ======  ===========  ==========

The worst hold at FF runs from the top's crossbar select register to its
``xbar_sel`` port. Across the boundaries, in functional mode (run
``top-route-8``, before the last hold stage of ``sch_tile_s``):

===============================  ===========  ==========
Paths                            Setup at SS  Hold at FF
                                 (ps)         (ps)
===============================  ===========  ==========
tile 0 to arbiter (through 1)    +620.0       +111.4
tile 1 to arbiter                +620.0       +41.5
tile 2 to arbiter                +667.9       +54.8
tile 3 to arbiter (through 2)    +667.9       +118.9
arbiter to tile 0 (through 1)    +663.3       +110.3
arbiter to tile 1                +663.3       +48.7
arbiter to tile 2                +607.1       +34.8
arbiter to tile 3 (through 2)    +607.1       +109.4
into any tile, worst             +188.3       +15.0
out of any tile, worst           +310.2       +41.5
===============================  ===========  ==========

At the registers of the worst paths across each boundary in ``clean-2``,
the clock arrives at SS at 265 to 318 ps in the arbiter and 252 to 309 ps in
the tiles, and at FF at 163 to 207 ps. The skew between the two ends of such
a path reaches -63.4 ps at SS, from the arbiter's grant registers (315.4 ps)
to tile 3's accept registers (252.0 ps), beyond the 58.8 ps that the
project's check allows. That path has about 607 ps of setup slack. The
balance of the partitions' pins holds within 12 ps, and the rest of the
spread lies inside the partitions' own trees: 56 ps from the arbiter's input
to its output registers and 47 ps across a tile's.

Each partition now balances its port registers on its own mean arrival
(Nuptse-SCH partitions: floorplans, Port registers' balance), and the top
balances its branches again on the routed top (Balance on the routed top).
With both, flat timing of run ``clean-5`` on the top's ``13_fill`` reads
+121.8 ps of setup at SS and +10.1 ps of hold at FF in both modes, and the
worst skew across a boundary at SS is -49.1 ps, from the arbiter (330.8 ps)
to tile 0 (281.7 ps), within the 58.8 ps.
