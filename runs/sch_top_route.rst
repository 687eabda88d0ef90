========================
Top clock tree and route
========================

Eight runs took ``sch_top`` from placement to a routed layout with no router
violation. Each starts from the partitions' views and streams as they stood
then: runs 1 to 5 from the tiles' two pin spans and the first routed
partitions, run 6 from the partitions after the arbiter's select change and
their port buffers, whose arbiter is 81.054 um wide instead of 81.540, and
run 8 from the partitions' next streams, with no change at the top. Timing
is the route stage's own report on extracted wires: setup at SS and hold at
FF, functional mode.

===========  ==========  ======  ====  ======  ========  =====  ======  ======
Run          Stage       WNS     TNS   Hold    Overflow  DRC    Area    Cells
                         (ps)    (ps)  (ps)                     (um2)
===========  ==========  ======  ====  ======  ========  =====  ======  ======
top-route-1  10_route    trial                 0         471
top-route-2  10_route    +142.3  0     +12.4   0         4      54,426  15,230
top-route-3  10_route    +134.1  0     +13.9   0         0      54,530  16,276
top-route-4  10_route    +203.3  0     +14.8   0         0      n/r     9,881
top-route-5  10_route    +138.5  0     +11.7   0         0      n/r     9,219
top-route-6  10_route    +158.2  0     +13.2   0         0      53,873  9,691
top-route-7  10_route    +208.4  0     +14.4   0         0      53,854  9,346
top-route-8  10_route    +168.9  0     +12.6   0         0      53,849  9,422
===========  ==========  ======  ====  ======  ========  =====  ======  ======

Area is the placed cells with the blocks and the count RAM; cells leave out
taps, end caps and fillers; n/r marks an area that was not recorded.
``top-route-1`` was a trial without hold repair, to see whether the layout
routes at all.

The count RAM's pins
====================

In ``top-route-1`` 465 of the 471 violations stood on M4 at the count RAM's
pin edge: spacing and line-end rules between a signal via on each pin and
the end of the M4 supply bar beside it, 24 nm away. The platform's abstract
of ``fakeregfile_128x64`` obstructs M4 from 0.1 um to 8.26 um only, so the
router took the 0.1 um strip at the pins for free and dropped its vias
there. The tiles' memories, whose abstracts obstruct M4 over the whole
macro, are reached along M4 and route clean. A run-time copy of the count
RAM's abstract with M4 obstructed over the whole macro, named in the
sign-off configuration, cleared all 465. A 1 um halo of no rows round the
RAM, kept since, did not clear them, and a top-level M4 obstruction over the
RAM made them shorts.

The same trial left 150 violations at the south port strip beside the gap
between the arbiter and tile 2, where the repair had crowded buffers for the
carried buses into the strip's short rows at the gap's mouth. The port
strips beside both gaps have no rows since.

Vias at the tiles' north edges
==============================

``top-route-2`` left 4 V4 cut-spacing violations, all on pairs of the tiles'
north-edge pins on neighbouring M5 tracks, 48 nm apart, where an M7 supply
strap crosses the channel or the north end strip. The strap's via stacks to
the first rail, 0.27 um from the tile's edge, block M5 there, so both pins of
a pair turn to M4 at once, and their vias collide. Rows now stand 0.54 um
clear of every block's top and bottom edge, which leaves room to stagger the
vias: ``top-route-3`` routed with no violation.

Buffers against crosstalk
=========================

The repair at global route in ``top-route-3`` added 4,408 buffers on 4,233
nets into or over the partitions, to sharpen their edges against switching
neighbours, while only 8 slew limits were broken. No limit of the sign-off
asks for this, and the buffers took the rows of the strips and the band
from the bus's repeaters. The tool's own cure is turned off for the top
(the hooks in the tools folder), and the cells fell from 16,276 to 9,881.

``top-route-4`` then left four pins over their slew limit, the worst
``u_tile3/ft_gnt_valid_in[56]`` at 348.8 ps against 259.1 ps. The tie cells
of tile 3's grant feedthrough inputs, which sit on its bus edge, had been
packed into the east end strip with the rest, 80 um away across the tile.
Ties now go to the rows beyond the edge that their pin is on, so tile 0's
and tile 3's grant ties stand in the channels, and ``top-route-5`` had no pin
over a limit.

Rows clear of the blocks' sides
===============================

On the narrower arbiter the first route of run 6 left 1,398 violations, all
at the arbiter's west edge. Its east edge stays at the notch's inner corner,
so its west edge moved 0.864 um east, onto an M7 VDD strap whose via stacks
at the band's rail ends blocked M4 and M6 beside 394 of its west pins. Rows
now end 1 um from every block's side, as they do round the count RAM, so no
stack stands within reach of a block's pins, and ``top-route-6`` routed with
no violation.

Clock tree of top-route-6
=========================

The tree's balance, at SS, and where each branch lands at FF. A partition's
figure is the clock's arrival at its pin plus its view's shortest clock
tree path, which lies within 25 ps of its registers' mean; the top's and the
gates' figures are their registers' mean arrival.

==============================  ==========  ==========
Branch                          SS (ps)     FF (ps)
==============================  ==========  ==========
top's own registers             281.9       170.8
behind the capture gate         281.2       166.1
behind the select gate          279.8       163.5
u_tile0                         282.9       180.4
u_tile1                         271.8       170.6
u_tile2                         281.7       183.2
u_tile3                         273.7       185.1
u_arb                           279.3       173.7
==============================  ==========  ==========

22 delay buffers stand in front of the early branches. At SS the branches
lie within 11.1 ps of each other. At FF the tiles' insertion shrinks less
than the top's own tree, so the tiles land up to 11.4 ps after the arbiter
and 21.6 ps after the registers behind the select gate.
Hold repair at FF added 1,209 buffers, most of them on the ingress ports and
on the paths into the tiles' grant and configuration inputs; the bus nets
between partitions keep their wire alone.

The count RAM's clock
=====================

In ``top-route-6`` the count RAM hung on its nearest leaf and saw the clock at
360.5 ps at SS, 79 ps after the top's registers, since its two clock pins
load the leaf with 50 fF; the sign-off command's run then found the edge at
that leaf's flops at 126.7 ps at TT, against 60 ps. In ``top-route-7`` the
RAM has a buffer of its own, BUFx12f, fed from the net ahead of that leaf,
and sees the clock at 309.5 ps. The same run streams each partition exactly
as its own flow streamed it (Top sign-off, in this folder).
