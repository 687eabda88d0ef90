==================================
Nuptse-SCH partitions: floorplans
==================================

The scheduler is hardened as three partitions below the top: ``sch_tile_w``
(tiles 0 and 1, west arm), ``sch_tile_s`` (tiles 2 and 3, south arm) and
``sch_arb`` (the arbiter at the inner corner). Each is synthesized, floorplanned
and placed on its own, in ASAP7 at the slow corner, from the same constraints
that sign-off reads. Figures come from the runs named beside them, which the
table of runs in ``runs/`` lists. The synthesis, layout and equivalence tools
in use are listed in ``tools/``.

Flow
====

``make LEVEL-place`` runs the stages below for one level, each from the
database of the one before, with a database and a DEF saved after each under
``build/LEVEL/``. A stage is redone when the content of its inputs changes
(scripts, settings, constraints, RTL or the database it starts from).

===============  ======================  ========================================================
Stage            Script                  Work
===============  ======================  ========================================================
1_synth          (synthesis)             netlist at the slow corner, LVT and SLVT
2_floorplan      ``floorplan.tcl``       outline and core from the settings, utilization report,
                                         memories and pins by the level's
                                         ``flow/LEVEL/floorplan.tcl``, halos and taps
3_pdn            ``pdn.tcl``             power grid up to M6, supply pins on M6
4_scan           ``scan_swap.tcl``       every flop to its scan twin, shift enable on
                                         ``scan_en``
5_global_place   ``global_place.tcl``    timing-driven global placement; spare cells (arbiter)
6_stitch         ``scan_stitch.tcl``     two chains per partition, stitched by location
7_place          ``detail_place.tcl``    design repair (``scan_en`` tree), detailed placement,
                                         setup repair, detailed placement
8_cts            ``cts.tcl``             port buffers, clock tree, port registers' balance,
                                         port budgets on the built tree, setup repair at SS
                                         and FF
8_hold           ``cts_hold.tcl``        hold repair at FF alone
9_global_route   ``global_route.tcl``    global route, repair on its wires, incremental route
10_route         ``detail_route.tcl``    detailed route, timing on extracted wires
11_eco           ``eco.tcl``             port registers' balance by Vt, last setup repair on
                                         extracted wires, at SS alone
12_hold          ``hold.tcl``            last hold repair on extracted wires, at FF alone
13_fill          ``fill.tcl``            hold repair at SS alone, fillers in every gap of the
                                         rows, router's check
14_final.gds     ``gds.py``              GDS stream of the filled DEF with the cells' layouts
views            ``views.tcl``           abstract LEF and timing views at SS, TT and FF
===============  ======================  ========================================================

From stage 8 on, every stage times both modes (``func`` and ``shift``) at
SS and FF, one scene each, in one session, except the two hold stages, which
time FF alone, and ``11_eco`` and ``13_fill``, which time SS alone (see Port
budgets). From
``10_route`` on, the extracted wires are read for timing through a SPEF
beside each stage's database. ``make LEVEL-route``, ``LEVEL-gds``,
``LEVEL-views`` and ``LEVEL-signoff`` take a level on to its filled layout,
its GDS, its views and a whole sign-off run, and ``make route``, ``gds``,
``views`` and ``signoff`` do so for all three. Every level routes signals on
M2 to M6. The settings of each level, grouped by
stage, are in ``flow/LEVEL/settings.env``. ``make ci-flow`` runs ``sch_tile_w``
through stage 6, fails on an unconstrained endpoint, a constraint that names
nothing, an illegal macro or an open supply (``flow/checks.tcl``), and then
proves the stitched netlist equal to the RTL in functional mode.
``make check-floorplan`` holds each placed DEF to its settings
(``scripts/check_floorplan.py``), and ``make early`` runs the sign-off
command's early checks on each, and on the top's constraints with a netlist
of the top in which the partitions are black boxes. ``make ci`` runs the
project's tests and all of these (README, Building and testing). ``make congestion``
and ``make ir`` report a global route and the static drop of each placed
level. The thread count of every run is ``THREADS`` (4 unless given).

Synthesis
=========

Each level is synthesized on its own from its RTL and its functional
constraints, at the slow corner (SS, 0.63 V, 100 C), with registers kept by
name and polarity so that the layout can be proved against the RTL register by
register. The counts include the 16 memories of a tile; both tile variants
give the same netlist.

==========  =====  =======  =========  ==========  =======  ==============
Level       TS_W   Cells    Registers  Area (um2)  Plan     Run
==========  =====  =======  =========  ==========  =======  ==============
sch_tile    10     22,405   4,776      5,408.7     20,000   place-tsw10
sch_arb     10     20,993   5,153      3,065.1     24,000   place-tsw10
sch_tile    8      20,933   4,494      5,208.1              place-tsw8-3
sch_arb     8      18,640   4,513      2,694.4              place-tsw8-3
==========  =====  =======  =========  ==========  =======  ==============

At TS_W = 10 the tile came out 12% over its planned size and the arbiter 13%
under it. With the top, the placed levels held 127,769 cells against the
planned 114,000, and TS_W was set to 8 (Timestamp width from measured counts,
in the runs folder). SLVT cells are 6.9% of the tile's netlist and 3.5% of
the arbiter's at TS_W = 8.

Outlines
========

The outlines are fixed numbers since release 1.0. Each level's die and core
are given in um in its settings (``DIE_AREA`` and ``CORE_AREA``), so that
the abstracts and pins handed to chip integration, and with them the top's
outline and bumps, stay as delivered when synthesis changes. The die adds 1.08 um all round the core, which is 20
sites, 4 rows and 30 M1 tracks, so the rows and tracks of the core stay in
step with the die's origin. The core is a whole number of sites (0.054 um)
and an even number of rows (0.27 um).

==========  =================  =================  =============  =======
Level       Die (um)           Core (um)          Utilization    Limit
                                                  (release 1.0)
==========  =================  =================  =============  =======
sch_tile_w  146.178 x 77.760   144.018 x 75.600   51.9%          70%
sch_tile_s  77.598 x 146.340   75.438 x 144.180   51.9%          70%
sch_arb     81.054 x 81.540    78.894 x 79.380    47.7%          66%
==========  =================  =================  =============  =======

Utilization is a reported figure. It is cell area plus macro area over core
area, with every flop of the netlist counted as its scan flop (SDFH for
DFFHQN, same drive and Vt), and the floorplan stage writes it to
``reports/2_floorplan_area.rpt``. The stage fails only when it exceeds the
level's limit (``MAX_UTILIZATION``), since the netlist would then not fit the
outline. ``make check-floorplan`` holds each placed level to the same limit
and to its die.

The numbers were derived from the synthesized netlist at the starting
utilization of 52% in the tiles and 48% in the arbiter. The tiles keep the
long side that the arm gives them: the west arm is 154 um wide, of which the
inner strip takes 10 um, so ``sch_tile_w`` is 144 um wide and ``sch_tile_s``
144 um tall, and the other side followed from the area. The arbiter is
square.

Run ``place-tsw8-3`` (TS_W = 8):

===========  ==========  ===========  ===========  ==========  =====================  ==========
Level        Scan cells  Macros       Target       Core area   Core (um)              Utilization
             (um2)       (um2)        utilization  (um2)                              at floorplan
===========  ==========  ===========  ===========  ==========  =====================  ==========
sch_tile_w   3,278.3     2,396.1      52%          10,965.5    144.018 x 76.140       51.7%
sch_tile_s   3,278.3     2,396.1      52%          10,931.2    75.816 x 144.180       51.9%
sch_arb      3,023.4     0            48%          6,301.2     79.380 x 79.380        48.0%
===========  ==========  ===========  ===========  ==========  =====================  ==========

For ``sch_tile_w`` the core needs (3,278.3 + 2,396.1) / 0.52 = 10,912 um2; at
144.018 um wide that is 75.77 um, rounded up to 282 rows (76.14 um). The
macro area is 4 x 375.1 (link RAMs) + 8 x 68.1 (flow RAMs) + 4 x 87.8 (list
RAMs) = 2,396.1 um2. The plan's 144 x 62 um assumed about 2,250 um2 of cells,
against 3,278 um2 measured with scan, so the tile is 14 um deeper and the arm
14 um longer per tile than planned.

At TS_W = 10 (run ``place-tsw10``) the same rules gave 144.018 x 78.840 um for
``sch_tile_w``, 78.786 x 144.180 um for ``sch_tile_s`` and 84.672 x 84.780 um
for ``sch_arb``.

After the RTL freeze the least delays at the partition boundaries took 0.8%
off the tiles' synthesized area, and at the same utilization their outlines
came out one row smaller (Nuptse-SCH specification, RTL freeze). Those are
the outlines of release 1.0 in the table above.

sch_tile_w
==========

Data flows from the ingress managers at the west edge to the bus edge at the
south, where tile 1 faces the arbiter. The memories sit along the far (north)
edge, away from the bus.

Memories
--------

Each input has a group of four memories. Its link RAM (8.93 x 42.0 um) is
mirrored (MY) so that its pins, on the macro's left edge in R0, face east.
Across a 3.0 um pin channel stands a stack: the list RAM (14.63 x 6.0 um, R0,
pins west) on top, and below it, 1.08 um lower, the two flow RAMs
(6.08 x 11.2 um each), the western one mirrored and the eastern one in R0, so
that they face each other across a 2.47 um channel that opens south into the
logic. A group is 8.93 + 3.0 + 14.63 = 26.56 um wide, the groups stand back to
back 1.08 um apart, and the row of four (109.5 um) is centred, leaving about
17 um of logic at each end. The stack reaches 18.28 um below the north edge,
the link RAMs 42.0 um, so 34 um of rows run under the links.

Rows are cut 1.0 um around every macro (the halo), and row pieces narrower
than 3.0 um are dropped, so the pin channels and the gaps between backs hold
no cells. No macro is turned by 90 degrees, which ASAP7 does not allow.

Pins
----

================  =======  ======  =====================================================
Edge              Layers   Pins    Ports
================  =======  ======  =====================================================
south (bus)       M3, M5   1,576   own request, accept outputs and grant inputs (east),
                                   ft_*_out and ft_gnt_valid_in (west)
north (far)       M5       788     ft_req_*_in, ft_acc_*_in, ft_gnt_valid_out
west (ingress)    M4       228     enq_*, deq_*, input 0 to the north, 0.144 um apart
east (inner)      M4       41      clk (in the middle), rst_n, cell_start, cfg_*,
                                   scan_*, test_mode, 0.192 um apart
supply            M6       2       VDD and VSS straps
================  =======  ======  =====================================================

The bus edge holds two spans of 788 pins each (the bus at TS_W = 8), in bit
order with input 0 to the west, as on the arbiter's north edge. The tile's
own pins (requests, accepts and grant inputs) take the east span, which lies
over the arbiter once the tile stands as tile 1, and the feedthrough partners
(``ft_*_out``, ``ft_gnt_valid_in``) take the west span, over the band west
of the arbiter. The far partners (``ft_*_in``, ``ft_gnt_valid_out``) stand on
the north edge at the offsets of the own pins, so tile 0's own pins meet
tile 1's far pins straight across the channel between them. The feedthrough
therefore enters over the memories on M5, shifts about 73 um west inside the
tile and leaves on the bus edge's west span.

In each span the pins lie on M5 tracks spread evenly between the edge's
middle (2.0 um clear of it) and 1.0 um from its end, stepping past the M5
straps. Every other pin is moved to the nearest M3 track, so the bus edge
alternates between M5 and M3. The far pins are all on M5, which crosses the
memories; an own pin on M3 meets its far partner with a layer change and an
offset of at most 0.018 um.

==============  ===========================  ==================  ========
Span            Ports                        Offset (um)         Layers
==============  ===========================  ==================  ========
south, east     own pins                     75.13 to 145.16     M5, M3
south, west     feedthrough partners         1.02 to 71.04       M5, M3
north, east     far partners                 75.13 to 145.16     M5
==============  ===========================  ==================  ========

With the old order, own and carried bits alternated along the bus edge and
parted only in the 12 um gaps round the arbiter, where the top's trial global
route overflowed (Tile bus pin spans, in the runs folder).

sch_tile_s
==========

The same data flow turned by 90 degrees: ingress at the south edge, the bus at
the west edge where tile 2 faces the arbiter, the memories at the far (east)
edge, control at the north edge toward the inner strip. ASAP7 macros cannot be
rotated, so the arrangement is this variant's own: four 42 um link RAMs do not
fit one 144 um column, so the memories stand in two columns along the east
edge.

Memories
--------

The outer column is flush with the core's east edge and the inner column
stands 4.0 um (the column pin channel) to its west; each column is 14.63 um
wide, the width of a list RAM. Each column holds one input's group at its
north end and one at its south end (inputs 0 and 1 in the inner column, 2 and
3 in the outer). From the end inwards a group is its link RAM, then its list
RAM, then its two flow RAMs facing each other across the 2.47 um channel as in
``sch_tile_w``; that channel opens into the 21 um gap between the two groups
of a column. All pins face west: the inner column's into the logic, the outer
column's into the column channel, along which they reach the middle gap. Each
group is 42.0 + 1.08 + 6.0 + 1.08 + 11.2 = 61.36 um tall.

Pins
----

================  =======  ======  =====================================================
Edge              Layers   Pins    Ports
================  =======  ======  =====================================================
west (bus)        M4, M6   1,576   own pins (north), feedthrough partners (south)
east (far)        M6       788     far partners, straight east of the own pins
south (ingress)   M3       228     enq_*, deq_*, 0.144 um apart
north (inner)     M3       41      clk and control, 0.192 um apart
supply            M6       2       VDD and VSS straps
================  =======  ======  =====================================================

The bus edge is laid as in ``sch_tile_w``, turned: the own pins take the
north span (77.78 to 145.31 um from the south end), which lies over the
arbiter once the tile stands as tile 2, and the feedthrough partners the
south span (1.04 to 68.60 um), each with input 0 to the south, as on the
arbiter's east and south edges. The spans keep 4.5 um clear of the edge's
middle, so that the partners end south of the arbiter's south edge. Pins lie
on M6 tracks clear of the straps, every other one moved to the nearest M4
track, and the far partners are all on M6 at the own pins' offsets. The
feedthrough crosses the memories on M6 and shifts south inside the tile.

sch_arb
=======

The arbiter is at the corner of the L, with tile 1 to its north and tile 2 to
its east. Each tile's bus is 788 pins at TS_W = 8 (64 request valids, 640 key
bits, 64 grants, 4 accept valids and 16 accepted outputs), 916 at TS_W = 10.
An arm's two buses on the edge that faces it would put 1,576 pins on 79.4 um,
20 per um, so each arm's outer tile comes round the corner band to the
opposite edge, as the plan allows. Each tile's bus (requests and accepts in,
grants out) then enters at one edge, which sets where its capture registers,
the first tree stage of its four inputs and its grant registers are placed:

========  ====================  =====================================  ======
Edge      Bus                   Path at the top                        Pins
========  ====================  =====================================  ======
north     tile 1, inputs 4-7    straight from tile 1's bus edge        823
east      tile 2, inputs 8-11   straight from tile 2's bus edge        916
west      tile 0, inputs 0-3    through tile 1, round the corner band  788
south     tile 3, inputs 12-15  through tile 2, round the corner band  788
========  ====================  =====================================  ======

The north edge also holds clk, rst_n, cell_start, the credit registers' configuration
port and the scan ports at its east end, and the east edge the egress credits
and the match outputs at its north end, so that all of them sit at the
north-east corner, toward the notch where the credit ports and the crossbar
logic are. Pins alternate between M3 and M5 on the north and south edges and
between M4 and M6 on the east and west edges, one every 0.064 um, stepping past
the straps on M5 and M6: a bus of 788 pins takes 58 to 62 um of the 79.4 um
edge, about 13 pins per um over its span and 10 to 11.5 per um over the whole
edge, within the plan's 12 per um. The east edge, with the credits and
matches, holds 916 pins over 68.8 um.

The grant trees are placed by the timing-driven placer between the edges;
their first stage follows the edge of its group of four inputs, and the
second stage, the eligibility registers and the match registers gather toward
the north-east corner (picture of run ``place-tsw8-3``).

Spare cells
-----------

Revision B changes the eligibility term at the root of each grant tree, and
it is built as a change of metal alone. After global placement, one set of
spare cells is placed beside each output's eligibility register: NAND2, NOR2,
AOI21, OAI21, AND2, OR2, two inverters, and the gates of revision B's rule
(NOR3, AND4, AND3 and NAND3), their inputs tied low by a TIELO of their own,
all dont_touch, and one SDFH flop with its data tied low, on the clock and in
the scan chain. Each set also keeps a BUFx2 beside the output's match
register, with a TIELO of its own, and one beside the cell start register,
where one TIELO serves the 16 buffers. The match register drives a port
whose setup is short, so revision B loads it with one buffer pin at the
register and no long wire. The flops are left free of dont_touch, since the
clock tree builder stops at a dont_touch flop. That is 16 x 17 + 1 = 273
cells, 1.2% of the placed arbiter.

Power grid
==========

Every partition has its grid up to M6:

=====  ===========  ===========  ===========================  ========================================
Layer  Width (um)   Gap (um)     Pitch                        Use
=====  ===========  ===========  ===========================  ========================================
M1     0.018                     each row                     rails under the cells
M2     0.018                     each row                     rails under the cells
M5     0.120        0.072        2.7 um                       VDD and VSS straps, vertical
M6     0.288        0.096        2.7 um (tile_w), 5.4 um      VDD and VSS straps, horizontal; supply
                                 (tile_s, arbiter)            pins for the top, which reaches them
                                                              from M7
=====  ===========  ===========  ===========================  ========================================

M1 and M2 join by vias, M2 to M5 and M5 to M6 where they cross. Each memory's
M4 supply bars join the M5 straps that cross it, which is what sets the M5
pitch: at 5.4 um a flow RAM met one or two straps of each net and the tiles'
drop reached 2.3% (Supply straps and static drop, in the runs folder). M6 is
as dense in ``sch_tile_w``, whose feedthrough is on M5; in ``sch_tile_s`` the
feedthrough runs on M6 and in the arbiter the east edge's pins fill M4 and M6,
so M6 keeps 5.4 um there. Taps (TAPCELL) stand 25 um apart in every row and
at each row end, within the 30 um rule of ASAP7; the sign-off early run
judged every cell of each level against that rule.

Static drop at placement (``make ir``: every net at a tenth of the clock, the
memories at their views' power, fed over the M6 pins), run ``place-tsw8-3``,
against the partitions' share of 0.8%:

==========  ==========  ========  ========
Level       Power (mW)  VDD drop  VSS drop
==========  ==========  ========  ========
sch_tile_w  46.2        0.47%     0.41%
sch_tile_s  46.2        0.80%     0.75%
sch_arb     6.7         0.51%     0.38%
==========  ==========  ========  ========

Port budgets
============

Budgets count from the mean clock arrival at the partition's registers
(``at_mean_arrival``), at SS with 5% OCV derates on cell and net delays (10% on
the memories, whose view is typical only) and 35 ps of setup uncertainty. A
bus transfer between partitions takes one cycle of 1,176 ps: 200 ps from the
launch register to the pin, up to 741 ps of top wire and feedthrough, 200 ps
from the pin to the capture register, and 35 ps of uncertainty. The plan gave
each partition 150 ps and the top 600 ps. The routed top used at most about
300 ps of wire on any bus hop (flat timing of run ``clean-2`` met the worst
bus path with 637 ps to spare), while the partitions' port paths were their
worst paths with no margin, so each side of a boundary takes 50 ps more and the
top keeps 141 ps over the plan's 600. On the request and accept bus the
tile takes 250 ps and the arbiter 150: the tile's bus registers also feed its
own logic, while the arbiter takes each bit into a port buffer and a
register, and the tiles missed setup at SS on those outputs by 8 to 17 ps
with 200 each (run ``closure-4``). The 600 ps are shared as 50 ps across
the channel between two tiles, 200 ps through the feedthrough of the inner
tile and 350 ps through the corner band to the arbiter. The feedthrough's
inputs are budgeted from what the launching side may use, so that a
partition that uses its own budget in full still fits its neighbour's. The
outer tile's requests and accepts leave it up to 250 ps after its clock and
reach the inner tile's feedthrough at 300 ps, leave it at 500 ps and reach
the arbiter at 850 ps, within the 991 ps that the arbiter allows. The
arbiter's grants leave it at 200 ps and reach the inner tile's feedthrough at
550 ps, leave it at 750 ps and reach the outer tile at 800 ps, within the
941 ps that the tile allows. The ingress and
credit ports take the top's budgets plus 30 ps for the top's port buffer
(about 18 ps for a BUFx4 driving 10 fF at SS), up to 10 um of wire and the
clock arrival between the top's registers and the partition's.

Functional mode (period 1,176 ps):

===========================================  =======  ==========  ===============================
Ports                                        Dir.     Delay (ps)  Derivation
===========================================  =======  ==========  ===============================
``req_*``, ``acc_*`` (tile)                  out      891         1,176 - 35 - 250
``gnt_valid`` (tile)                         in       941         1,176 - 35 - 200
``req_*``, ``acc_*`` (arbiter)               in       991         1,176 - 35 - 150
``gnt_valid`` (arbiter)                      out      941         1,176 - 35 - 200
``ft_req_*_in``, ``ft_acc_*_in``             in       300         250 launch + 50 channel
``ft_req_*_out``, ``ft_acc_*_out``           out      641         1,176 - 35 - 500, so 200 inside
``ft_gnt_valid_in``                          in       550         200 launch + 350 corner band
``ft_gnt_valid_out``                         out      391         1,176 - 35 - 750, so 200 inside
``enq_valid``, ``enq_data``, ``deq_ready``   in       500         470 + 30
``enq_ready``, ``deq_valid``, ``deq_data``   out      500         470 + 30
``egr_credit`` (arbiter)                     in       620         590 + 30
``match_*`` (arbiter)                        out      941         1,176 - 35 - 200
``rst_n``, ``cell_start``, ``cfg_*`` inputs  in       941         from the top's registers
``cfg_*`` outputs                            out      941         to the top's registers
``scan_in``, ``scan_out``                    in, out  941         as the control ports
===========================================  =======  ==========  ===============================

In shift mode (10,000 ps) the same shares apply inside the partition, so
the outside delays grow with the period, except the ingress, credit and
feedthrough input delays, which stay as above. Every input
is driven by a BUFx4_ASAP7_75t_L (the top's repeaters and port buffers) and
every output sees 10 fF (about 50 um of top wire at 0.17 fF/um and a repeater's
input). The sign-off configurations state the same budgets, drivers and loads
as ``[[timing.port]]`` entries.

Least delays
------------

A boundary between two partitions is registered on both sides, so its hold
check is the launch register's clock-to-output and the wire against the
capture register's hold time and the skew between the two. A minimum delay of
0 on both sides, as first set, counted none of the launch side and left the
whole requirement to the receiving partition, which padded every bus input
(5,560 hold buffers on the arbiter's request and accept inputs in run
``clean-2``). Each boundary class now has a least delay that the driving
partition guarantees with a negative minimum output delay, so that its own
hold check holds its output path to at least that long after its mean clock
arrival, and a smaller one that the receiving partition takes as its minimum
input delay. The two differ by 10 ps, which covers the skew between the mean
port-register arrivals of two partitions, since the top balances its clock
branches on those arrivals at SS, after its clock tree and again on the
routed top (Nuptse-SCH top: physical design, Clock tree).
The wire between the partitions is not counted. Flat timing at FF proves each
pair.

At FF a scan flop's clock-to-output is 25 to 31 ps and the port buffer
(BUFx2, 10 fF) adds 10 to 20 ps, so a registered output gives about 40 ps
without padding, and 30 ps plus the 8 ps of hold uncertainty is met by most
outputs as they are. The arbiter's grant registers sit behind a clock gate
for each input and see the clock about 27 ps after the mean at SS. At a
30 ps guarantee their port buffers became hold cells and the grants missed
setup at SS by 22 ps, so the grants keep 10 ps less on both sides.

The request and accept bus keeps 5 ps more on both sides, 35 ps driven and
25 ps received. The arbiter's capture registers sit behind a clock gate for
each input and see the clock about 20 ps after its mean at FF, so at 20 ps
the arbiter held 2,146 hold buffers on the bus in run ``clean-5``, against
about 470 at 25 ps. The tiles' bus outputs leave their registers 43 ps or
more after the mean at FF without padding; at 45 and 35 ps instead the
tiles took about 1,000 hold buffers each on them, so 35 and 25 is where the
two sides' buffers add up to the fewest.

===============================================  ============  =============  ================================
Boundary class                                   Driving side  Receiving      Proved by
                                                 (ps)          side (ps)
===============================================  ============  =============  ================================
request and accept bus, tile to arbiter          35            25             flat timing at FF
feedthrough of requests and accepts, tile        35            25             flat timing at FF
to tile
grants, arbiter to tile, and their feedthrough   20            10             flat timing at FF
configuration, cell start and reset, top to      top's own     20             the top's hold check against the
partition                                        check                        partition's view
ingress and credits, top port to partition       top's own     20             the top's hold check (its ports
                                                 check                        keep the specification's 0)
scan chain ends                                  30            20             flat timing at FF
match, configuration answers and ingress         0             top's own      the top's hold check
outputs, partition to top                                      check
===============================================  ============  =============  ================================

Hold is repaired in sessions of FF alone (stages 8_hold and 12_hold), with
margins of 4 ps after the tree and 8 ps (tiles) or 6 ps (arbiter) on
extracted wires, over the 8 ps of uncertainty. The global-route stage repairs setup only: its session holds
both corners, and its hold repair padded paths that met hold at FF alone. A
session that holds both corners takes one reference register for each port
budget, and at FF that register's arrival is tens of picoseconds away from
the mean that sign-off counts from, each corner in a session of its own. In
the joint session the arbiter read -28.7 ps of hold at SS and -14.7 ps at FF
on bus inputs that met hold by more than 13 ps in a session of FF alone, and
padded them. Setup is repaired in the joint session after the tree and on
the global route, where SS decides it, and for the last time in ``11_eco``
in a session of SS alone.

A port budget counts from the register nearest the mean clock arrival at the
moment the constraints are read, and sign-off reads them on its extracted
wires. Read before any parasitics, tile W's constraints took a reference
register 3.5 ps off sign-off's, so that the flow read +8.1 ps of hold at FF
where sign-off read +4.6 ps on the input ``cfg_flow[5]`` (run ``clean-7``).
``11_eco`` and ``12_hold`` therefore read the constraints again once the
wires are extracted (``read_routed_constraints`` in ``flow/setup.tcl``), and
the parasitics after them; on ``clean-7``'s tile W the flow then reads
+4.25 ps, as sign-off does.

``12_hold`` first takes out the hold buffers that the routed layout no
longer needs (``hold_buffer_recovery`` in ``flow/hold.tcl``). The repairs
after the tree and on the global route pad paths on estimated wires, and
what changes after them (routing, the port registers' balance, the last
setup repair) leaves many of those paths with slack to spare: in tile W of
run ``skew-9``, 963 of 1,487 hold buffers each read 8 ps or more of hold at
FF with their own delay taken off. The hold buffers that drive one another
form a group; in each group the buffer that leaves its paths the most hold
without it goes, if that is at least ``HOLD_RECOVERY_MARGIN`` (the routed
margin and 2 ps: 10 ps in the tiles, 8 ps in the arbiter). Buffers on a net
with a port or a memory pin stay. Two rounds run, each routed and extracted
again, and the routed hold repair then puts back what a path lacks. In run
``skew-12`` the step took out 332 (tile W), 88 (tile S) and 12 (arbiter),
and the levels ended with 1,190, 824 and 434 hold buffers against 1,487, 907
and 459 without it, at the same hold slack.

Hold at SS is repaired last, in ``13_fill`` before the fillers, in a session
of SS alone. Port paths into registers behind a clock gate that clocks them
late read their least hold at SS, not at FF: in run ``clean-8`` the arbiter
read +4.4 ps of hold at SS on request 9's key ports and +7.1 ps at FF. An
endpoint below ``SLOW_HOLD_MARGIN`` (7 ps) first has the buffer that drives
it alone, which is mostly its port buffer, made one step slower in
``SLOW_HOLD_MENU`` (BUFx2, HB1xp67, HB2xp67, HB3xp67), a step a round while
its setup at SS keeps ``SLOW_HOLD_SETUP_MARGIN`` (10 ps). An endpoint left
below the margin gets an HB1xp67 in front if setup allows. Only the changed
cells are placed and their nets routed again. In run ``meco-2`` the arbiter
had 125 port buffers made slower and no cell added, and the tiles needed
nothing.

Buffers that drive an output port or a memory's pin keep their cell through
every hold repair (``hold_output_drivers`` in ``flow/setup.tcl``), and the
repair pads ahead of them instead. Resized to a hold cell by the last hold
repair, which no setup repair follows and which sees FF alone, one such
buffer drove the top's 10 fF with 158 ps at SS, and another a memory's write
data pin with a slew of 0.337 ns against the 0.32 ns limit.

Modes are held by case analysis: ``scan_en`` and ``test_mode`` at 0 in
functional mode and at 1 in shift mode. The arbiter holds no memory and does
not read ``test_mode``, so only ``scan_en`` is held there.

Threshold voltages
==================

Synthesis reads the LVT libraries first and the SLVT libraries after them, and
repair may use either. The share of SLVT cells (taps left out) after
placement, against the limit of 32%:

==========  ===========  =============  ==============
Level       Cells        SLVT           Run
==========  ===========  =============  ==============
sch_tile_w  21,644       1,472 (6.8%)   place-tsw8-3
sch_tile_s  21,716       2,002 (9.2%)   place-tsw8-3
sch_arb     19,018       420 (2.2%)     place-tsw8-3
==========  ===========  =============  ==============

Scan
====

Every flop is a scan flop. After the floorplan each DFFHQN is made anew as the
SDFH of the same drive and Vt under its own name, with SE on ``scan_en``; the
RTL's clock gates already take ``scan_en`` on their test enable. After global
placement the scan flops are grouped by the net on their clock pin (a clock
gate's output, or the clock itself), the groups follow each other in a
serpentine of their centres over 5.4 um bands of rows from the south edge,
each group's flops in a serpentine of their own, and the whole is cut into two
equal chains, from ``scan_in[c]`` to ``scan_out[c]``. Ordered by location
alone (up to release 1.1), most links joined flops behind different clock
gates, whose clocks stand up to 30 ps apart after the tree, and about half of
those took a hold buffer for shift: 5,476 over the design in run ``clean-5``.
Grouped, a chain crosses between clock nets about once for each gate
(``reports/6_scan_chains.rpt`` counts the crossings). Each chain is turned so that it ends at its
flop nearest ``scan_out[c]``, because in functional mode that output is timed
with the 150 ps budget of a control port; the one long hop that this leaves in
the chain is timed at the shift period only. The SDFH has only an inverted
output, so every chain inverts at each flop. Design repair buffers ``scan_en``
into a tree, together with every other net over the libraries' load limits.

============  ==========  ==================  ==============
Level         Scan flops  Chains              Run
============  ==========  ==================  ==============
sch_tile_w    4,494       2 x 2,247           place-tsw8-3
sch_tile_s    4,494       2 x 2,247           place-tsw8-3
sch_arb       4,529       2,265 and 2,264     place-tsw8-3
============  ==========  ==================  ==============

The arbiter's count includes its 16 spare flops.

Results at placement
====================

Timing at placement is at SS with the functional constraints, scan flops,
clock gates, derates and uncertainty in, on estimated wires and an ideal clock;
hold is repaired after the clock tree and is shown only for reference. Run
``place-tsw8-3``:

==========  =======  ========  =======  ========  ===========  ============  ==========
Level       WNS      TNS       Hold     Register  Utilization  Global route  Cells
            (ps)     (ps)      (ps)     to reg.                overflow
                                        (ps)
==========  =======  ========  =======  ========  ===========  ============  ==========
sch_tile_w  +44.7    0         -10.8    +209.6    53.0%        0             21,644
sch_tile_s  +22.8    0         -8.6     +96.5     53.4%        0             21,716
sch_arb     +40.4    0         -10.7    +367.5    49.4%        0             19,018
==========  =======  ========  =======  ========  ===========  ============  ==========

The worst paths of every level are port paths with the 150 ps budget: in
``sch_tile_w`` a nominee's request register to its ``req_valid`` pin, in
``sch_tile_s`` the last flop of a scan chain to ``scan_out[0]``, in
``sch_arb`` a grant register to its ``gnt_valid`` pin. The worst
register-to-register path has more than 90 ps to spare in every level.

Clock tree
==========

Each level has one clock, ``clk``, entering at its control edge. The tree is
built from SLVT buffers (BUFx16f at the root, BUFx4, BUFx8 and BUFx12f below)
with a skew limit of 15 ps and a slew aim of 50 ps at SS, on wire estimates
of M5 (``set_wire_rc -clock -layer M5``), where the platform's default
overstates clock wires at 51 ohm/um against M5's 19. SLVT takes about 25 ps
off the insertion delay for 325 to 400 buffers, a small part of the SLVT
share. The RTL's clock gates stay where they are and get branches of their
own, balanced against the free ones.

In the arbiter the leaf clusters are driven by BUFx4 (``CTS_SINK_BUFFER``).
Left to choose, the builder sized its leaves by its own balance, and after
the spare sets of release 1.3 changed the placement it built them of BUFx8
and BUFx12f: 0.12 mW more of internal power in the clock buffers, which took
the arbiter's whole-run power from 1.617 to 1.751 mW, over release 1.1's
1.69 mW (run ``meco-1``). With BUFx4 leaves the tree has 499 buffers and the
whole run reads 1.667 mW (``meco-2``).

Memory clocks
-------------

Each memory is clocked through its own clock gate (Nuptse-SCH
specification, Memory clocks), and the tree builder gives every gate a place
in the register tree, at the depth of the register leaves, with one buffer
between the gate and the memory's clock pin. Clocked with the registers that
launch their inputs, the memories' inputs missed their 50 ps of hold at FF by
up to 34 ps in ``sch_tile_w`` and 21 ps in ``sch_tile_s`` after the tree,
which took 472 and 589 hold buffers per tile in release 1.1.

The memory clock stage (``flow/memory_clock.tcl``, sourced in the tree stage
right after the tree is built) gives the memories a branch of their own: one
BUFx16f beside the root buffer, driven by the clock port, with the memories'
clock gates as its only loads. The branch skips the register tree's levels
below the root, so a memory on it is clocked ahead of the registers, and it
loads no net of the register tree, so no register's clock moves. Two other
schedules were tried first and dropped: a gate moved up the register tree,
or a buffer per input hung on the root buffer's net, loaded the tree's upper
nets with long wires, moved the registers below them by 5 to 29 ps and
raised the hold misses between registers; a branch hung on the clock port's
net without a buffer of its own slowed the whole tree by 20 ps through the
port's load, which the top then had to balance.

A gate moves onto the branch while its memory's inputs miss
``MEMORY_HOLD_MARGIN`` (8 ps) of hold at FF, and stays there only if that
brings its memory at least 1 ps earlier. The advance is bounded by what
setup into the memories allows at SS: with 5% OCV on the cells and 10% on
the memories, whose views are typical-only, the memories' inputs and the
gates' enables keep over 100 ps of setup slack at SS after the move, so the
branch costs no setup. The memories' outputs have about 120 ps of hold to
spare, since a memory's clock-to-output is 218 ps. The stage writes
``reports/8_cts_memory_clock.rpt``: each memory's worst input hold at FF
before and after, its clock's advance on the register mean at FF and SS, and
the worst hold at FF and setup at SS over all memory inputs and gate
enables.

The branch's reach depends on where the memories lie against the clock pin.
In ``sch_tile_s`` every gate takes the branch and the memories lead the
register mean by about 25 to 46 ps at FF, which meets their hold. In
``sch_tile_w`` the clock pin is on the east edge and the row of memories runs
along the whole north edge, so the branch's wire to the far memories is as
slow as the register tree's levels, and the western memories gain little:
most of that level's remaining memory hold buffers stand there (Release 1.2
power and area, in the runs folder).

At the top the count RAM's two gates hang on the root buffer's net, ahead of
the tap of the top's own tree, and stay out of the trunk balance
(Nuptse-SCH top: physical design, Count RAM clocks).

Before the tree is built, a buffer (BUFx2) is placed at every port that
meets logic or is driven by it, so that the port budgets meet the cells that
the top will see. Behind the tree the constraints are read again with
``clock_tree_built`` set, so that every port budget counts from the register
nearest the tree's mean arrival (``at_mean_arrival``). The port registers are
balanced on that mean (Port registers' balance, below), the constraints are
read once more, and setup is repaired in both modes at SS and FF together
with a margin of 10 ps. Hold is repaired next (stage 8_hold) at FF alone,
with a margin of 4 ps over the 8 ps of uncertainty, by the platform's hold
buffers (HB1xp67 to HB4xp67), which the bar on weak sizes excludes
everywhere else. The memories' inputs ask 50 ps of
hold at every corner, which makes most of the tiles' hold buffers.

Tree figures from the tree builder (SS, before routing) and hold buffers
added by the tree and global-route stages, run ``route-9``:

==========  ============  ==========  ========  ==============  ============
Level       Sinks         Insertion   Skew      Clock slew at   Hold buffers
                          (ps)        (ps)      a register
                                                (ps)
==========  ============  ==========  ========  ==============  ============
sch_tile_w  4,494 + 16    191 - 204   13.2      42.9            2,112
sch_tile_s  4,494 + 16    192 - 209   17.2      50.3            2,308
sch_arb     4,529         181 - 190   9.0       39.1            6,245
==========  ============  ==========  ========  ==============  ============

Port registers' balance
-----------------------

The port registers are those that a port reaches through logic (``clk``,
``scan_en`` and ``test_mode`` aside). Their port budgets count from the
tree's mean arrival at SS, and the top balances its branches on the midpoint
between the mean arrivals at each partition's input and output port
registers (Nuptse-SCH top: physical design, Clock tree). A port register away from the mean therefore spends that distance out
of its boundary's budget, and the skew across a boundary holds the spread of
the port registers on both sides. The tree builder balances a clock gate's
branch against the free leaves only coarsely, and in run ``clean-3`` the port
registers stood up to 15.2 ps from the mean at sign-off (Sign-off, below).

After the tree is built, ``8_cts`` groups the port registers by the cell at
the head of their clock, which is the clock gate above them or else their leaf
buffer. A group whose mean arrival at SS lies more than
``PORT_BALANCE_TOLERANCE`` (4 ps, in each level's settings) from the mean
arrival over all registers is brought towards that mean:

- The group's own buffers (those that its gate drives, or its leaf) take the
  size and Vt that land the group nearest the mean, from one size either side
  of their own at SLVT or LVT. Every buffer of a group takes the same cell.
- A group that this leaves outside the tolerance moves the clock input of its
  gate or leaf, once, to one of the six nearest clock nets at its driver's
  depth, or to the net ahead of its driver. It keeps the net that lands it
  nearest, and its buffers are sized again.

In the tiles the groups whose registers all take the enqueue ports
(``PORT_BALANCE_EARLY_PORTS``) aim 30 ps ahead of the mean instead
(``PORT_BALANCE_EARLY``). The top drives those ports from its own pins, with
the budgets of the specification counted from the top's own registers, which
see the clock about 15 ps before the tiles' at FF once the branches are
balanced at SS, and it padded some 2,100 enqueue bits with three or four hold
buffers each in release 1.1. A capture register clocked earlier gains hold
on those inputs and spends only setup, of which their 500 ps budget leaves
several hundred picoseconds. These registers meet no other partition, so the
views leave them out of the port-register arrivals that the top balances on,
and sign-off's port skew (at most 58.8 ps) holds them. The registers that
they feed inside the tile see a launch 30 ps earlier, which costs some hold
buffers there.

Up to four rounds run, with detailed placement between them. A step of size
or Vt moves a group by a few ps, and a delay cell, at 17 ps or more, would
be too coarse. ``11_eco`` balances the groups once more on extracted wires,
by the Vt of their buffers alone, which keeps the footprints and the wires,
and moves no clock input.

=====================================  ==============================================
Report                                 Balance
=====================================  ==============================================
``reports/8_cts_port_balance.rpt``     after the tree, on placement estimates
``reports/11_eco_port_balance.rpt``    on extracted wires, by Vt alone
=====================================  ==============================================

Each report gives the mean arrival at SS, the tolerance, the number of
groups and of those resized and moved, the earliest, mean and latest arrival
at the port registers before and after, and for every group its head, its
count of registers and its arrival before and after. Run ``clean-5``,
arrival at SS in ps, earliest, mean and latest, before and after each
balance:

==========  ===========================  ===========================  ======================
Level       After the tree               On extracted wires           Groups resized, moved
==========  ===========================  ===========================  ======================
sch_tile_w  199.2 213.4 222.1 to         192.8 200.1 206.9,           18, 6
            209.0 214.1 220.7            unchanged
sch_tile_s  206.2 211.2 215.8 to         196.2 202.8 209.9 to         3, 0
            206.9 211.3 216.1            198.7 203.0 209.9
sch_arb     182.0 188.2 196.3 to         168.3 177.7 182.0 to         11, 4
            182.0 188.1 192.5            172.9 177.8 182.0
==========  ===========================  ===========================  ======================

The timing views of the routed levels give the port registers 150.7 to
160.2 ps after the clock pin in the arbiter, 168.3 to 182.3 ps in tile W and
173.4 to 184.7 ps in tile S, against 145.8 to 164.9, 161.2 to 186.2 and
171.7 to 183.1 ps in run ``clean-3``.

Routing
=======

Global routing runs without overflow or the stage fails. Repair on its wires
is followed by an incremental route of the changed nets, and detailed routing
then uses M2 to M6. A memory's M4 pins stand 0.048 um apart from its origin,
so a memory is placed only on rows at which its pins meet the M4 tracks,
every 2.16 um; on the plain row grid most of its pins had no access point.

The ECO stage (``eco.tcl``) works on the routed database at SS alone. It
adds a port buffer where repair has taken one away, routes only the nets that
changed, balances the port registers again by Vt (Clock tree, Port
registers' balance), and makes a last setup repair on extracted wires with a
margin of 10 ps, in which the repair may spend up to 20% of area for 1% of
the period (``ECO_AREA_PER_PERIOD``). The hold stage (``hold.tcl``) then
repairs hold on extracted wires at FF alone with a margin of 8 ps in the
tiles and 6 ps in the arbiter (5 ps and each level's measured difference to
sign-off, Nuptse-SCH specification, Timing margins), as
sign-off times that corner (see Port budgets), with the output ports'
drivers kept. Both repairs are the router's own repair on extracted wires,
called at the hook points ``routed_setup`` and ``routed_hold``
(``tools/``), and route what they change. Earlier runs instead sized hold
buffers from the slack lists of a sign-off run, because the joint session of
SS and FF read port paths up to 7.5 ps off sign-off. With the least delays
above, the port paths no longer fill the window between hold and setup, and
no such list is used.
Fillers of both Vts then fill every gap of the rows, and the router's check
runs again.

The GDS (``14_final.gds``) is streamed from the filled DEF with the
platform's layer map, the cells kept as instances of their layouts and the
pins on datatype 251. The memories have no layout in the platform, so they
are empty cells of the stream, which sign-off takes as black boxes.

Views for the top
=================

Each level gives the top an abstract and a timing view at each corner, from
the filled database with extracted wires, in a session of one corner each, so
that the fast view keeps the fast clock-to-output. The constraints of the
view are the level's functional ones without ``set_driving_cell``, which a
view would otherwise count into every arc.

Beside each view the stage writes the clock arrival at the port registers
(``LEVEL_CORNER.port_arrival``), which the top's balance reads (Nuptse-SCH
top: physical design, Clock tree). Once the view is written, the clock pin is
driven by the top's branch buffer (``VIEW_CLOCK_DRIVER``, a BUFx12f at LVT,
with ``VIEW_CLOCK_SLEW`` of 20 ps at its input), as it is at the top. With
the ideal edge of the view's constraints the port registers came out 7.0 ps
(tile W), 7.7 ps (tile S) and 8.5 ps (arbiter) earlier than in flat timing of
run ``clean-7``; behind the driver they lie within 1.2 ps of it. The file
gives, on one line, the mean, the count, the earliest and the latest arrival
over the port registers (the early ingress registers aside), then the mean
over the input ports' registers and the mean over the output ports'
registers among the ports that meet another partition
(``VIEW_BALANCE_PORTS``: ``req_*``, ``gnt_*`` and ``acc_*``), whose
registers the skew across a boundary sets against each other.

==========================================  ==================================
File                                        Content
==========================================  ==================================
``build/LEVEL/views/LEVEL.lef``             abstract, pins as routed
``build/LEVEL/views/LEVEL_ss.lib``          SS view
``build/LEVEL/views/LEVEL_tt.lib``          TT view
``build/LEVEL/views/LEVEL_ff.lib``          FF view
``build/LEVEL/13_fill.def``                 filled layout, pins and wires
==========================================  ==================================

Sign-off
========

Each level is signed off whole (``make LEVEL-signoff``) on its filled DEF
and its GDS, in both modes at SS, TT and FF, with parasitics that the
sign-off command extracts itself. The configuration lists what the layout
adds to the RTL (scan ports, held by ``scan_en`` in functional mode) and the
tiles' constant read bits (bits 7:6 of a FLOW read). The records of the runs
are in Partition sign-off, in the runs folder, and their figures in
``runs/signoff.csv``.

==================================  ============  ============  ============
Figure                              sch_tile_w    sch_tile_s    sch_arb
==================================  ============  ============  ============
run                                 clean-5       clean-5       clean-5
verdict                             PASS          PASS          PASS
setup slack at SS (ps)              +6.0          +15.6         +15.6
hold slack at FF (ps)               +11.7         +9.2          +9.0
hold slack at TT (ps)               +18.4         +15.1         +11.7
mean clock arrival, SS / FF (ps)    200 / 125     202 / 132     177 / 111
port registers from the mean (ps)   7.7           6.8           4.8
clock slew at TT (ps)               44.7          32.6          37.6
static drop (limit 0.8%)            0.60%         0.75%         0.09%
power at TT, workload (mW)          68.3          68.5          1.7
synthesized cells                   20,791        20,791        18,354
placed cells                        26,720        26,221        25,245
wire (mm)                           285.9         290.9         173.8
mutants, all and control            96.7%, 90%    90%, 90%      90%, 90%
==================================  ============  ============  ============

Run ``clean-3`` (release 1.0) read +11.9, +11.4 and +7.0 ps of setup, +11.2,
+9.6 and +9.2 ps of hold and port registers up to 15.2, 7.0 and 9.5 ps from
the mean. Run ``clean-8`` (release 1.2) reads +12.0, +34.7 and +28.8 ps of
setup at SS, +7.5, +7.5 and +7.1 ps of hold at FF, 32.5, 32.4 and 1.62 mW at
the workload, static drops of 0.21, 0.32 and 0.11%, and 24,967, 24,556 and
22,789 placed cells.

The tiles' power is almost all the memories' stated 3, 1.5 and 1 mW each.
Every level keeps more than 5 ps over the uncertainty for setup at SS and
hold at FF in both modes (Nuptse-SCH specification, Timing margins). The arbiter's setup at SS
is its grant outputs, whose registers sit behind the clock gates of their
input banks.

Open items
==========

- The routed levels of run ``clean-8`` hold 1,190 (tile W), 824 (tile S)
  and 434 (arbiter) hold buffers, and the top 1,039, 5,501 over the design,
  inside release 1.2's target of 6,000 (from 14,844 in run ``clean-5``).
  Tile W keeps 336 on memory inputs, since its memory row spans the north
  edge far from its clock pin (Clock tree, Memory clocks), and about 540 on
  paths from its request registers, which feed both the bus outputs and the
  accept trees; the top keeps about 850 on the partitions' inputs, most of
  them on the enqueue ports, which follow the branches' latencies at FF
  closely (Release 1.2 power and area, in the runs folder).
- The hold repair at FF cannot see setup at SS. On the arbiter's grant
  outputs it cost 9 ps of setup after the flow's last setup reading in run
  ``clean-3``. The output ports' drivers now keep their cell through it
  (Port budgets, Least delays), and run ``clean-5`` reads +22.3 ps
  at the arbiter's last setup reading in the flow against +15.6 ps by the
  sign-off command.
