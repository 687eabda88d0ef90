=======================================================
Least delays at the boundaries, and one corner a repair
=======================================================

After run ``clean-2`` the three partitions signed off with 0.1 to 3.2 ps of
setup and hold, and the routed levels held about 22,600 cells more than at
synthesis, most of them hold buffers. ``scripts/hold_classes.py`` sorts the
hold buffers of a routed netlist by the port that their chain starts or ends
at, or as inside:

=================================  ==========  ==========  ==========  ==========
Hold buffers, run ``clean-2``      sch_arb     sch_tile_w  sch_tile_s  sch_top
=================================  ==========  ==========  ==========  ==========
request and accept bus inputs      5,560
inside                             884         1,984       2,545       785
ingress inputs                                 323         146         1,043
grant inputs                                   128         131
configuration, reset, cell start   29          59          43
other port paths                   3           4           25          221
all                                6,476       2,498       2,890       2,049
=================================  ==========  ==========  ==========  ==========

Two causes showed in the paths. Every boundary between partitions had a
minimum delay of 0 on both sides, so the receiving partition padded every
bus input for the launch register's clock-to-output that it could not count
on. And the flow repaired both corners in one session, where the port
budgets count from one reference register for both. Sign-off picks that
register at each corner alone. In the joint session of run ``closure-2`` the
arbiter read -28.7 ps of hold at SS and -14.7 ps at FF on bus inputs that a
session of FF alone found met by 13 to 19 ps, and padded them.

Runs
====

``closure-1`` gave each boundary class a least delay on the driving side
(-50 ps of minimum output delay) and 40 ps on the receiving side, with the
repair still in the joint session. Every level then missed setup at SS after
its last repair (-22.8 ps in the arbiter, -31.3 and -25.1 ps in the tiles):
the hold repair had made the arbiter's grant port buffers hold cells
(HB1xp67, 100 ps at SS) to reach 58 ps at FF, and the tiles gained hold
buffers on their request outputs (3,629 and 4,360 in all).

``closure-2`` took 30 ps and 20 ps, moved hold repair to sessions of FF
alone (stages ``8_hold`` and ``12_hold``), and placed the port buffers before
the tree, so that the budgets meet the cells that the top will see. The
arbiter's hold buffers fell to 1,639, but its grants still missed setup by
3 ps in the flow: the grant registers sit behind a clock gate for each input
and see the clock 27 ps after the mean at SS.

``closure-3`` gave the grants 20 ps and 10 ps, and let the last setup repair
spend up to 20% of area for 1% of the period (``ECO_AREA_PER_PERIOD``), since
it stopped short of its 10 ps target for too little gain. The flow then met
setup at SS by 16.1, 3.9 and 6.5 ps and hold at FF by 6.1, 6.2 and 7.5 ps.
The top, built on these views with its trunks balanced on each partition's
port registers, met flat setup at SS by 129.3 ps and flat hold at FF by
6.3 ps, and the boundary skew measure passed at -55.6 ps against 58.8 (from
-63.4).

Sign-off of ``closure-3``
-------------------------

=======================  ==========  ==========  ==========
Sign-off, ``closure-3``  sch_arb     sch_tile_w  sch_tile_s
=======================  ==========  ==========  ==========
setup at SS (ps)         +24.0       +28.3       -15.6
hold at FF (ps)          +2.8        +2.5        +7.5
flow, setup at SS (ps)   +16.1       +3.9        +6.5
flow, hold at FF (ps)    +6.1        +6.2        +7.5
=======================  ==========  ==========  ==========

``sch_tile_s`` missed setup at SS on 282 request outputs::

    fail output_setup/func/SS: -0.015593 ns (at least 0),
      u_tile.g_input[0].u_input.u_nominee.req_key[58]$_DFF_P_/QN to req_key[58];
      282 of 1636 endpoints miss, by 1.962 ns in all

The joint session's reference register misplaced the output budgets at SS
as it had the input budgets at FF, by up to 22 ps. Hold at FF, already
repaired at FF alone, still read 3.3 to 3.7 ps worse in sign-off on two
levels: sign-off's extraction and its reference register (``valid_q`` of
another input, 99 ps) differ from the flow's (63 ps in a session of the
router's extraction), on input paths that carry only their port buffer.

``closure-4`` ran the last setup repair with SS alone as well, and aimed hold
at 10 ps over the uncertainty, which covers the measured difference with
5 ps to spare. The arbiter then passed slack in sign-off, but both tiles
missed setup at SS on their request outputs, by 8.0 ps (164 ends) and
16.6 ps (149 ends)::

    fail output_setup/func/SS: -0.016553 ns (at least 0),
      u_tile.g_input[2].u_input.u_nominee.req_valid[5]$_SDFF_PP0_/QN to req_valid[37];
      149 of 1636 endpoints miss, by 0.9445 ns in all

The setup repair at SS had left them 12.1 and 9.6 ps, and the hold repair at
FF, aiming 10 ps over the tiles' 30 ps guarantee on the same outputs, then
put hold buffers on them that it could not see cost setup. The bus registers
drive the tile's own logic as well (a fanout of 10, 101 ps from clock to
output at SS) and are clocked about 30 ps after the tile's mean, while the
arbiter takes each bus bit into a port buffer and a register.
``closure-5`` gives the tile 250 ps of the bus hop and the arbiter 150 ps,
which leaves the top's 741 ps unchanged. Every partition then signed off
with more than 5 ps on both checks:

=======================  ==========  ==========  ==========
Sign-off, ``closure-5``  sch_arb     sch_tile_w  sch_tile_s
=======================  ==========  ==========  ==========
setup at SS (ps)         +7.0        +11.9       +11.4
hold at FF (ps)          +9.2        +11.2       +9.6
flow, setup at SS (ps)   +16.3       +12.0       +11.4
flow, hold at FF (ps)    +10.0       +12.3       +10.1
verdict                  record      PASS        PASS
=======================  ==========  ==========  ==========

The arbiter's run failed only the record check, whose figures were those of
run ``clean-2``. Its setup at SS lost 9 ps after the flow's last reading,
on the grant outputs, to the hold stage's buffers.

Top
===

The top balances its trunk on each partition's port registers, at first on
their mean arrival and then on the midpoint of their earliest and latest,
which the views' stage writes beside each timing view. On the views of
``closure-3`` the skew measure passed at -55.6 ps. On those of ``closure-4``
it read -59.3 ps with the branches balanced within 9 ps, and -45.4 ps within
5 ps. On those of ``closure-5`` it reads -63.1 ps at SS, from the arbiter's
grant registers to tile 3's accept registers, with the mean and with the
midpoint alike (the two placed the same delay buffers)::

    corner ss, mode func, propagated clocks, max u_arb to u_tile3:
      launch in u_arb 339.0 ps, capture in u_tile3 275.9 ps, skew -63.1 ps
    corner ss, mode func, propagated clocks, max u_tile3 to u_arb:
      launch in u_tile3 325.9 ps, capture in u_arb 294.1 ps, skew -31.8 ps

Taken off their derates (late 1.05, early 0.95), the arbiter's port
registers see the clock from 309.6 to 322.9 ps and tile 3's from 290.4 to
310.4 ps, so tile 3's branch came out about 16 ps early against the
arbiter's after routing, where the balance at the clock tree stage had
estimated it 4.7 ps late. The derates add about 30 ps to the 33 ps that
remain. Flat timing met setup at SS by 127.4 ps and hold at FF by 7.5 ps.

Results
=======

Hold buffers after ``closure-3`` (``python3 scripts/hold_classes.py``):

=================================  ==========  ==========  ==========  ==========
Hold buffers, run ``closure-3``    sch_arb     sch_tile_w  sch_tile_s  sch_top
=================================  ==========  ==========  ==========  ==========
request and accept bus inputs      793
request and accept bus outputs                 258         593
inside                             550         1,116       1,721       803
feedthrough inputs                             44          156
ingress inputs                                 23          10          2,258
grant inputs and outputs           101         72          64
configuration, reset, cell start   7           6           8
other port paths                   1           2           1           121
all                                1,452       1,521       2,553       3,182
=================================  ==========  ==========  ==========  ==========

The top now pads the ingress inputs, which the tiles take with a least delay
of 20 ps from the top's port buffer, and the tiles' own ingress padding
went; the two together grew from 1,981 to 2,324 buffers, because the top
repairs hold in a joint session of both corners.

Cells by level (placed cells, taps and fillers aside):

==========  =============  ==============  =========================================
Level       ``clean-2``    ``closure-3``   Change
==========  =============  ==============  =========================================
sch_arb     25,999         24,105          hold buffers -5,024, port buffers +2,897
sch_tile_w  25,750         25,877          hold buffers -977, port buffers +271,
                                           setup repair at the 10 ps margin
sch_tile_s  26,568         26,863          hold buffers -337, port buffers +285
sch_top     9,774          10,924          ingress hold buffers +1,215
all         140,409        140,509         four tiles, the arbiter and the top
==========  =============  ==============  =========================================

The routed total stays about 140,500 against the plan's 114,000 (by this count, which leaves out taps; run ``clean-2`` recorded 140,339 routed cells by the sign-off command's count). A buffer
at every port that switches is a sign-off rule (electrical), which the
earlier layouts met partly with hold buffers: 3,308 in the arbiter, about
1,100 in each tile. The synthesized logic is about 106,000 cells, the
clock trees about 2,000, and the hold buffers 12,800 (4,900 of them inside
the tiles, for the memories' 50 ps hold at every corner).
