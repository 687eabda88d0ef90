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

Release 1.2
===========

Run ``clean-7`` (release 1.2's first sign-off run, commit 825aef6) failed the
measure again at -66.2 ps at SS, from the arbiter's grant registers (354.4
ps) to tile 3's accept registers (288.2 ps), with -35.7 ps on the way back.
Flat timing of ``clean-7``, read again in a session of SS, once with the 5%
derates and once with them set to 1, split that as follows:

- derates and the libraries' capacitance ranges: the early and the late
  clock arrival at one register lie 54 ps apart at SS (300.3 and 354.4 ps at
  the grant register), so a boundary path starts with some -53 ps whatever
  the balance;
- the routed balance left tile 3's branch 6.6 ps early: it came out of
  routing 29 ps early, took one delay buffer of 27.6 ps, and a second one of
  either Vt overshot;
- the view insertion: behind the ideal edge of the views' constraints the
  port registers' midpoint read 8.5 ps (arbiter), 7.0 ps (tile W) and 7.7 ps
  (tile S) early against flat timing, so that the arbiter came out about
  1.5 ps later than the tiles;
- the balance point: the midpoint between the earliest and the latest port
  register follows two outliers, and the arbiter's grant registers sit
  2.2 ps after its midpoint while tile 3's accept registers sit 2.8 ps
  before tile 3's.

Changes, in one rebuild of the partitions and the top (``skew-9``, a build
of its own):

- the view stage reads the port registers' arrivals behind the top's branch
  buffer (a BUFx12f at LVT with 20 ps at its input), which brings them within
  1.2 ps of flat timing, and writes the means over the input ports' and the
  output ports' registers apart;
- the top takes each partition's insertion as the midpoint of those two
  means;
- the routed balance takes delay cells from a menu of six (the delay buffer
  and two hold cells at both Vts, 20.9 to 41.5 ps at SS), adds, swaps or
  removes one a round, in up to three rounds.

The routed balance of ``skew-9`` took 7 Vt steps, one delay cell added (tile
3) and two swapped (tile 0, tile 2), and left every branch within 2 ps of the
target of 319.9 ps (318.9 to 321.7 ps). Flat timing, worst path of each
direction:

======  =================================  ============================  ============================
Corner  Pair (worst path)                  clean-7                       skew-9
======  =================================  ============================  ============================
SS      arbiter to tile 3, max             354.4 to 288.2 ps, -66.2 ps   340.6 to 286.7 ps, -53.9 ps
SS      tile 3 to arbiter, max             339.4 to 303.7 ps, -35.7 ps   343.2 to 291.8 ps, -51.4 ps
SS      arbiter to tile 0, max             352.7 to 294.2 ps, -58.5 ps   339.2 to 284.1 ps, -55.1 ps
SS      tile 0 to arbiter, max             347.3 to 299.9 ps, -47.4 ps   335.7 to 288.9 ps, -46.8 ps
FF      arbiter to tile 3, min             178.6 to 220.7 ps, +42.1 ps   176.6 to 222.2 ps, +45.6 ps
======  =================================  ============================  ============================

``measure-skew`` passes in ``skew-9`` with 3.7 ps in hand. The derates'
share stays: with both clock paths near 320 ps at SS, a balance within 2 ps
leaves about 4 ps for the registers' place inside their partitions.

Later runs of the same build, each on the one before:

==========  =====================================================  ======================  ======================
Run         Change                                                 Worst arbiter to tile   Worst tile to arbiter
==========  =====================================================  ======================  ======================
skew-9      as above                                               -55.1 ps (tile 0)       -51.4 ps (tile 3)
skew-10     the partitions' hold stage takes out the hold buffers  -58.4 ps (tile 3)       -49.4 ps (tile 3)
            that the routed layout no longer needs
skew-10b    skew-10, the partitions' branches behind one more      -58.6 ps (tile 3)       -51.3 ps (tile 3)
            shared trunk buffer; dropped (target +15 ps, hold at
            SS -2.4 ps in flat timing)
skew-11     skew-10, the views' balance registers on the bus       -54.6 ps (tile 0)       -58.4 ps (tile 3)
            ports alone; the routed balance swapped tile 3's
            delay cell back and forth and left it 7.1 ps late
skew-12     skew-11, each swap timed in place                      -55.7 ps (tile 3)       -52.3 ps (tile 3)
==========  =====================================================  ======================  ======================

Flat timing of ``skew-10`` read the clock at the four bus groups: the
arbiter's grant and request registers at 319.5 and 320.8 ps (midpoint of
early and late at SS), the tiles' accept and key registers at 313.7 to 317.8
ps, while the balance report put the branches within 2.4 ps of each other. The
partitions' bus registers thus stand 4 to 8 ps off the branch latencies that
the balance reads, unequally between the levels, and the register pair that
the worst path picks moves the measure by a few picoseconds from one build
to the next: the margin left in ``skew-12`` is 3.1 ps.

Run ``clean-8`` (release 1.2's run) rebuilt ``skew-12``'s flow from a clean
checkout and read the same: the routed balance within 1.3 ps of its target
of 327.0 ps, and flat timing's worst boundary skew -55.7 ps at SS (the
arbiter to tile 3) and -52.3 ps back, on both revisions, and +47.3 ps at FF.
``measure-skew`` passes with 3.1 ps in hand. Run ``clean-9``, whose top was
built with its constraints read on extracted wires and the hold cells freed,
read -55.9 ps.
