========================
Nuptse-SCH integration
========================

Nuptse-SCH is delivered to chip integration as the hard block ``sch_top``,
an L in ASAP7: a 344.790 um square less the north-east notch beyond the inner
corner at (159.678, 160.920) um, which the crossbar control block takes. It
holds four input tiles (``sch_tile_w`` as ``u_tile0`` and ``u_tile1`` in the
west arm, ``sch_tile_s`` as ``u_tile2`` and ``u_tile3`` in the south arm) and
the arbiter ``sch_arb`` as hardened partitions, each with views of its own,
so the chip can time the block as one cell or flat through its partitions.
Signals use M1 to M7 and the supply M8 and M9. What the ports and registers
do is given in Nuptse-SCH interface, and the layout in Nuptse-SCH top:
physical design.

In run ``clean-11`` every level of both revisions gave SIGNOFF PASS, flat
timing is met on both, and the project's own checks pass. Every level holds
at least 5 ps over the uncertainty for setup at SS and for hold at SS, TT and
FF (README, Status). Figures below come from run ``clean-5`` (release 1.1)
and its hand-off of both revisions where later releases did not change them,
and otherwise from ``clean-11``.

Hand-off
========

``make handoff`` builds the views of one revision for every level into
``build/handoff/REVISION/LEVEL/``, and lists them in
``build/handoff/REVISION/manifest.txt``, one line a file: its sha256, the
commit of the checkout that built it (marked ``-dirty`` when tracked files
differ from that commit) and its path. ``REVISION`` is ``base`` unless given.
The build folder of each level in each revision is named once, at the top of
``scripts/handoff.mk``. For the base revision the flow's own rules make any
file that is missing or older than its inputs, so the hand-off can start
from a clean checkout. Revision B's files are only read, as its own rules
left them. The target fails when any file is missing or empty, and when a
committed pin order differs from the layout. The SPEF files are written
without a date, so the same layouts always give the same manifest. The
manifest is checked with::

    cd build/handoff/base && awk '{ print $1 "  " $3 }' manifest.txt | sha256sum -c

Every level gets the files below. ``LEVEL`` is the module name, and the two
tile variants carry the same constraints under their own names.

=============================  ==========================================  =============================================
File                           Content                                     Made from
=============================  ==========================================  =============================================
``LEVEL.gds``                  stream; the top's holds the partitions'     ``14_final.gds``; the top's ``sch_top.gds``
                               streams
``LEVEL.def``                  routed and filled database                  ``13_fill.def``
``LEVEL.v``                    routed netlist with every placed cell,      ``13_fill.v``
                               taps and fillers included
``LEVEL.lef``                  abstract                                    the views stage; the top's by
                                                                           ``flow/sch_top/views.tcl``
``LEVEL_ss.lib``, ``_tt``,     timing view at one corner                   the views stage; the top's by
``_ff``                                                                    ``flow/sch_top/views.tcl``
``LEVEL_ss.spef``, ``_tt``,    parasitics of the routed DEF                ``flow/spef.tcl``
``_ff``
``LEVEL_func.sdc``,            constraints of one mode                     ``constraints/``
``LEVEL_shift.sdc``
``LEVEL_pin_order.txt``        pins in order along each edge               ``flow/LEVEL/pin_order.txt``
=============================  ==========================================  =============================================

=======  ===================  ===========  ============
Corner   Libraries            Supply       Temperature
=======  ===================  ===========  ============
ss       SS, LVT and SLVT     0.63 V       100 C
tt       TT, LVT and SLVT     0.70 V       25 C
ff       FF, LVT and SLVT     0.77 V       0 C
=======  ===================  ===========  ============

The memories have one view, at 0.70 V and 25 C, which serves every corner.

Parasitics
----------

Each SPEF is extracted from the routed DEF by OpenROAD with the platform's
extraction rules (``rcx_patterns.rules``), each via layer taking the
resistance of the platform's RC settings, one corner a session. This is the
extraction that the sign-off command runs on its copy of the same layout,
and every one of the twelve files of the base hand-off equals the sign-off
run's SPEF of that level and corner but for its date line, which the
hand-off leaves empty. The platform has one set of rules, so the three
corners of a level hold the same RC, as in sign-off. The top's SPEF holds the top's own nets, with the partitions as
blocks. For a flat analysis each partition's SPEF is read at its instances
(``u_tile0`` to ``u_tile3``, ``u_arb``).

Timing views
------------

The partitions' timing views are those that their flow wrote for the top
(Nuptse-SCH partitions: floorplans, Views for the top), and the top's are
made the same way from the routed top with the partitions' views of the same
corner: one corner a session, clocks propagated, the port budgets counted
from the built tree, and the functional constraints without
``set_driving_cell``. These views rest on the router's own extraction, which
read 9% more wire capacitance than the sign-off extraction on the arbiter.
A view leaves out exceptions with ``-through`` or ``-to``, such as the
bounds on the clock crossings, so it may be tighter than the layout.

Abstracts
---------

A partition's abstract has its pins as routed and an obstruction over every
layer that it uses. The top's abstract has the bounding box as its size
(344.79 x 344.79 um) and its obstructions drawn as the L of the die on every
layer, so the notch (185.112 x 183.870 um) holds no obstruction. The
technology LEF of the platform defines no overlap layer, so a tool that
checks block overlaps by their size sees the whole square.

Constraints
-----------

The SDC files are those that sign-off reads. They source the sign-off
command's ``sdc.tcl`` for ``at_mean_arrival``, which turns every budget into
a delay from the mean clock arrival at the block's registers. Without that
file, ``-clock clk`` (or ``-clock hclk``) in its place gives the budgets from
an ideal clock.

Pin order
---------

Each level's pin order file lists its signal pins edge by edge, each with its
position along the edge from the die's origin (um), its layer and its
direction. The files are generated by ``scripts/pin_order.py`` from the
routed DEFs, whose pins are those of the abstracts (``make pin-order``), and
``make pin-order-check`` compares the committed files with a fresh
generation. Pins are frozen for revision B, so its layouts must give the same
files (``make pin-order-check REVISION=eco``).

==========  ====================================================================
Level       Pins by edge
==========  ====================================================================
sch_tile_w  west 228, south 1,576, east 41, north 788
sch_tile_s  west 1,576, south 228, east 788, north 41
sch_arb     west 788, south 788, east 916, north 823
sch_top     west 482, south 456, north 99, notch west edge 49, notch south edge 49
==========  ====================================================================

Revisions
=========

Two revisions are delivered. The base revision grants an output while it
holds at least one credit. In revision B an output that was matched in the
previous cell time joins arbitration only with at least two credits
(Nuptse-SCH specification, Eligibility and credits). Revision B goes with the
egress block's longer credit return, and the base revision without it.

Revision B changes the arbiter only, as a metal-only ECO on its routed
database (``eco/sch_arb_rev_b.tcl``). It connects 7 spare cells of each
output's set (112 in all) and routes again only the nets that it touches, on
M2 to M6. Every cell of the base, fill included, keeps its place and master,
so only the masks of the routing layers and their vias change.
Revision B's top, tiles, floorplan, pins, memories and clock tree are the
base's databases, copied by make. The top's routed database is copied
unchanged into ``build/sch_top_eco``, where the revised arbiter's stream is
merged into the top's stream, and the tiles' files are taken from the base's
folders. Both revisions therefore have the same ports, outline and pin order,
and the chip can take either unchanged. The sign-off configuration of
revision B's top has no frozen table, since such a check would compare the
base's database with its own copy. The frozen table stands at the arbiter,
the level that the ECO changes, and holds its ports, pins, pin order,
outline, clock tree and every cell of the base with its place and master
(``base_layers``) to the base's routed arbiter.

A revision is chosen by building its hand-off (``make handoff REVISION=eco``)
and taking the views of its folder. Revision B's hand-off reads the arbiter
from ``build/sch_arb_eco``, the top's stream from ``build/sch_top_eco`` and
the rest from the base's folders. The two manifests give the same hash for
every file of the tiles, for the top's DEF, netlist, parasitics, constraints
and pin order, and for the arbiter's abstract, constraints and pin order. The
arbiter's other files and the top's stream and timing views differ. ``make
signoff`` builds both revisions' hand-off after their sign-off runs.

Ports
=====

Budgets are the time that the chip may use outside the block, counted from
the mean clock arrival at the block's registers (a minimum of 0 on every
port). Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output sees
10 fF in the block's own timing. Uncertainty is 35 ps for setup on ``clk``,
120 ps on ``hclk`` and 8 ps for hold on both, with 5% derates on cells and
wires.

=================================================  ====  =====  =====  ======  =============================
Ports                                              Dir   Clock  Func   Shift   Pins
                                                                (ps)   (ps)
=================================================  ====  =====  =====  ======  =============================
``enq_valid[15:0]``, ``enq_data[431:0]``,          in    clk    470    470     west for inputs 0 to 7 (M4),
``deq_ready[15:0]``                                                            south for 8 to 15 (M3)
``enq_ready[15:0]``, ``deq_valid[15:0]``,          out   clk    470    470     as above
``deq_data[415:0]``
``egr_credit[15:0]``                               in    clk    590    590     notch west edge for outputs
                                                                               0 to 7 (M4), notch south edge
                                                                               for 8 to 15 (M5)
``xbar_sel[79:0]``                                 out   clk    650    650     as ``egr_credit``
``ahb_hsel``, ``ahb_haddr[15:0]``,                 in    hclk   1,800  1,800   north end of the west arm
``ahb_htrans[1:0]``, ``ahb_hwrite``,                                           (M5)
``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``,
``ahb_hready``
``ahb_hreadyout``, ``ahb_hresp``,                  out   hclk   1,800  1,800   as above
``ahb_hrdata[31:0]``
``scan_in[10:0]``, ``scan_out[10:0]``              both  clk    470.4  4,000   west, at the channel between
                                                                               tiles 0 and 1 (M4)
``scan_in[11]``, ``scan_out[11]``                  both  hclk   1,600  4,000   as above
``rst_n``                                          in    none   1,176  10,000  notch south edge (M5)
``hresetn``                                        in    none   1,176  10,000  north end of the west arm (M5)
``scan_en``, ``test_mode``                         in    none   held   held    west, with the scan ports (M4)
=================================================  ====  =====  =====  ======  =============================

The resets' figures bound the delay from the port to the first stage of
each synchronizer, with no hold check, since every synchronizer resamples its
reset. ``scan_en`` and ``test_mode`` are held by case analysis, low in
functional mode and high in shift mode.

The partitions' own port budgets are derived in Nuptse-SCH partitions:
floorplans, Port budgets.

Clocks
======

``clk`` and ``hclk`` are asynchronous to each other. The crossing between them
is a full handshake, so ``hclk`` may run at any ratio to ``clk``, at most at
250 MHz, the period that its constraints time. In shift mode both run at
10 ns. Insertion delay is the clock tree path of the top's timing view from
the clock pin to the registers, rising, at the smallest input slew of its
table:

=====  ============  ===========  ===========  ===========
Clock  Period (ns)   SS (ps)      TT (ps)      FF (ps)
=====  ============  ===========  ===========  ===========
clk    1.176         270 to 314   204 to 242   162 to 206
hclk   4.0           24 to 28     18 to 22     16 to 18
=====  ============  ===========  ===========  ===========

``clk`` enters 1 um above the notch's inner corner and ``hclk`` in the middle
of the AHB-Lite pins.

Resets
======

Both resets are active low and asynchronous at the ports, and each is
synchronized in every domain that it resets (Nuptse-SCH specification,
Resets). In ``test_mode`` the synchronizers are bypassed and the ports drive
the resets directly.

=========  =====================================================  ==========================================
Reset      Minimum length                                         Afterwards
=========  =====================================================  ==========================================
rst_n      32 cycles of ``clk`` and 8 of ``hclk``, whichever is   AHB-Lite answers ERROR until STATUS.READY
           longer, with both clocks running                       is set (Nuptse-SCH interface, Resets)
hresetn    8 cycles of ``hclk``                                   slave idle, core state kept
=========  =====================================================  ==========================================

Scan and test mode
==================

Every flop is a scan flop, in twelve chains that never cross a clock domain.
Shift mode has ``scan_en`` and ``test_mode`` high. ``test_mode`` also holds
the memories idle (chip enable low, both enables of the count RAM low), so
they keep their words through shift and capture. The memories are not in the
chains and the block has no memory self-test. Every scan flop inverts, so a
chain inverts when its count of inversions is odd. The lengths and polarities
below come from the scan flush of the routed netlists (Nuptse-SCH: the
project's checks, Scan flush).

=======  =====  =================  ======  ===============
Chains   Clock  Level              Flops   Polarity
=======  =====  =================  ======  ===============
0, 1     clk    ``u_tile0``        2,247   both inverting
2, 3     clk    ``u_tile1``        2,247   both inverting
4, 5     clk    ``u_tile2``        2,247   both inverting
6, 7     clk    ``u_tile3``        2,247   both inverting
8        clk    ``u_arb``          2,265   inverting
9        clk    ``u_arb``          2,264   not inverting
10       clk    top                881     inverting
11       hclk   top                82      not inverting
=======  =====  =================  ======  ===============

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``, 23,468 flops in all.

Supply
======

The block has one supply, VDD (0.70 V at TT), and one ground, VSS. The
abstract's supply pins are the ends of the rails and of the M8 straps at the
die's edge, but the block is fed from above: a checkerboard of 60 VDD and 57
VSS bumps at a pitch of 27.0 um with 16 um pads over the L, in 13 columns
from x = 10.8 um to 334.8 um and 13 rows from y = 12.42 um to 336.42 um,
wherever the pad is clear of the notch and a strap of its net lies under it
(the three VSS bumps of the top row at x = 36.45, 90.45 and 144.45 um have
none). Each bump feeds every M9 strap of
its net under its pad at three points 6 um apart. The top's grid stage lists
these points in ``reports/3_pdn_bumps.toml`` of the top's build folder
(Nuptse-SCH top: physical design, Bumps).

The static drop is at most 3% of the supply per rail, counted from the bump
pads, shared as 2.2% in the top's grid and 0.8% inside each partition. The drop
in the bumps, the package and the chip's own grid is not part of it. The
power at TT over the sustained workload's measured cell times, with 14.25
of 16 outputs matched in the average cell time, is 155.7 mW, of which each
tile draws about 37.3 mW, three quarters of it the memories' stated power
(run ``clean-11``). Averaged over the whole bench run, of which the traffic
fills 14%, it is about 135 mW (283.9 mW in release 1.1; Power over the
traffic window, in the runs folder). Each memory is clocked only at its
accesses, about 2 of the 16 edges of a cell time at that load; one clocked
at every edge would draw about 2.3 mW at its clock pin (Nuptse-SCH
specification, Memory clocks). The drops below are at the window's power.

================================================  ================================  =====
Drop                                              Figure                            Limit
================================================  ================================  =====
inside ``sch_tile_w``, its own run                0.26%                             0.8%
inside ``sch_tile_s``, its own run                0.36%                             0.8%
inside ``sch_arb``, its own run                   0.16%                             0.8%
top's grid, flat analysis                         0.62% on VDD, 0.58% on VSS        2.2%
whole rail, flat analysis                         0.77% on VDD, 0.95% on VSS        3%
top, sign-off command's lumped model              1.14%                             2.2%
================================================  ================================  =====

The sign-off figures of a partition and of the top add up to at most 1.50%
on either rail.
The sign-off command sinks each partition's current at one column of its
supply straps, which overstates the drop near that column. Run ``clean-3``
judged the top against an earlier split of 2% and 1%, so both tops stood
open there; run ``clean-5`` passes them at 2.2%. The project's flat analysis, in which every partition draws its
current through its own cells and grid, judges the top's grid and pins
against the top's 2.2% and the worst drop anywhere on the rail against the
3% (Nuptse-SCH top: physical design, Supply grid).

Estimates
=========

The platform's memory views are typical only, and the same view serves the
SS and FF corners with a 10% derate on its delays. Every timing figure of a
path through a memory, in the timing views and in any analysis with these
SPEFs, is therefore an estimate. The memories' power is the stated figure for
each macro (3 mW for a link RAM, 1.5 mW for a flow RAM, 1 mW for a list RAM
and 2.5 mW for the count RAM), so the power and every static drop above are
estimates too.
