=============================
Power over the traffic window
=============================

Each level's sign-off power comes from the workload run of the top's
testbench, which the partitions run in place. Up to release 1.2 the
configurations set no power window, so the figure was the average over the
whole run: 61,658 core cycles (72,510 ns) of configuration, fill, the
measured cell times, drain and the final counter reads. The measured cell
times, where the workload's traffic runs at its sustained rate, are 14.4% of
that. With every memory clocked only at its accesses (release 1.2), the
average showed 0.35 clocked edges a cell time at a tile's memories, which
the release's records took for a workload that enqueues and matches far
below the line rate. The bench's own log of the same run says otherwise::

    test workload, seed 1, clk 1.176 ns, TS_W 8
    FIGURE traffic_start_ns 57401.148
    FIGURE traffic_end_ns 67826.370
    workload: 554 cell times measured, 554 with a matching, 7896 dequeue words (14.25 per cell time)
    FIGURE match_interval_cycles 16.00
    FIGURE traffic_dequeue_words_per_cell 14.25
    61658 cycles, 8945 dequeue words, 1211 register accesses, 0 errors

In the window 14.25 of the 16 outputs are matched in the average cell time,
89% of a full matching. Over the whole run the same 8,945 dequeue words fall
on 3,853 cell times, 2.3 per cell time, and that is what the whole-run
average measured.

The workload now prints the time of the first and the last measured cell
time and the dequeue words per cell time in between as figures, and every
level's configuration, both revisions included, takes its power from
``traffic_start_ns`` to ``traffic_end_ns``. The bench's checks are
unchanged, and revision B's bench patch only moved by the three new lines.
The sign-off command confirms the window at each level::

    note: activity is counted from 57401.1 to 67826.4 ns of the run's 72510.4

Run
===

Run ``pw-1`` is ``signoff run signoff/LEVEL.toml --only power,ir`` of the
four base levels, each into ``build/signoff/pw-LEVEL``, on the build of run
``clean-8`` (release 1.2's layouts, netlists and parasitics) with this
bench. Each took 4 to 7 minutes on 4 threads, and every run annotated 100%
of the pins over the window. The figures are those of release 1.2's layout,
and the release run will measure them again on the final design.

The top's own run counts each partition with the power of that level's run
in its own folder, which for ``pw-1`` are ``clean-8``'s whole runs::

    note: each sch_tile_w counts with the 32.55 mW of its own run
    note: each sch_tile_s counts with the 32.36 mW of its own run
    note: each sch_arb counts with the 1.617 mW of its own run

Its 135.91 mW is therefore the top's own 4.47 mW over the window plus the
partitions over the whole run. ``power_groups.py --top`` now takes off what
the top's run counted and adds each level's window run, which gives the
design 155.88 mW over the window. A copy of the top's configuration that
named the partitions' window runs as their reports (not kept) counted the
partitions at nothing and read 4.465 mW, the top's own share alone. In a
full sign-off every level's own run holds the window, and the top counts
those.

Power by group
==============

``scripts/power_groups.py --window --top sch_top`` on ``pw-1``; the design
counts both copies of each tile:

==============================  ==========  ==========  =======  ==========  ==========
mW, window (pw-1)               sch_tile_w  sch_tile_s  sch_arb  sch_top     design
                                                                 (own)
==============================  ==========  ==========  =======  ==========  ==========
memory clock pins               4.84        4.75        0        0.26        19.43
memory leakage                  2.06        2.06        0        0.13        8.38
clock tree                      1.15        1.00        0.65     0.68        5.65
registers and logic             1.35        1.40        1.46     0.90        7.87
stated memory power             28.01       28.01       0        2.50        114.56
total                           37.42       37.23       2.12     4.47        155.88
==============================  ==========  ==========  =======  ==========  ==========

The memories' clock pins take 19.4 mW over the window against 3.3 mW over
the whole run, and registers and logic 7.9 mW against 4.4 mW. The stated
power of the memories, 114.6 mW, does not depend on the traffic. The
memory figures rest on the platform's typical-only memory views and are
estimates.

Clocked edges at the memories' clock pins per cell time of 16 edges
(``power_groups.py --edges``), over the window and over the whole run:

===================  ===============  ===============  ===============
Memories             pw-1, window     clean-8, whole   range over the
                                      run              window's pins
===================  ===============  ===============  ===============
tile W, 16 memories  2.08 (13.0%)     0.35 (2.2%)      1.75 to 2.35
tile S, 16 memories  2.04 (12.8%)     0.34 (2.1%)      1.68 to 2.34
count RAM, 2 clocks  0.89 (5.6%)      0.18 (1.1%)      0.87 to 0.92
===================  ===============  ===============  ===============

The link RAMs see the most, about 2.3 edges a cell time. At 13% of the
edges the memories stay well inside the 37% that the 190 mW target allows
(design review, P2).

Window against whole run
========================

==========  ==========  ==========  ==========  ============  ============
Level       Window      Whole run   Release     Static drop   Static drop
            (pw-1,      (clean-8,   1.1         window        whole run
            mW)         mW)         (clean-5,   (pw-1)        (clean-8)
                                    mW)
==========  ==========  ==========  ==========  ============  ============
sch_tile_w  37.42       32.55       68.29       0.26%         0.21%
sch_tile_s  37.23       32.36       68.47       0.36%         0.32%
sch_arb     2.12        1.62        1.69        0.11%         0.11%
sch_top     155.88      135.62      283.89      1.00%         1.00%
==========  ==========  ==========  ==========  ============  ============

The partitions' drops are their own sign-off runs, against 0.8% each. The
top's window power is the design total above, within its 190 mW. The top's
drop is sign-off's, against its 2.2%, and in ``pw-1`` it still counts the
partitions at their whole-run power. The project's flat analysis at the
window's power of every level (``make flat-ir`` with each level's
``pw-1`` power file, 155.88 mW merged) reads the top's share at 0.62% on VDD
and 0.58% on VSS and the whole rail at 0.77% and 0.95%, against 0.58%,
0.51%, 0.68% and 0.84% at ``clean-8``'s whole-run power.

The arbiter reads 2.12 mW over the window, above its 1.69 mW of release
1.1, because its request capture registers and trees switch with the
traffic. Release 1.1's figures were whole-run averages, so each level is
held to them by its whole-run figure, and the window stands against the
top's 190 mW.

Release run
===========

Run ``clean-10`` signs off every level with the window, so the top now
counts each partition at its window power. ``make power-whole`` on the same
build runs the power check of every level over the whole run (``run_start_ns``
to ``run_end_ns``, which the bench prints at the end of every run), each into
``build/signoff/whole-LEVEL``:

==============  ==========  ==========  ==========  ============
Level           Window      Whole run   Release     Static drop
                (mW)        (mW)        1.1 (mW)    window
==============  ==========  ==========  ==========  ============
sch_tile_w      37.42       32.55       68.29       0.26%
sch_tile_s      37.23       32.36       68.47       0.36%
sch_arb         2.164       1.667       1.689       0.16%
sch_arb_eco     2.176       1.675       1.697       0.16%
sch_top         155.93      135.67      283.89      1.15%
sch_top_eco     155.94      135.68      283.90      1.15%
==============  ==========  ==========  ==========  ============

The top's window figure is its sign-off run. Its whole-run figure is
``power_groups.py --top sch_top`` over the ``whole-`` runs, since the top's
own whole-run check counts the partitions with their sign-off runs, which
hold the window. Power by group over the window is that of ``pw-1`` within
0.06 mW in every group (the arbiter's clock tree 0.71 mW against 0.65, its
registers and logic 1.46 mW), and the memories see 2.08 (tile W), 2.04
(tile S) and 0.89 (count RAM) clocked edges per cell time of 16. The
arbiter's whole run stays 0.022 mW under release 1.1's figure only since
its clock tree's leaves were held to BUFx4 (Nuptse-SCH partitions:
floorplans, Clock tree).

Revision B's top names the revised arbiter ``sch_arb``, so its arbiter run
is given to ``power_groups.py --top sch_top_eco`` under that name
(``sch_arb=build/signoff/whole-sch_arb_eco``): the design reads 135.68 mW
over the whole run. Given as ``sch_arb_eco``, the script takes off the
arbiter's given run in place of the 2.176 mW that the top counted, and reads
0.50 mW high.

Not run
=======

In ``pw-1`` revision B's levels were not measured, and no whole sign-off
run was made on the new configurations; ``clean-10`` made both. Glitch
power is left out, since the activity comes from a simulation without cell
delays.
