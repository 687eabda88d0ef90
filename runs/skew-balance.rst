=============================
Clock balance at the boundary
=============================

Release 1.0 failed the project's skew measure across the partitions at
-63.1 ps at SS against 58.8 ps (run ``clean-3``). Flat timing put the worst
pair on the path from the arbiter's grant registers to tile 3's accept
registers:

::

  corner ss, mode func, propagated clocks, max u_arb to u_tile3: launch in u_arb 339.0 ps, capture in u_tile3 275.9 ps, skew -63.1 ps
  corner ff, mode func, propagated clocks, min u_arb to u_tile3: launch in u_arb 179.8 ps, capture in u_tile3 212.0 ps, skew +32.2 ps

About 30 ps of that is the 5% derates on two clock paths of some 300 ps. The
rest came from three places. Inside each partition the port registers
spread by 19.1 ps (arbiter), 25.0 ps (tile W) and 11.5 ps (tile S) at SS,
because the tree builder balances a clock gate's branch against the free
leaves only coarsely; the arbiter's grant registers, each group behind its
own gate, were up to 9 ps after its mean. At the top, the branch balance
ran on placement estimates in steps of a whole delay buffer (about 20 ps)
against a 5 ps tolerance, and after routing tile 3's branch came out 16 ps
early against the arbiter's.

Fix
===

Each partition now balances its port registers' clock groups to the tree's
mean arrival at SS (flow, port_balance.tcl): after the tree, by the size and
Vt of each group's own buffer or a nearby clock net for its gate or leaf,
and on the routed layout again by Vt alone. The top balances its branches
once more on the routed, extracted top, at SS alone, by the Vt of each
branch's own cells and a delay buffer more or less (flow, sch_top/eco.tcl).
Its target is the latest of the branches' earliest latencies, since a
branch without a delay buffer can only come earlier by its buffer's Vt.

Attempts
========

All on the same synthesis netlists, in a build of their own; the figures
are the port registers' earliest and latest arrival at SS from each
partition's timing view, and flat timing's worst boundary skew.

==========  =====================================================  ================  ================  ================  ==========
Run         Change                                                 sch_arb (ps)      sch_tile_w (ps)   sch_tile_s (ps)   Flat skew
==========  =====================================================  ================  ================  ================  ==========
clean-3     release 1.0                                            145.8 to 164.9    161.2 to 186.2    171.7 to 183.1    -63.1
skew-1      a delay cell in front of each early group              worse at the      n/r               n/r               n/r
                                                                   tree: 182.0 to
                                                                   199.5
skew-2      size and Vt of the group's buffer, a late gate one     145.9 to 160.5    160.4 to 183.7    172.3 to 183.3    -57.9
            buffer up the tree, tolerance 4 ps
skew-3      as skew-2, and Vt steps again on extracted wires       151.0 to 161.3    172.2 to 188.0    173.7 to 183.3    n/r
skew-4      as skew-3, a gate or leaf may take a nearby net of     150.6 to 160.2    170.6 to 184.4    173.7 to 183.3    -59.0
            its driver's level, kept only where it lands nearer
skew-5      as skew-4, tolerance 3 ps                              149.2 to 160.3    172.7 to 188.4    184.0 to 194.7    n/r
skew-6      skew-4 with the top's routed balance                   150.6 to 160.2    170.6 to 184.4    173.7 to 183.3    -53.5
skew-7      skew-6, output drivers kept through hold repair        150.7 to 160.2    169.6 to 182.9    174.5 to 183.6    -51.2
skew-8      skew-7, memory pins' drivers kept as well              150.7 to 160.2    168.3 to 182.3    173.4 to 184.7    -45.5
==========  =====================================================  ================  ================  ================  ==========

The flat figures of the ``skew-`` runs were read in a build folder that
the runs shared, and are not exact: ``clean-4``, whose layouts equal those of
``skew-7`` byte for byte, read -54.6 ps where ``skew-7`` read -51.2 ps. The
cause was not found; the release's figures come from the clean runs.

``skew-1`` failed because the smallest delay cell adds about 17 ps with its
wire, more than any group was off, so groups overshot and were padded again.
``skew-5`` moved a free leaf of tile S onto a net of the level above, which
loaded it and moved tile S's whole tree 8 ps later on the routed layout; a
tolerance below the Vt step chases the placement estimate's error. The
flow keeps 4 ps.

At the top, the routed balance first aimed at the branches' mean with Vt
steps alone. It brought the branches from 290.7 to 310.5 ps to 295.7 to
306.9 ps at SS in its first form, but the arbiter's branch, with no delay buffer
of its own, stayed 6.7 ps late, and flat timing read -59.0 ps. Aiming at
the latest of the branches' earliest latencies, with a delay buffer added
where a whole one lands nearer, brought them to 300.6 to 306.2 ps and the
flat skew to -53.5 ps (``skew-6``).

In ``skew-6`` tile W's hold repair at FF had resized a feedthrough's port
buffer to a hold cell, which drove the output load at SS with 158 ps after
the last setup repair, and the sign-off command read -4.0 ps of setup on
``ft_req_key_in[72]`` to ``ft_req_key_out[72]``. Buffers that drive output
ports now keep their size through hold repair, which pads ahead of them
(``skew-7``: tile W +10.0 ps of setup, +11.8 ps of hold).

Run ``clean-4`` (``make signoff`` of both revisions from a clean checkout at
the commit of ``skew-7``) built the partitions byte for byte as ``skew-7``.
Its flat timing read -54.6 ps at SS, from the arbiter (334.5 ps) to tile 0
(279.9 ps), and revision B's -54.9 ps. The sign-off command failed tile W on
slew: a hold repair at FF had resized the buffer on its link memory's write
data (``rebuffer852``) to a hold cell, whose slew at SS read 0.337 ns against
0.32. A session of FF alone does not see it, and the global route's repair
had resized it back in between. Buffers that drive a memory's pin now keep
their size through every hold repair as well, and so do the output drivers
through the global route's repair (``skew-8``: tile W +6.0 ps of setup,
+11.7 ps of hold, no slew over the limit). ``clean-4`` was stopped during
the top's sign-off, which had passed every check up to then.

Result
======

Run ``clean-5`` (release 1.1) rebuilt everything from a clean checkout
after that fix. The worst boundary pairs of flat timing, before and after:

======  =================================  ============================  ============================
Corner  Pair (worst path)                  clean-3                       clean-5
======  =================================  ============================  ============================
SS      arbiter to tile 3, max             339.0 to 275.9 ps, -63.1 ps   328.9 to 283.5 ps, -45.4 ps
SS      worst of all pairs, max            -63.1 ps (arbiter to tile 3)  -49.1 ps (arbiter, 330.8 ps,
                                                                         to tile 0, 281.7 ps)
FF      arbiter to tile 3, min             179.8 to 212.0 ps, +32.2 ps   176.5 to 214.7 ps, +38.2 ps
FF      arbiter to tile 0, min             178.7 to 212.2 ps, +33.5 ps   176.0 to 213.3 ps, +37.3 ps
======  =================================  ============================  ============================

``measure-skew`` passes on both revisions (revision B's flat timing: -49.4
ps), with 9.7 ps in hand. The routed balance brought the branches from
287.8 to 308.0 ps to 299.1 to 304.6 ps at SS, with 7 Vt steps and one delay
buffer added in front of tile 3's branch. Flat setup at SS is +121.8 ps and
flat hold at FF +10.1 ps (+127.4 and +7.5 ps in ``clean-3``). The port
registers of the routed partitions take the clock at 150.7 to 160.2 ps
(arbiter), 168.3 to 182.3 ps (tile W) and 173.4 to 184.7 ps (tile S) after
their clock pins at SS.

Left open: the 5% derates on both clock paths take about 30 of the 58.8 ps,
and the partitions' own port registers still spread by 9.5 to 14.0 ps at
SS; the balance at the tree reads placement estimates, which after routing
were off by up to 5 ps a group, and the Vt steps on extracted wires cannot
make an SLVT buffer faster or an LVT one slower.
