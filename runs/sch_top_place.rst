=============
Top placement
=============

Five placements of ``sch_top`` at TS_W = 8 decided how the top's cells are
placed and where they may not go. The first four stand on the partitions of
run ``place-tsw8-2``, the fifth on the partitions with their bus pins in two
spans and their first clock trees. Timing is at SS in functional mode, on estimated wires and ideal
clocks, as the placement stage reports it. Overflow is that of a trial global
route of the placed top on M2 to M7, with the blocks' abstracts as
obstructions.

==============  ===========  ======  ====  ======  =================  ========  ======  ======
Run             Stage        WNS     TNS   Hold    Overflow (tracks)  DRC       Area    Cells
                             (ps)    (ps)  (ps)                                 (um2)
==============  ===========  ======  ====  ======  =================  ========  ======  ======
top-place-1     7_place      +94.7   0     +13.2   not run            not run   54,343  12,263
top-place-2     7_place      +216.4  0     +13.3   19,618             not run   54,037  9,390
top-place-3     7_place      +127.1  0     +13.2   1,435              not run   54,016  9,625
top-place-4     7_place      +187.5  0     +12.9   9,738              not run   54,008  9,614
top-place-5     7_place      +178.6  0     +35.0   0                  not run   53,996  9,201
==============  ===========  ======  ====  ======  =================  ========  ======  ======

Area is the placed cells with the blocks and the count RAM; cells leave out
taps and end caps.

Repeaters on the bus
====================

``top-place-1`` placed the top with the partitions' timing-driven global
placement. Timing met after global placement (+95.9 ps), and the placer still
spent three quarters of the top's cell area again on buffers::

  [INFO GPL-1013] Total timing-driven delta area: 612.81 (+75.64%)
  [INFO GPL-9047] The area went into buffers and sizes for the clock and for
  limits of slew, load and fanout, ...

Of its 5,022 ``rebuffer`` cells, 4,220 sat on nets that touch a block pin,
nearly all of them request-bus bits such as ``sch_arb/req_key`` (2,200) and
``sch_tile_s/req_key`` (974). Those bits cross the 10 to 12 um gaps between
partitions with more than 700 ps to spare in the flat timing, so the buffers
bought nothing and took room in the gaps. ``top-place-2`` places by wire
length alone (``flow/sch_top/global_place.tcl``); repair after placement then
added 2,475 buffers for long wires and slew, mostly on the two buses that run
round the arbiter, and the placed slack rose to +216.4 ps.

The gaps round the arbiter
==========================

A trial global route of ``top-place-2`` did not converge::

  [INFO GRT-9038] Overflow: 19618 tracks on 19045 gcell edges, 19045 edges short of tracks.

The overflowing nets run from tile 1's south edge to the arbiter's north edge,
12 um away, such as ``u_tile1/req_key[242]`` at x = 63 um to
``u_arb/req_key[882]`` at x = 120 um. Tile 1's own bus and tile 0's bus pass
its south edge as alternate pins, and in the gap they part: the own bits turn
east to the arbiter's north edge, tile 0's bits west to the band and down to
the arbiter's west edge. Every bit needs a horizontal run in the gap, and the
router, short of tracks there, routed them over tile 1 and the arbiter, where
M2 to M6 are blocked. The top's cells in the gap took M2 and pin access from
the same turn.

``top-place-3`` has no rows in the two gaps between the arbiter and tiles 1
and 2 (``clear_rows`` in ``flow/sch_top/floorplan.tcl``). Overflow fell to
1,435 tracks, most of it in the gap between the arbiter and tile 2, where the
same parting happens for the south arm. The top's logic moved out of the
corner into the inner strips and the band, and the slack fell from +216.4 to
+127.1 ps, still with room.

The slave's fence
=================

``top-place-4`` holds the AHB-Lite slave's flops and its two synchronizers in
the north end strip, by a fence that admits other cells, as the plan places
them; in ``top-place-3`` the placer had put them in the west inner strip
beside tile 0, 20 to 60 um south of their pins. The slack rose to +187.5 ps,
and the trial global route overflowed by 9,738 tracks, again over the
arbiter and tile 1, on tile 0's bits turning west out of the north gap. The
placement of the gap was not changed, so the swing from 1,435 tracks shows
that the gap runs at its capacity and the router's result there is not
stable.

The pin order
=============

After ``top-place-4`` the remaining overflow came from the pin order of the
tiles' bus edges, which interleaved a tile's own bus with the one it carries.
With each tile's own bits on the half of its bus edge over the arbiter and
the carried bits on the other half, the parting happens inside the tile, over
its full depth, rather than in a 12 um gap. The partitions changed their pin
placement so, which ``top-place-5`` follows.

The tiles' pin spans
====================

``top-place-5`` stands on tiles whose own request, accept and grant pins lie
on the half of the bus edge over the arbiter, with the bits they carry
beside them and the far-edge pins at the outer tile's offsets. A global route
of the top placed as ``top-place-4`` on the partitions of ``place-tsw8-3``
overflowed by 9,346 tracks, 303% of capacity over tile 1 at (90.1, 215.5) um.
With the new pin spans the buses no longer part in the gaps, and no gcell in
either gap round the arbiter is short of tracks. 2,620 tracks of overflow
were left, at worst 627% of capacity at (147.1, 330.6) um, over the north-east
corner of tile 0 (log lines in the tools folder). Of its 724 tie
cells, which hold the feedthrough inputs on its north edge, 695 stood in the
west inner strip: the placer keeps cells outside the AHB-Lite slave's group
out of the fence over the north end strip, and the repair after placement
copied the ties it found too far from their pins. Their wires then crossed the
tile's corner, where only M7 is open. The floorplan now packs the ties of
tile 0 and tile 3 into the end strips' rows beside their pins, in pin order,
fixed and under dont_touch, and the fence is taken off after global
placement, once its cells stand.

==================================  ============  ============  =============
Global route of the placed top      top-place-4   pin spans     top-place-5
==================================  ============  ============  =============
overflow (tracks)                   9,346         2,620         0
gcell edges short of tracks         9,147         2,116         0
tightest place (% of capacity)      303           627           99
wire length (um)                    500,247       349,868       313,608
==================================  ============  ============  =============

The placed slack moved with the partitions' views, which now carry the
clock insertion of their first trees, and with the scan chain of the top's
clk domain, which had ended on the first stage of ``u_bank.u_sync_req``
because the stitching script read the register's name with the database's
escapes.

