==============================
Release 1.2 power and area
==============================

Release 1.1 (run ``clean-5``) signed off at 283.9 mW and 140,922 placed cells,
14,844 of them hold buffers. The sign-off power report split as follows
(``scripts/power_groups.py`` on the sign-off runs of ``clean-5``):

==============================  ==========  ==========  =======  ==========  ==========
mW                              sch_tile_w  sch_tile_s  sch_arb  sch_top     design
                                                                 (own)
==============================  ==========  ==========  =======  ==========  ==========
memory clock pins               36.61       36.61       0        4.58        151.02
memory leakage                  2.06        2.06        0        0.13        8.38
clock tree                      0.95        1.11        0.73     0.64        5.48
registers and logic             0.66        0.69        0.96     0.82        4.48
stated memory power             28.01       28.01       0        2.50        114.53
total                           68.29       68.47       1.69     8.67        283.89
==============================  ==========  ==========  =======  ==========  ==========

The design column counts both copies of each tile. The memories' views
charge 1.345 pJ at each rise and each fall of their clock, and every memory
was clocked at all 16 edges of a cell time, so the 66 clock pins took 151 mW
whether the memories were enabled or not. The memory figures rest on the
platform's typical-only memory views and are estimates.

Memory clock gating
===================

Each memory wrapper now holds a clock gate whose enable is the memory's chip
enable (Nuptse-SCH specification, Memory clocks). The match trace stays
identical to the model's over the sustained workload (21,687 matches), and
every level's bench passes once the memory models count busy cycles in time
(Memory slot check on gated memory clocks).

Hold buffers by cause
=====================

``scripts/hold_classes.py`` on the routed netlists of ``clean-5`` breaks the
hold buffers down by cause. A chain that reaches several kinds of sink takes
the first class of the list; a buffer whose chain ends both at an output port
and at registers inside counts as a partition output.

==================  ==========  ==========  =======  =======  ======
Cause               tile W      tile S      arbiter  top      design
                    (each)      (each)
==================  ==========  ==========  =======  =======  ======
memory inputs       472         589         0        138      2,260
scan shift          1,381       970         540      234      5,476
partition inputs    407         309         2,146    1,562    5,140
partition outputs   391         257         195      77       1,568
clock tree stage    98          0           33       162      391
other               3           0           0        3        9
all                 2,752       2,125       2,914    2,176    14,844
==================  ==========  ==========  =======  =======  ======

Timed at FF in OpenROAD on the routed layouts and sign-off's parasitics, the
classes have these causes. Scan chains were stitched by location, so most
links joined flops behind different clock gates, whose clocks stood about
21 ps apart (median of 300 links in tile W). The arbiter's bus inputs took a
least delay of 20 ps, counted from the early reference register, while their
capture registers sit behind a clock gate for each input and see the clock
117 to 122 ps after the clock pin against a reference at 102 ps. The top
drives the tiles' enqueue inputs from its own pins, whose budgets count from
the top's registers, 30 to 35 ps ahead of the tiles' capture registers at
FF. The memories' inputs missed their 50 ps of hold by up to 29 ps in tile W
and 35 ps in tile S. Every partition-output buffer met hold by 12.9 ps or
more without its buffer in the final layout: they were placed on placement
estimates and never taken out, and the repair's smallest hold cell adds about
12 ps where most paths were a few picoseconds short.

Attempts
========

Three attempts of different kinds were made on the hold buffers, each judged
on the routed levels of the flow (stage ``12_hold`` and, for the top, its
``13_fill``). Hold buffers per level, design total with both tile copies:

==========  =================================================  ======  ======  =====  =====  ======
Run         Change                                             tile W  tile S  arb    top    design
==========  =================================================  ======  ======  =====  =====  ======
clean-5     release 1.1                                        2,752   2,125   2,914  2,176  14,844
r12-1       gated memory clocks on a branch per input hung     1,899   1,510   1,643
            on the clock port's net; routed hold margin 6 ps
r12-2       no hold repair in the global-route stage           1,248   1,466   1,306
r12-3       scan by clock net, bus least delays 45 and 35,     2,340   1,549   350    2,084  10,212
            memory branches per input on the root's net
r12-4       no hold repair before routing                      1,725   1,191   345
r12-5       bus least delays 35 and 25, hold repair after      2,021   996     511
            the tree restored
r12-6       memory gates moved up their own tree level by      1,592   796     511    2,530  7,817
            level
r12-7       one memory branch from the clock port, gates       1,441   1,011   511    2,213  7,628
            only where it helps; ingress 25 ps early
r12-8       ingress registers 40 ps early                      1,482   990     511    1,886  7,341
r12-9       ingress registers 30 ps early, only groups of      1,475   907     511    2,112  7,387
            ingress registers alone
clean-7     release 1.2's first sign-off run                   1,492   915     511    2,254  7,579
skew-9      constraints read again on extracted wires; the     1,487   907     459    1,253  6,500
            top's balance on the views' input and output
            registers behind its branch buffer
skew-10     the partitions' hold stage takes out the hold      1,190   824     434    973    5,435
            buffers that the routed layout no longer needs
skew-12     skew-10, the balance on the bus registers, each    1,190   824     434    1,039  5,501
            swap timed in place (clean-8, the release)
skew-13     skew-12, the top's constraints read on extracted   1,190   824     434    2,112  6,574
            wires, routed margin 5 ps
skew-14     skew-13, hold cells in the top's routed repair     1,190   824     434    1,465  5,927
            (clean-9: slew failure at SS)
skew-15     skew-14, buffers on nets over 12 fF keep their     1,190   824     434    1,466  5,928
            cell; sign-off's timing checks alone passed
==========  =================================================  ======  ======  =====  =====  ======

The first attempt schedules the memory clocks early. The branch hung on the
clock port's net (``r12-1``) led the registers by 46 to 78 ps at FF, but its
wires loaded the port and slowed each tile's whole tree by about 20 ps, and
the top's balance, which had read its latencies before the branch, left the
tiles 20 to 40 ps late. Branches per input on the root buffer's net, and
gates moved up their own tree level by level (``r12-6``), loaded the tree's
upper nets with long wires and moved the registers below them by 5 to 29 ps,
which raised the misses between registers. The kept schedule (``r12-7`` on)
drives one branch from the clock port through a buffer of its own beside the
root buffer and moves a gate onto it only where that brings its memory
earlier; no register of the tree moves. Tile S's memory-input buffers fell
from 589 to about 20. Tile W's memory row spans the whole north edge, far
from the clock pin on the east edge, and the branch's wire reaches its
western memories no sooner than the tree does, so about 420 remain. The
routed hold margin fell from 10 to 6 ps in the same attempt (design review
P3), and the global-route stage stopped repairing hold in its session of both
corners (``r12-2``).

The second attempt works on the scan order and the bus. Grouped by clock
net, the chains took the scan buffers from 5,476 to under 100. The bus's least
delays were raised on both sides. At 45 and 35 ps (``r12-3``) the arbiter's
bus buffers fell from 2,146 to about 300, but the tiles' outputs took about
1,000 each; with no hold repair before routing (``r12-4``) the router's setup
repair of the global-route stage repaired hold in its session of both corners
all the same, so the repair after the tree was restored. At 35 and 25 ps the
two sides add up to about 1,500.

The third attempt clocks the tiles' enqueue capture registers ahead of the
tree mean, so that the top's enqueue ports meet hold with fewer buffers. At
25, 40 and 30 ps early the top's ingress buffers fell from about 2,100 to
1,700 to 1,900: the top's enqueue paths miss hold by about 30 ps at FF, three
hold buffers each, and the registers that the early ones feed inside the
tile took some buffers in turn.

The fourth attempt takes out hold buffers that the routed layout no longer
needs. Timed at FF on ``skew-9``'s routed tile W, with the constraints read
on extracted wires, 963 of its 1,487 hold buffers each left 8 ps or more of
hold on their paths with their own delay taken off: the repairs after the
tree and on the global route had padded those paths on estimated wires.
The partitions' hold stage now takes out, in each group of hold buffers that
drive one another, the one that leaves the most, where that is at least the
routed margin and 2 ps, in two rounds, and the routed repair puts back what
a path then lacks (Nuptse-SCH partitions: floorplans, Least delays). It took
out 332, 88 and 12 buffers, and the levels ended 297, 83 and 25 buffers
lighter at the same hold slack. The top's buffers on partition inputs moved
with the balance: 1,115 in ``skew-9``, 784 in ``skew-10``, 1,739 in
``skew-11``, whose balance left tile 3 7.1 ps late, and 847 in ``skew-12``.
The top's enqueue paths lie within a few picoseconds of needing one more
buffer each, so the top's count follows the branches' latencies at FF
closely.

Release run
===========

Run ``clean-8`` (Clean rebuild) against ``clean-5``. Power is sign-off's, at
TT, averaged over the whole workload run of the testbench:

==============================  ==========  ==========  =======  ==========  ==========
mW, clean-8 (clean-5)           sch_tile_w  sch_tile_s  sch_arb  sch_top     design
                                                                 (own)
==============================  ==========  ==========  =======  ==========  ==========
memory clock pins               0.81        0.80        0        0.05        3.26
                                (36.61)     (36.61)              (4.58)      (151.02)
memory leakage                  2.06        2.06        0        0.13        8.38
clock tree                      1.02        0.86        0.66     0.68        5.10
registers and logic             0.65        0.64        0.96     0.82        4.37
stated memory power             28.00       28.00       0        2.50        114.51
total                           32.55       32.36       1.62     4.18        135.62
                                (68.29)     (68.47)     (1.69)   (8.67)      (283.89)
==============================  ==========  ==========  =======  ==========  ==========

The memories' clock pins see 0.35 edges a cell time in tile W, 0.34 in tile S
and 0.18 at the count RAM (2.2%, 2.1% and 1.1% of the 16 edges;
``power_groups.py --edges``), against 16 in ``clean-5``. These figures and
the power above are averages over the whole run, of which the workload's
measured cell times are only 14.4%; the rest is configuration, fill and
drain with the inputs mostly idle. Over the measured cell times the bench
reads 14.25 dequeue words a cell time (89% of a full matching), the tiles'
memories are clocked at 2.08 and 2.04 edges a cell time (13.0% and 12.8%)
and the count RAM at 0.89, and the design draws 155.9 mW (run ``pw-1`` on
this run's build; Power over the traffic window, in this folder).

==========  ============  ============  ============  ============  ==========================
Level       Placed cells  Hold buffers  Setup at SS   Hold at FF    Sign-off
            clean-8       clean-8       (ps)          (ps)
            (clean-5)     (clean-5)     clean-8       clean-8
                                        (clean-5)     (clean-5)
==========  ============  ============  ============  ============  ==========================
sch_tile_w  24,967        1,190         +12.0 (+6.0)  +7.5 (+11.7)  PASS
            (26,720)      (2,752)
sch_tile_s  24,556        824           +34.7         +7.5 (+9.2)   PASS
            (26,221)      (2,125)       (+15.6)
sch_arb     22,789        434           +28.8         +7.1 (+9.0)   PASS
            (25,245)      (2,914)       (+15.6)
sch_top     8,693         1,039         +110.6        +1.0 (+8.2)   PASS; hold under the 5 ps
            (9,795)       (2,176)       (+147.6)                    aimed at (pending list)
design      130,528       5,501
            (140,922)     (14,844)
==========  ============  ============  ============  ============  ==========================

Revision B's arbiter reads +29.1 ps and +7.1 ps with 96 cells added and none
moved, and its top as the base's. Setup and hold are the worst over both
modes. Flat timing of both revisions reads +99.1 ps at SS and +6.7 ps at FF
(+121.8 and +10.1 ps in ``clean-5``), and the skew across the partitions
-55.7 ps at worst at SS (-49.1 ps in ``clean-5``; Clock balance at the
boundary).

Hold buffers by cause in ``clean-8`` (``make measure-hold`` on its build):

==================  ==========  ==========  =======  =======  ======
Cause               tile W      tile S      arbiter  top      design
                    (each)      (each)
==================  ==========  ==========  =======  =======  ======
memory inputs       336         24          0        0        720
scan shift          20          20          11       10       101
partition inputs    243         289         251      847      2,162
partition outputs   539         391         169      80       2,029
clock tree stage    52          100         3        42       349
other               0           0           0        60       140
all                 1,190       824         434      1,039    5,501
==================  ==========  ==========  =======  =======  ======

The hold buffers meet the target of 6,000 after the fourth attempt. The
top's "other" are the 60 hold cells that the routed top puts in front of
the count words' registers for hold at SS (Nuptse-SCH top: physical design,
Routing).

The top's hold at FF reads +1.0 ps in sign-off against the 5 ps that the
specification aims at, on the enqueue ports, where the flow read +6.1 ps:
the top's routed stages read their constraints before the wires are
extracted, so their reference register for the port budgets stands about
5 ps off sign-off's. Read on extracted wires, the repair has some 20 ps to
add on each enqueue path at FF: 6,574 hold buffers in the design with delay
buffers alone (``skew-13``), and 5,927 with the hold cells freed
(``skew-14``), which run ``clean-9`` signed off at +9.5 ps but with a slew
failure at SS on one input buffer made a hold cell. That row stays in the
pending list (Nuptse-SCH top: physical design, Routing).

First release run
=================

Run ``clean-7`` (at ``825aef6``) against ``clean-5``, before the fourth
attempt and the skew work; its power was that of ``clean-8`` within 0.05 mW
at every level:

==========  ============  ============  ============  ============  ==========================
Level       Placed cells  Hold buffers  Setup at SS   Hold at FF    Sign-off
            clean-7       clean-7       (ps)          (ps)
            (clean-5)     (clean-5)     clean-7       clean-7
                                        (clean-5)     (clean-5)
==========  ============  ============  ============  ============  ==========================
sch_tile_w  25,253        1,492         +11.2 (+6.0)  +4.6 (+11.7)  PASS
            (26,720)      (2,752)
sch_tile_s  24,631        915           +39.6         +6.4 (+9.2)   PASS
            (26,221)      (2,125)       (+15.6)
sch_arb     22,866        511           +28.8         +7.1 (+9.0)   PASS
            (25,245)      (2,914)       (+15.6)
sch_top     9,913         2,254         +122.6        +8.6 (+8.2)   PASS
            (9,795)       (2,176)       (+147.6)
design      132,547       7,579
            (140,922)     (14,844)
==========  ============  ============  ============  ============  ==========================

Revision B's arbiter reads +29.1 ps and +7.1 ps with 96 cells added and none
moved, and its top as the base's. Setup and hold are the worst over both
modes. Flat timing of both revisions reads +115.1 ps at SS and +4.1 ps at FF
(+121.8 and +10.1 ps in ``clean-5``).

Hold buffers by cause in ``clean-7`` (``make measure-hold``):

==================  ==========  ==========  =======  =======  ======
Cause               tile W      tile S      arbiter  top      design
                    (each)      (each)
==================  ==========  ==========  =======  =======  ======
memory inputs       423         25          0        0        896
scan shift          20          19          9        33       120
partition inputs    377         262         474      2,014    3,766
partition outputs   617         510         18       17       2,289
clock tree stage    55          99          10       123      441
other               0           0           0        67       67
all                 1,492       915         511      2,254    7,579
==================  ==========  ==========  =======  =======  ======

The hold buffers stayed above the 6,000 of the target after the three
attempts, with tile W's memory inputs and the top's enqueue ports holding
most of what was left. Tile W's "partition outputs" are mostly on paths from
the request registers, which feed both the bus outputs and the accept trees
inside, so they count in that class by the rule's order.

Two more results of that run were misses, both closed in ``clean-8``:

- Tile W's hold at FF read +4.6 ps in sign-off against the 5 ps that the
  specification aims at, on ``cfg_flow[5]``, an input whose port budget
  sign-off counts from a reference register 3.5 ps off the flow's (the flow
  read +8.1 ps). The flow took its reference register before the wires were
  extracted; its partitions' routed stages now read the constraints again
  on extracted wires (Nuptse-SCH partitions: floorplans, Least delays), and
  tile W reads +7.5 ps in ``clean-8``.
- The skew across the partitions read -66.2 ps at SS against the project's
  58.8 ps (-49.1 ps in ``clean-5``), from the arbiter's latest grant register
  at 354.4 ps to tile 3's earliest capture register at 288.2 ps. The causes
  and the fix are in Clock balance at the boundary (in this folder); it reads
  -55.7 ps in ``clean-8``.

The count RAM's read data at SS shows the cost of its early clock: its
clock pin leads the registers that take its word by about 208 ps there, and
flat timing of ``clean-7`` read that path's hold at SS at +2.6 ps. With the
branches balanced anew it read -0.2 ps in run ``skew-9``, and the routed top
now puts a hold cell in front of each count word's register that lies
under 3 ps at SS (60 in ``clean-8``, which reads +12.3 ps there).
