=============
Clean rebuild
=============

``make -j3 -k signoff THREADS=4`` ran in a fresh clone with an empty build
folder: ``clean-1`` at commit ``5da434a`` and ``clean-2`` at ``d7efee8``, the
second with ``TOP_SIGNOFF_ARGS=--record``. Each synthesized every level, laid
out the three partitions and the top to GDS, ran the sign-off command on
each partition and then on the top, flat timing across the levels and the
project's own checks on the routed levels.

Every layout stage repeats exactly. The partitions' synthesis netlists, DEFs
and routed netlists of both runs equal those of ``route-9`` (``sch_tile_w``,
``sch_arb``) and ``route-10`` (``sch_tile_s``) byte for byte, and their GDS
does too since the streams are written without a time stamp. The top of
``clean-1`` differed from ``top-route-8``, because ``sch_tile_s``'s views had
changed with its hold stage after that run.

The first attempt stopped at once: flat timing and the top's synthesis had no
prerequisites on the partitions' databases and views, so they started before
the partitions existed. The top's rules now name every view, stream and
database that they read.

clean-1
=======

Whole run: 72 minutes (458 minutes of processor time).

::

  SIGNOFF PASS sch_tile_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS sch_tile_s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS sch_arb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF FAIL sch_top (not signed off): 27 passed; failed: levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults
          fail pending/*: nothing fails under the pending row sch_top:levels: remove the row
          fail power_mw: 284.21, recorded as 147.27 (within 2.95)
          fail drop/VDD: 5.3984 % (at most 2), 37.8 mV at u_tile3 (300.564, 76.497)

The top's levels check passed on the partitions' own runs, so its open row
went. The record check failed because the recorded figures were those of
``top-route-8``, whose partitions in the south arm and the arbiter had no run
of their own and counted without power. Of the own checks, every scan chain
flushed, the reset from unknown passed, the Vt mix and the top's floorplan
passed, and the skew across the partitions failed at -65.1 ps. The flat
static drop was not yet part of ``make checks``; run on the same levels it
read 7.66% (Top supply grid from flat drop).

clean-2
=======

Whole run: 76 minutes. The partitions' runs, identical to those of
``clean-1``, passed again, and the top's run recorded its figures
(``runs/signoff.csv``, copied from the run's checkout):

::

  SIGNOFF PASS sch_tile_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS sch_tile_s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS sch_arb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  OPEN  ir           1 of 2 items passed, 973 s
          fail drop/VDD: 2.0764 % (at most 2), 14.5 mV at u_tile0 (76.545, 293.307) [open: tool: ...]
  SIGNOFF OPEN sch_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top now has the supply grid of 5.4 um straps and 27.0 um bumps (Top
supply grid from flat drop). Its drop by the command's lumped model stays
just over 2% at the centre of tile 0, the open row that the flat analysis
stands in for. The own checks, on the routed levels:

==========================  ==============================================  ======
Check                       Result                                          Status
==========================  ==============================================  ======
scan flush                  12 chains through the levels, 23,468 flops,     pass
                            and each level's own chains
reset from unknown          READY 169 cycles after the reset, RTL and       pass
                            netlists
Vt mix                      16,501 SLVT of 140,339 cells (11.8%)            pass
top floorplan               63.5% of the core, channels 10.3 to 12.0 um     pass
bump feed points            configuration equal to the grid's report        pass
flat static drop            1.59% (VDD) and 1.99% (VSS) worst, top share    pass
                            1.56% and 1.19%
skew across partitions      -63.4 ps at SS, u_arb to u_tile3, beyond        fail
                            58.8 ps
==========================  ==============================================  ======

Flat timing across the levels met setup by 120.7 ps at SS and hold by 2.3
ps at FF, in both modes; the FF hold path runs from the top's crossbar
select register to its ``xbar_sel`` port. ``make signoff`` ended with exit
code 2, from the skew measure alone.

Not run in these rebuilds: pictures (made from their databases afterwards),
``make ci`` (run apart, in a clean clone with an empty home folder, which
passed in 18 minutes).

clean-3
=======

``make -j3 -k signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone at
``f14f6b9``, with the revision B arbiter and top, the project's checks on
both revisions and the hand-off views of both. Its sign-off steps ran three
times, each time on the same layouts:

- The first pass failed the lock check at every level: the copy of the
  locked limits beside that clone predated the lock's change, and was
  brought up to date. Revision B's arbiter also failed the electrical check,
  24 pins over the 0.32 ns slew limit on the cell start register's net,
  which the ECO had spread to sixteen new gates across the arbiter::

      fail slew/func/SS: 24 pins over; worst eco_4_start_match_nor/B 0.4887 ns (at most 0.32)

  The ECO script now takes that register through a buffer beside it for
  each output (``d520d05``), and the sign-off steps ran again.
- The project's checks then found the bump feed points of the top's
  configuration stale (``make bumps``) and the flat drop stopped on them: the
  tiles' outlines had come out one row smaller at the new port budgets, the
  top's L shrank from 345.600 to 344.790 um, and three VSS bumps of the north
  row lost their straps. The feed points were regenerated (``b5d3d38``) and
  the two tops' sign-off ran again.

The partitions' layouts, streams and reports equal those of run
``closure-5`` in the working build.

Results:

================================  =========================================================
Item                              Result
================================  =========================================================
sch_tile_w, sch_tile_s, sch_arb   SIGNOFF PASS; setup +11.9, +11.4, +7.0 ps at SS, hold
                                  +11.2, +9.6, +9.2 ps at FF
sch_top                           SIGNOFF OPEN, open only ir (2.07% VDD, 2.10% VSS, the
                                  'tool:' row); setup +197.0 ps, hold +14.0 ps, 283.9 mW
revision B, sch_arb               SIGNOFF PASS; 96 cells added, none moved; setup +6.2 ps,
                                  hold +9.2 ps; frozen table and equivalence with the
                                  patched RTL pass
revision B, sch_top               SIGNOFF FAIL; frozen failed with an error (the command
                                  refuses a start equal to the final layout; its
                                  pending row came after the run began), ir open;
                                  setup +197.0 ps, hold +13.7 ps
flat timing                       setup +127.4 ps at SS, hold +7.5 ps at FF
scan flush                        12 chains, 23,468 flops, on both revisions
reset from unknown                READY 169 cycles after reset, RTL and netlists, both
                                  revisions
Vt mix, top floorplan             8.0% SLVT; 63.4% of the top's core, channels 10.8 to
                                  11.9 um
skew across the partitions        fails: -63.1 ps at SS against 58.8 ps
flat static drop                  passes: worst 1.60% VDD and 1.97% VSS of 3%, top share
                                  1.56% and 1.20% of 2%, each partition inside its 1%
bump feed points                  pass
hand-off                          52 files for each revision, with their manifests
================================  =========================================================

From the checks::

    build/sch_top/10_route.v: 12 chains flushed, 0 through black boxes, 23468 scan flops, 2521 cycles a pass, 0 faults
    FAIL corner ss, mode func, propagated clocks, max u_arb to u_tile3: skew -63.1 ps, beyond 58.8 ps
    top share 10.89 mV (1.56%), limit 2.0%
    FLAT IR PASS
    handoff eco: 52 files in build/handoff/eco, commit e4dc151894ac45d14059a6aed6d519302fd2720d-dirty

The hand-off's manifests name the clone's commit with ``-dirty``, since the
sign-off runs had rewritten ``runs/signoff.csv`` there (``--record``).



clean-4
=======

``make -j3 -k signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone at
``f125277``, with the partitions' port registers balanced and the top's new
stages. Revision B's arbiter, ``sch_arb`` and ``sch_tile_s`` passed. Tile W
failed on slew::

    fail slew/func/SS: 1 pins over; worst rebuffer852/Y 0.3372 ns (at most 0.32)

A hold repair at FF had resized the buffer on tile W's link memory's write
data to a hold cell, and a hold session of FF alone does not see the slow
corner's slew (Clock balance at the boundary). The run was stopped while
the two tops were in sign-off, every check of theirs having passed up to
then. Flat timing read +129.7 ps of setup at SS, +10.1 ps of hold at FF and
a boundary skew of -54.6 ps.

clean-5
=======

``make -j3 -k signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone at
``7c0bc56``, after the buffers that drive memory pins were kept through
every hold repair. Whole run: 106 minutes (774 minutes of processor time),
exit code 0. It is release 1.1's run; the commits after ``7c0bc56`` change
documents and run records only.

::

    SIGNOFF PASS sch_tile_s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_arb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_arb_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_tile_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sch_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  =========================================================
Item                              Result
================================  =========================================================
sch_tile_w, sch_tile_s, sch_arb   SIGNOFF PASS; setup +6.0, +15.6, +15.6 ps at SS, hold
                                  +11.7, +9.2, +9.0 ps at FF; drop 0.60, 0.75, 0.09% of
                                  0.8%
sch_top                           SIGNOFF PASS; setup +147.6 ps, hold +8.2 ps, 283.9 mW;
                                  drop 2.07% VDD and 2.10% VSS of 2.2%
revision B, sch_arb               SIGNOFF PASS; 96 cells added, none moved; setup +15.9
                                  ps, hold +9.0 ps; frozen table and equivalence with the
                                  patched RTL pass
revision B, sch_top               SIGNOFF PASS; setup +147.6 ps, hold +8.0 ps
flat timing, both revisions       setup +121.8 ps at SS, hold +10.1 ps at FF, both modes
scan flush                        12 chains, 23,468 flops, on both revisions, and each
                                  level's own chains
reset from unknown                READY 169 cycles after reset, RTL and netlists, both
                                  revisions
Vt mix, top floorplan             8.3% SLVT of 140,922 cells; 63.3% of the top's core,
                                  channels 10.8 to 11.9 um
skew across the partitions        passes: -49.1 ps at SS (revision B -49.4 ps) against
                                  58.8 ps
flat static drop                  passes: worst 1.60% VDD and 1.97% VSS of 3%, top share
                                  1.56% and 1.20% of 2.2%
bump feed points                  pass
hand-off                          52 files for each revision, with their manifests
================================  =========================================================

From the checks::

    build/sch_top/13_fill.v: 12 chains flushed, 0 through black boxes, 23468 scan flops, 2521 cycles a pass, 0 faults
    design        140922 cells,  11639 SLVT (8.3%), every copy of a partition counted
    skew: 0 faults
    top share 10.89 mV (1.56%), limit 2.2%
    whole rail 13.80 mV (1.97%), limit 3.0%
    FLAT IR PASS
    handoff eco: 52 files in build/handoff/eco, commit 7c0bc5612c5ae6e656a7a21abb51184426ab31f0-dirty

In the two manifests the tiles' 13 files each are equal, and of the top's
13 its DEF, netlist, abstract, pin order, parasitics of every corner and
constraints of both modes (9); the top's stream and timing views differ, as
they hold the revised arbiter, and so do the arbiter's own files but its
abstract, pin order and constraints. The manifests name the clone's commit
with ``-dirty``, since the sign-off runs rewrote ``runs/signoff.csv`` there
(``--record``); that file is committed from the clone.

Not run in this rebuild: pictures (made from its databases afterwards, in
the same clone) and ``make ci``, run apart in a clean clone with an empty
home folder at ``7c0bc56``, which passed (33 minutes at low priority beside
this run).

clean-6
=======

``make -j3 -k signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone at
``062bcd8``, the first rebuild of release 1.2. The partitions and revision
B's arbiter gave SIGNOFF PASS, with hold at FF of +4.0 ps (tile W), +4.5 ps
(tile S) and +7.1 ps (arbiter), under the specification's 5 ps in the tiles,
where the flow had read +6.5 and +6.3 ps. The tiles' routed hold margin went
from 6 to 8 ps (5 ps and the measured difference), and the run was stopped
during the tops' sign-off to give its cores to ``clean-7``; every check that
the tops had finished by then had passed.

clean-7
=======

``make -j3 -k signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone at
``825aef6``. It is release 1.2's run; the commits after ``825aef6`` change
documents, run records and the scan flush's reader of chain reports, which
it runs again on this build. Whole run: about 120 minutes, the first 30 of
them beside the end of ``clean-6``.

::

    SIGNOFF PASS sch_tile_s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_arb_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_arb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_tile_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sch_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  =========================================================
Item                              Result
================================  =========================================================
sch_tile_w, sch_tile_s, sch_arb   SIGNOFF PASS; setup +11.2, +39.6, +28.8 ps at SS, hold
                                  +4.6, +6.4, +7.1 ps at FF; drop 0.21, 0.32, 0.11% of
                                  0.8%; 32.5, 32.4, 1.62 mW
sch_top                           SIGNOFF PASS; setup +122.6 ps, hold +8.6 ps, 135.7 mW;
                                  drop 1.00% of 2.2%
revision B, sch_arb               SIGNOFF PASS; 96 cells added, none moved; setup +29.1
                                  ps, hold +7.1 ps
revision B, sch_top               SIGNOFF PASS; setup +122.6 ps, hold +8.6 ps
flat timing, both revisions       setup +115.1 ps at SS, hold +4.1 ps at FF, both modes
scan flush                        failed in the run on the chain reports' new count of
                                  links between clock nets ("cannot read"); run again on
                                  this build with the reader fixed: 12 chains, 23,468
                                  flops, and each level's own chains
reset from unknown                READY 169 cycles after reset, RTL and netlists
Vt mix, top floorplan             9.6% SLVT of 132,547 cells; 63.3% of the top's core,
                                  channels 10.8 to 11.9 um
skew across the partitions        fails: -66.2 ps at SS against 58.8 ps (Release 1.2
                                  power and area)
bump feed points                  pass
================================  =========================================================

clean-8
=======

``make -j3 -k signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone at
``ed4bc64``. It is release 1.2's run: the commits after ``ed4bc64`` change
documents and run records, and the top's routed stages, which they take
back to ``ed4bc64``'s (see ``clean-9``). Whole run: 95 minutes, part of it
beside the flow runs ``skew-13`` and ``skew-14`` and the probes of flat
timing (4 threads each). ``make signoff`` ended with exit code 0.

::

    SIGNOFF PASS sch_tile_s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_arb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_arb_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_tile_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  =========================================================
Item                              Result
================================  =========================================================
sch_tile_w, sch_tile_s, sch_arb   SIGNOFF PASS; setup +12.0, +34.7, +28.8 ps at SS, hold
                                  +7.5, +7.5, +7.1 ps at FF; drop 0.21, 0.32, 0.11% of
                                  0.8%; 32.5, 32.4, 1.62 mW
sch_top                           SIGNOFF PASS; setup +110.6 ps, hold +1.0 ps at FF (under
                                  the 5 ps aimed at; pending list), 135.6 mW; drop 1.00%
                                  of 2.2%
revision B, sch_arb               SIGNOFF PASS; 96 cells added, none moved; setup +29.1
                                  ps, hold +7.1 ps
revision B, sch_top               SIGNOFF PASS; setup +110.6 ps, hold +1.0 ps
flat timing, both revisions       setup +99.1 ps at SS, hold +6.7 ps at FF and +12.3 ps at
                                  SS, both modes
scan flush                        12 chains, 23,468 flops, both revisions, and each level's
                                  own chains
reset from unknown                READY 169 cycles after reset, RTL and netlists
Vt mix, top floorplan             9.8% SLVT of 130,458 cells; 63.2% of the top's core,
                                  channels 10.8 to 11.9 um
skew across the partitions        -55.7 ps at worst at SS (arbiter to tile 3), both
                                  revisions, against 58.8 ps
flat static drop, bumps           pass (top share 0.58 and 0.51%)
hold buffers (measure-hold, run   5,501 against 6,000; 130,528 placed cells
on the build after the run)
================================  =========================================================

clean-9
=======

``make -j3 -k signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone at
``a2d0159``, with the top's routed stages reading their constraints on
extracted wires and its hold repair free to use hold cells. The partitions
and revision B's arbiter were those of ``clean-8`` and gave the same
verdicts and figures. The tops failed:

::

    SIGNOFF FAIL sch_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL sch_top_eco (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold at FF read +9.5 ps at the top (+1.0 ps in ``clean-8``) and setup
+110.4 ps, but two pins broke the slew limit at SS: ``u_tile0/scan_in[1]``
at 0.362 ns and its driver ``input2170/Y`` at 0.357 ns, against 0.320 ns.
The hold repair had made that input buffer, on an 18.8 fF wire, an
HB1xp67. Flat timing read +98.9 ps at SS and +7.2 ps of hold at FF, the
skew measure -55.9 ps, and ``make measure-hold`` 5,927 hold buffers. The run
was stopped after the tops' sign-off, during the project's checks, to give
its cores to a sign-off of the top with the guard of ``skew-15``. That ran
the sign-off command's timing checks alone (``--only timing``, on the build
of ``skew-15``): electrical, parasitics, slack, corners, exceptions, clocks,
constrained and sdc passed, with +9.5 ps of hold at FF and +111.3 ps of setup
at SS. The release keeps ``clean-8``'s flow, since the guard had no whole
sign-off run.

clean-10
========

``make -j3 -k signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone at
``51f2e7a``. It is release 1.3's run: the commits after ``51f2e7a`` change
documents, run records, ``runs/signoff.csv``, the pictures and the pending
list. Whole run: 85 minutes, part of it beside a sign-off of the top in the
development build. ``make signoff`` ended with exit code 0. Its layouts are
byte for byte those of run ``meco-2`` (the partitions', revision B's and the
top's DEFs).

::

    SIGNOFF PASS sch_arb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_tile_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_arb_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_tile_s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sch_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  =========================================================
Item                              Result
================================  =========================================================
sch_tile_w, sch_tile_s, sch_arb   SIGNOFF PASS; setup +12.0, +34.7, +41.5 ps at SS; hold
                                  +20.3, +15.5, +6.8 ps at SS, +13.2, +12.4, +7.3 ps at TT,
                                  +7.5, +7.5, +5.9 ps at FF; drop 0.26, 0.36, 0.16% of
                                  0.8%; 37.42, 37.23, 2.164 mW over the traffic window
sch_top                           SIGNOFF PASS; setup +101.8 ps; hold +13.2, +15.6, +9.3 ps
                                  at SS, TT and FF; 155.9 mW over the window; drop 1.15%
                                  of 2.2%
revision B, sch_arb               SIGNOFF PASS; no cell added, removed, resized or moved,
                                  318 nets rerouted; setup +41.3 ps, hold +6.6, +7.5,
                                  +6.0 ps at SS, TT and FF
revision B, sch_top               SIGNOFF PASS; as the base top, 155.9 mW
flat timing, both revisions       setup +90.1 ps at SS, hold +7.9 ps at SS and +6.4 ps at
                                  FF (+6.6 ps in revision B), both modes
scan flush                        12 chains, 23,468 flops, both revisions, and each level's
                                  own chains
reset from unknown                READY 169 cycles after reset, RTL and netlists
Vt mix, top floorplan             10.0% SLVT of 130,539 cells; 63.2% of the top's core,
                                  channels 10.8 to 11.9 um
skew across the partitions        -57.6 ps at worst at SS (arbiter to tile 0), -57.9 ps in
                                  revision B, against 58.8 ps
flat static drop, bumps           pass (top share 0.62 and 0.57%, rails 0.77 and 0.95%)
match traces                      21,687 (base) and 21,655 (revision B) lines identical
                                  to the model's (make ci-trace, make trace-eco, after the
                                  run)
hold buffers (measure-hold, run   5,343 against 6,000; 130,609 placed cells
on the build after the run)
power over the whole run          32.55, 32.36, 1.667 mW; revision B's arbiter 1.675 mW;
(power-whole, after the run)      design 135.7 mW in both revisions
outlines, pins, grid, macros      die area, pins, macro places and special nets of every
                                  level's routed DEF equal to ``clean-8``'s
================================  =========================================================

The skew measure has 1.2 ps in hand (3.1 ps in ``clean-8``): the arbiter's
new clock tree (BUFx4 leaves) launches at up to 346.7 ps at SS toward tile
0, whose earliest capture register sees the clock at 289.1 ps.

clean-11
========

``make -j3 -k signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone at
``72a720f``, with the sign-off gate and the tiles' feedthrough budgets of
that commit (Sign-off gate and feedthrough budgets). Whole run: 86 minutes,
part of it beside other runs. ``make signoff`` ended with exit code 0, which
now requires a passing verdict at every level, flat timing without a
negative slack and every check. The partitions' synthesized netlists and
the arbiter's and revision B's layouts equal those of release 1.3 byte for
byte. Both tiles were laid out again, and the top, whose synthesis and
layout read the tiles' new timing views, was synthesized and laid out
again. The clone had no locked
limits beside it, so the lock check was not applicable; it passed at every
level in the development checkout.

::

    SIGNOFF PASS sch_tile_w: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_arb_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_arb: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS flat timing: no negative slack
    PASS flat timing: no negative slack
    SIGNOFF PASS sch_tile_s: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sch_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sch_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

================================  =========================================================
Item                              Result
================================  =========================================================
sch_tile_w, sch_tile_s, sch_arb   SIGNOFF PASS; setup +19.0, +36.8, +41.5 ps at SS; hold
                                  +19.0, +13.3, +6.8 ps at SS, +13.2, +9.7, +7.3 ps at TT,
                                  +10.2, +7.7, +5.9 ps at FF; drop 0.26, 0.36, 0.16% of
                                  0.8%; 37.15, 37.36, 2.164 mW over the traffic window
sch_top                           SIGNOFF PASS; setup +102.5 ps; hold +6.4, +15.8, +8.8 ps
                                  at SS, TT and FF; 155.7 mW over the window; drop 1.14%
                                  of 2.2%
revision B, sch_arb               SIGNOFF PASS; no cell added, removed, resized or moved,
                                  318 nets rerouted; setup +41.3 ps, hold +6.6, +7.5,
                                  +6.0 ps at SS, TT and FF
revision B, sch_top               SIGNOFF PASS; as the base top, 155.7 mW
flat timing, both revisions       setup +90.8 ps at SS, hold +3.9 ps at SS and +6.4 ps at
                                  FF (+6.6 ps in revision B), both modes
scan flush                        12 chains, 23,468 flops, both revisions, and each level's
                                  own chains; lengths and polarities as before
reset from unknown                READY 169 cycles after reset, RTL and netlists
Vt mix, top floorplan             9.2% SLVT of 131,327 cells; 63.3% of the top's core,
                                  channels 10.8 to 11.9 um
skew across the partitions        -56.4 ps at worst at SS (arbiter to tile 3), -56.6 ps in
                                  revision B, against 58.8 ps
flat static drop, bumps           pass (top share 0.62 and 0.58%, rails 0.77 and 0.95%)
match traces                      21,687 (base) and 21,655 (revision B) lines identical
                                  to the model's (``make ci`` in a fresh clone, after the
                                  run)
hold buffers (measure-hold, run   4,929 against 6,000; 131,397 placed cells
on the build after the run)
power over the whole run          32.30, 32.48, 1.667 mW; revision B's arbiter 1.675 mW;
(power-whole, after the run)      design 135.4 mW in both revisions
memory clock edges                2.08 and 2.04 of 16 a cell time in the window
(power_groups.py --edges)
outlines, pins, grid, macros      die area, pin places, macro places and special nets of
                                  every level's routed DEF equal to release 1.3's; only the
                                  nets at the tiles' scan outputs are named differently
================================  =========================================================

The top's hold at SS reads +6.4 ps, from +13.2 in ``clean-10``, on the count
RAM's read data into its word register (the RAM's read clock arrives at
133 ps, the register's at 341 ps). The top's flow read +3.9 ps there and
flat timing +3.9 ps; the top has no hold repair at SS, which the partitions'
fill stage has. The tiles' new layouts moved 1,190 and 824 hold buffers to
926 and 834, and the top's from 1,247 to 1,341.
