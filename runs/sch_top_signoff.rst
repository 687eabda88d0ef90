============
Top sign-off
============

The sign-off command ran whole on ``sch_top`` three times: on ``top-route-6``
without its DRC, and on ``top-route-7`` and ``top-route-8`` with it. Each run
reads the routed DEF, the merged stream, the partitions' views and streams
and the count RAM's run-time abstract that the sign-off configuration
names. ``make sch_top-signoff`` makes the last one in ``build/signoff/sch_top``.

=====================  ==============  ==============  ==============
Check                  top-route-6     top-route-7     top-route-8
                       (no DRC)
=====================  ==============  ==============  ==============
structure              fail (24)       pass            pass
clocks                 fail (126.7)    pass            pass
lvs                    fail (cells)    pass            pass
drc                    not run         pass            pass
ir                     5.09%           5.09%           5.09% (open)
levels                 fail            fail            open
record                 no row          recorded        fail (moved)
all others             pass            pass            pass
verdict                FAIL            FAIL            FAIL
=====================  ==============  ==============  ==============

Causes and fixes
================

``structure`` listed 24 AHB-Lite inputs that nothing reads: ``ahb_hburst``,
``ahb_hprot``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``. The interface
ignores the first two, a transfer starts on ``htrans[1]`` and the registers
are 16 bits wide, so they are allowed with that reason.

``clocks`` found 6 of 963 clock pins over the 60 ps slew limit at TT, the
worst at ``u_count.word_load`` with 126.7 ps: the count RAM's two clock pins,
50 fF, hung on the same leaf. The RAM now has a BUFx12f of its own, fed from
the net ahead of that leaf, and the largest clock slew at a register is
22.5 ps.

``lvs`` found the three partitions "not drawn as in its library". The stream
script had copied each partition's pin shapes to the drawing datatype, and the
top's generated vias had taken the place of a partition's via of the same name
(``VIA45_1_2_58_58``, with other rows of cuts). Each partition is now merged
exactly as its flow streamed it, and the top's own vias carry the top's
name.

``record`` failed in the last run only because the layout had moved since
the figures were recorded (setup slack 0.177 ns against 0.215 ns); the
figures of ``top-route-8`` are recorded since.

What stays open
===============

``ir`` reads 35.6 mV (5.09%) on VDD and 27.0 mV (3.86%) on VSS, both at the
centre of tile 0, against the top's 2%. Each copy of ``sch_tile_w`` counts
with the 68.4 mW of its own run, and the analysis sinks it at the nodes of
the tile's M6 supply straps nearest the instance's centre, 29 nodes at x =
76.545 um: the largest M6 currents in the tile (up to 5.2 mA) run from the
nearest M7 vias into that column. A tile draws its current along its
straps, and the grid's own estimate with the current spread over the tile is
5.1 mV (0.7%). No flat analysis with the partitions' own grids was run, so
the pending row calls this a fault of the command's model of a partition,
with the command's figure.

``levels`` waits for each partition's own whole run on the stream that the
top merges: ``sch_tile_w``'s last run said FAIL, and ``sch_tile_s`` and
``sch_arb`` have none on these streams yet.

Figures of top-route-8
======================

==============================  ===================
Figure                          Value
==============================  ===================
setup slack, func, SS           +176.7 ps
hold slack, func, FF            +9.5 ps
hold slack, func, SS            +31.1 ps
clock latency (mean, SS)        271.7 ps
clock skew                      30.5 ps
port skew                       8.8 ps
clock slew at a register        22.5 ps
router violations, DRC          0, 0
wire length                     275,850 um
power at TT (workload)          145.5 mW, 144.0 mW of it in blocks and memory
static drop, VDD and VSS        5.09%, 3.86%
==============================  ===================

The DRC of the merged stream took 41 minutes of the run's 43 and found no
marker beyond the stock blocks' (175,380 stock markers).

Later runs
==========

The open items above were settled in the clean rebuilds (Clean rebuild, in
this folder): the levels check passes on the partitions' own runs, the
record was taken again, and the flat analysis showed the static drop to be a
fault of the grid, fixed since (Top supply grid from flat drop).
