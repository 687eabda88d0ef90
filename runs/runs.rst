====
Runs
====

Runs of the partitions through placement. Timing is at SS with the functional
constraints, 5% derates and the uncertainty, on estimated wires and an ideal
clock, so hold is before any repair. Overflow is that of a global route of the
placed level (``make congestion``). No level is routed yet, so no DRC count
exists. Area is the placed cells and memories, cells exclude taps.

==============  ==========  =========  ======  ======  =======  ========  =====  ======  ======
Run             Level       Stage      WNS     TNS     Hold     Overflow  DRC    Area    Cells
                                       (ps)    (ps)    (ps)                      (um2)
==============  ==========  =========  ======  ======  =======  ========  =====  ======  ======
place-tsw10     sch_tile_w  7_place    +0.7    0       -7.9     0         n/r    6,031   23,130
place-tsw10     sch_tile_s  7_place    +2.7    0       -8.0     0         n/r    6,058   23,183
place-tsw10     sch_arb     7_place    +28.5   0       -8.1     0         n/r    3,547   21,497
spares-1        sch_arb     5 (fail)                                                      
place-tsw8-1    sch_tile_w  7_place    -16.9   -16.9   -10.7    0         n/r    5,802   21,617
place-tsw8-1    sch_tile_s  7_place    +20.4   0       -8.0     0         n/r    5,833   21,705
place-tsw8-1    sch_arb     7_place    +16.8   0       -7.9     0         n/r    3,117   19,058
place-tsw8-2    sch_tile_w  7_place    +43.8   0       -10.7    0         n/r    5,811   21,605
place-tsw8-2    sch_tile_s  7_place    +23.0   0       -8.6     0         n/r    5,833   21,716
place-tsw8-2    sch_arb     7_place    +40.6   0       -9.5     0         n/r    3,117   19,040
place-tsw8-3    sch_tile_w  7_place    +44.7   0       -10.8    0         n/r    5,814   21,644
place-tsw8-3    sch_tile_s  7_place    +22.8   0       -8.6     0         n/r    5,833   21,716
place-tsw8-3    sch_arb     7_place    +40.4   0       -10.7    0         n/r    3,116   19,018
top-place-5     sch_top     7_place    +178.6  0       +35.0    0         n/r    53,996  9,201
top-place-6     sch_top     7_place    +150.4  0       +35.7    0         n/r    53,704  7,784
top-route-1     sch_top     10_route   trial                    0         471
top-route-2     sch_top     10_route   +142.3  0       +12.4    0         4      54,426  15,230
top-route-3     sch_top     10_route   +134.1  0       +13.9    0         0      54,530  16,276
top-route-4     sch_top     10_route   +203.3  0       +14.8    0         0      n/r     9,881
top-route-5     sch_top     10_route   +138.5  0       +11.7    0         0      n/r     9,219
top-route-6     sch_top     10_route   +158.2  0       +13.2    0         0      53,873  9,691
==============  ==========  =========  ======  ======  =======  ========  =====  ======  ======

``place-tsw10`` is the first placement of every level at TS_W = 10, from which
the timestamp width was set (Timestamp width from measured counts, in this
folder). ``spares-1`` stopped in global placement (Arbiter spares after the
grant banks).
``place-tsw8-1`` and ``place-tsw8-2`` are the levels at TS_W = 8, before and
after the scan chains were turned to end beside their outputs (Scan output of
sch_tile_w at TS_W = 8). ``place-tsw8-3`` has the denser supply straps that
the static drop asked for (Supply straps and static drop); it is the layout
that Nuptse-SCH partitions: floorplans describes, shown below.

The ``sch_top`` rows stand on the partitions' layouts of their time (Top
placement, and Top clock tree and route, in this folder). Their placement
timing has ideal clocks at the top; from the clock tree on, hold is at FF
after repair, routed timing is on extracted wires, and DRC is the router's
own count. ``top-route-6`` is the routed top that the documents describe.

The CI flow on ``sch_tile_w`` (stage 6, checks, equivalence) and the sign-off
command's early run on each level of ``place-tsw8-3`` passed: no unconstrained
endpoint, no constraint that names nothing, legal macros, whole supplies, the
stitched netlist equivalent to the RTL with ``scan_en`` low, and SIGNOFF
PARTIAL (lock, placement taps, exceptions, constrained and sdc passed) at
every level. The first equivalence run failed on a stale netlist (First
equivalence check of sch_tile_w).

.. figure:: place-tsw8-3_sch_tile_w.png

   sch_tile_w, run place-tsw8-3: memories along the north edge, bus at the
   south edge.

.. figure:: place-tsw8-3_sch_tile_s.png

   sch_tile_s, run place-tsw8-3: memories in two columns along the east edge,
   bus at the west edge.

.. figure:: place-tsw8-3_sch_arb.png

   sch_arb, run place-tsw8-3: a bus at each edge, control at the north-east
   corner.
