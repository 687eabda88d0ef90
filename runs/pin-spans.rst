=====================
Tile bus pin spans
=====================

The top's trial global routes of runs ``top-place-3`` and ``top-place-4``
overflowed by 1,435 and 9,738 tracks in the gaps between the arbiter and
tiles 1 and 2 (Top placement, in this folder). Each tile's bus edge held its
own bus bit and the bit it carries for the outer tile side by side, slot by
slot, so the two buses of an arm left the tile as one band of 1,576 pins and
parted in the gap: the own bits turned toward the arbiter's facing edge and
the carried bits toward the band round the corner. Every turning wire crossed
the others in a gap 11.3 to 12.0 um wide.

The tiles now part the buses themselves. The own pins take the span of the
bus edge that lies over the arbiter when the tile stands as tile 1 or tile 2,
and the carried pins take the other span, both in bit order, input 0 to the
west (``sch_tile_w``) or south (``sch_tile_s``), which is the arbiter's own
order on its edges. The far-edge pins stand at the offsets of the own pins,
so the outer tile's own pins still meet the inner tile's far pins straight
across the channel. The feedthrough enters over the memories (M5 in
``sch_tile_w``, M6 in ``sch_tile_s``) and shifts sideways by about 73 um
inside the tile.

Run ``place-pins-1`` placed both tiles with the new spans. The global route of
each placed tile (``make congestion``) ends without overflow::

  sch_tile_w  [INFO GRT-9011] Tightest area (74.1, 42.2) (76.4, 44.5) um: 120% of what detailed routing can fill; 4.3% of the die is above 100%.
  sch_tile_s  [INFO GRT-9011] Tightest area (43.3, 53.6) (45.6, 55.9) um: 123% of what detailed routing can fill; 5.7% of the die is above 100%.

==========================  ============  ============  ============  ============
Tile                        sch_tile_w                  sch_tile_s
--------------------------  --------------------------  --------------------------
Run                         place-tsw8-3  place-pins-1  place-tsw8-3  place-pins-1
==========================  ============  ============  ============  ============
setup WNS at SS (ps)        +44.7         +35.9         +22.8         +28.7
global-route overflow       0             0             0             0
cells                       21,644        22,380        21,716        22,169
SLVT share                  6.8%          13.1%         9.2%          12.1%
==========================  ============  ============  ============  ============

The feedthrough's longer way costs the tiles about 500 to 700 repeaters and
more SLVT cells on the 200 ps feedthrough budget. The top placed on these
tiles (run ``top-place-5``) routes globally without overflow, where the same
top on the old pins overflowed by 9,346 tracks.

The tightest areas lie where the shifted feedthrough crosses the logic below
the memories. They were judged at detailed routing, which the later runs
(Clock tree and routing, in this folder) passed with no violation.

Pin DEFs for the top: ``build/sch_tile_w/13_fill.def`` and
``build/sch_tile_s/13_fill.def`` carry the pins as routed, unchanged since
``place-pins-1``.
