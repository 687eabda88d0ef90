=========================
Clock tree and routing
=========================

These runs took the partitions from placement to a routed, filled layout.
Timing below is from the flow's own reports: both modes at SS and FF in one
session, placement or global-route estimates up to stage 9 and extracted
wires at stage 10. Hold is the worst of the FF scenes, setup that of SS.

cts-1: memories on the register leaves
======================================

The first tree used LVT buffers (BUFx16f at the root, BUFx4 to BUFx12f below)
with a skew limit of 30 ps. The memories' clock pins were taken off the clock
before the tree was built and then connected to the nearest register leaf
net. Hold repair after the tree then ran out of room:

================  ===========  ===========  ===========
Level             sch_tile_w   sch_tile_s   sch_arb
================  ===========  ===========  ===========
hold buffers      4,923        4,423        1,305
setup WNS (ps)    0.0          -7.0         +0.1
hold WNS (ps)     -51.1        +2.5         -55.9
cells             27,816       26,841       20,865
================  ===========  ===========  ===========

In ``sch_tile_w`` the repair stopped at its limit of 20% of the cells
(RSZ-0508). Two causes showed in the paths. A list RAM hung on a leaf buffer
at the end of a long wire got its clock 154 ps after the leaf, with a slew of
349 ps, so every data pin behind it needed that much more hold::

  22  178.8  108.8   22.5  127.3 ^ clkbuf_leaf_22_clk/Y (BUFx8_ASAP7_75t_SL)
            348.8  154.1  281.4 ^ u_tile.g_input[1].u_input.u_list.u_ram/clk (fakeram7_64x28)
                             -161.7   slack (VIOLATED)

And every input port is held from the mean clock arrival with a minimum delay
of 0, so an input path needs the derates on the tree (5% early, 5% late, about
21 ps on 210 ps of insertion), the 8 ps of uncertainty and the register's hold
time, about 40 ps at SS, before any skew. In the arbiter that is true of its
3,150 bus inputs.

Each tree was compared before any repair on ``sch_tile_w``, at FF:

=====================================  ============  ===========  ==========
Tree                                   hold misses   hold TNS     setup WNS
                                       (memories)    (ns)         at SS (ps)
=====================================  ============  ===========  ==========
SLVT, 15 ps, memories on leaves        866 (618)     -64.9        -5.2
SLVT, 15 ps, memories in the tree      450 (216)     -8.4         +7.4
=====================================  ============  ===========  ==========

Built with the memories on the clock, the tree gives each memory a leaf
buffer of its own beside it, at the depth of the register leaves, so it is
clocked with the registers rather than ahead of them on a tree of its own.
The SLVT buffers took the insertion delay from 206 to 230 ps down to 182 to
193 ps, and the limit of 15 ps brought the spread that the timer sees with
derates from 58 to 42 ps. Hold buffers (HB1xp67 to HB4xp67, which the
platform's bar on weak sizes excludes) are freed for hold repair alone: at FF
an HB4xp67 gives about 30 ps, a BUFx2 about 12.

route-1 and route-2
===================

``route-1`` built that tree and repaired with a setup margin of 5 ps and a
hold margin of 8 ps. The tiles then took about 2,100 to 2,300 hold buffers and the
arbiter 6,600, two for each bus input. The arbiter routed with no violation,
but detailed routing of both tiles stopped at once::

  [ERROR DRT-0073] No access point for u_tile.g_input\[0\].u_input.u_flow_high.u_ram/rd_out[0] (fakeram_32x46).
  1024 pins have none (...). 1024 pins of blocks lie on no track of their layer

The memories' M4 pins stand 0.048 um apart from the macro's origin, and the
memories were placed on the row grid of 0.27 um, so most pins fell between
M4 tracks. ``route-2`` places each memory on a row at which its pins meet
the tracks, every 2.16 um, stepping down from the north edge (or up from the
south edge in ``sch_tile_s``), and every level routes with no violation.

=========================  ==========  ==========  ==========
route-2                    sch_tile_w  sch_tile_s  sch_arb
=========================  ==========  ==========  ==========
tree latency at SS (ps)    191 - 204   192 - 209   193 - 200
tree skew at SS (ps)       13.2        17.2        6.7
hold buffers (tree, GR)    2,112       2,308       6,578
setup WNS, routed (ps)     +2.3        -1.0        -1.2
hold WNS, routed (ps)      +0.4        +1.6        +0.9
router violations          0           0           0
cells                      24,513      25,104      25,742
utilization                55%         56%         58%
=========================  ==========  ==========  ==========

Both routed margins are thin. Sign-off read the arbiter of ``route-1``
(the same layout) at -0.5 ps of setup on two bus inputs, and 21 of its ports
without a buffer (Partition sign-off, in this folder).

route-3 to route-10: port buffers and the ECO stages
====================================================

The port buffers first went in before the tree (``route-3``) and then at the
start of global routing (``route-4``). Either way the arbiter's bus inputs
took a port buffer and hold buffers behind it, and the window between hold
at FF and setup at SS closed::

  Startpoint: req_key[116] (input port clocked by clk)
     1    1.5   14.3    2.3 1187.5 v req_key[116] (in)
     1    1.1   19.2   28.4 1215.9 v hold10551/Y (HB1xp67_ASAP7_75t_L)
     1    0.5   20.4   57.1 1273.0 v hold1113/Y (HB3xp67_ASAP7_75t_L)
     1    0.7   14.3   27.2 1300.2 v hold1114/Y (HB1xp67_ASAP7_75t_L)
                             -15.6   slack (VIOLATED)

The ECO stage on the routed database (``route-5`` and ``route-6``) adds a
buffer only where a port still meets logic after hold repair (391 in the
arbiter, 820 and 859 in the tiles), routes only the changed nets and repairs
once more on extracted wires:

=========================  ==========  ==========  ==========
route-6, stage 11_eco      sch_tile_w  sch_tile_s  sch_arb
=========================  ==========  ==========  ==========
setup WNS at SS (ps)       +0.3        +0.2        0.0
hold WNS at FF (ps)        +1.3        +1.8        +1.7
router violations          0           0           0
cells                      25,734      26,552      25,999
=========================  ==========  ==========  ==========

Sign-off then passed the arbiter and read ``sch_tile_s`` 5.8 ps short of hold
at FF on 53 inputs, because it counts the port budgets from a register chosen
at FF alone. A hold repair in a session of FF alone (``route-7``) mended those
inputs in the flow's eyes, but its hold buffers made 78 grant inputs of
``sch_tile_w`` miss setup at SS by up to 19.7 ps at sign-off, since that
session could not see SS. It was taken out. ``route-9`` rebuilds ``route-6``
exactly, with a hold stage that only sizes the hold buffers that a sign-off
run lists, and ``route-10`` gives ``sch_tile_s`` the 53 sizes taken from
``signoff-8``:

===============================  ============  ============
sch_tile_s                       route-9       route-10
===============================  ============  ============
hold buffers changed             0             53
hold WNS at FF, flow (ps)        +1.8          +7.3
router violations                0             0
===============================  ============  ============
