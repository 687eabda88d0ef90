=========================================
Scan output of sch_tile_w at TS_W = 8
=========================================

Run ``place-tsw8-1`` placed every level at TS_W = 8. ``sch_tile_w`` missed
setup by 16.9 ps on one endpoint, the functional path from the last flop of
chain 1 to ``scan_out[1]``::

  Startpoint: u_tile.g_input[0].u_input.enqueue_index[2]$_DFF_P_
  Endpoint: scan_out[1] (output port clocked by clk)
    57.4   57.4 v .../QN (SDFHx1_ASAP7_75t_L)
    23.0   80.4 v load_slew898/Y (BUFx6f_ASAP7_75t_SL)
    ...
    18.1  166.9 v scan_out[1] (out)
  -991.0  150.0   output external delay
                 -16.9   slack (VIOLATED)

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
Shift mode was not timed at placement.
