=========================================
Scan output of sch_tile_w at TS_W = 8
=========================================

Run ``place-tsw8-1`` placed every level at TS_W = 8. ``sch_tile_w`` missed
setup by 16.9 ps on one endpoint, the functional path from the last flop of
chain 1 to ``scan_out[1]``:

=======================================================  ==========  =========
Point                                                    Delay (ps)  Time (ps)
=======================================================  ==========  =========
``u_tile.g_input[0].u_input.enqueue_index[2]`` (SDFHx1)  57.4        57.4
load buffer (BUFx6f, SLVT)                               23.0        80.4
four inverters (INVx6, SLVT) along the wire              68.4        148.8
``scan_out[1]``                                          18.1        166.9
required: 1,176 - 35 - 991                                           150.0
=======================================================  ==========  =========

The chains were cut from a serpentine over the rows, so chain 1 ended wherever
the serpentine did, here near input 0's memories at the west end, about
100 um from ``scan_out[1]`` on the east edge. In functional mode the scan
outputs carry the control ports' budget of 150 ps, and repair had strung four
inverters along that wire.

The stitch now turns each chain so that it ends at its flop nearest the scan
output. The chain then holds one long hop between the serpentine's two ends,
which is timed at the shift period of 10 ns only.

==========  ================  ================
Level       place-tsw8-1      place-tsw8-2
==========  ================  ================
sch_tile_w  -16.9 ps (1 end)  +43.8 ps
sch_tile_s  +20.4 ps          +23.0 ps
sch_arb     +16.8 ps          +40.6 ps
==========  ================  ================

The worst paths of ``place-tsw8-2`` are the bus ports' own budgets: a nominee
register to its ``req_key`` pin in ``sch_tile_w``, the end of chain 0 in
``sch_tile_s`` and a grant register to its ``gnt_valid`` pin in ``sch_arb``.
The same layouts timed with the shift constraints keep these setup slacks,
since the budgets inside a partition do not depend on the period. Their worst
hold, before any hold repair and on an ideal clock, is -10.7, -8.6 and -9.5 ps,
in the arbiter at the scan input of a flop that follows its neighbour in the
chain; the buffers for it come with the clock tree.
