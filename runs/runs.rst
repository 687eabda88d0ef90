====
Runs
====

Runs of the partitions. Timing is with the functional constraints, 5% derates
and the uncertainty. Up to ``7_place`` it is at SS on estimated wires and an
ideal clock, so hold is before any repair. From ``8_cts`` on, setup is the
worst at SS and hold the worst at FF over both modes, on estimated wires
(stages 8 and 9) or extracted ones (10 and 11); sign-off rows give the
sign-off command's figures. Overflow is that of a global route of the placed
level (``make congestion``) or of stage 9. DRC is the router's count of
violations. Area is the placed cells and memories, cells exclude taps.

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
place-pins-1    sch_tile_w  7_place    +35.9   0       -9.5     0         n/r    5,884   22,380
place-pins-1    sch_tile_s  7_place    +28.7   0       -10.9    0         n/r    5,888   22,169
cts-1           sch_tile_w  8_cts      0.0     0       -51.1    n/r       n/r    6,416   27,816
cts-1           sch_tile_s  8_cts      -7.0    -11.8   +2.5     n/r       n/r    6,320   26,841
cts-1           sch_arb     8_cts      +0.1    0       -55.9    n/r       n/r    3,280   20,865
route-1         sch_tile_w  9 (10      +4.2    0       +8.0     0         fail   6,064   24,624
                            fails)
route-1         sch_tile_s  9 (10      +2.6    0       -3.5     0         fail   6,107   24,827
                            fails)
route-1         sch_arb     10_route   -1.2    -2.2    +0.9     0         0      3,634   25,742
route-2         sch_tile_w  10_route   +2.3    0       +0.4     0         0      6,057   24,513
route-2         sch_tile_s  10_route   -1.0    -1.0    +1.6     0         0      6,117   25,104
signoff-1       sch_arb     route-1    -0.5    -0.6    +0.5     0         0      3,634   25,742
route-3         sch_arb     10_route   -15.6   -2,083  +1.5     0         0      3,685   26,316
route-4         sch_arb     10_route   -17.8   -2,255  +1.4     0         0      3,685   26,437
route-5         sch_arb     11_eco     +0.1    0       +0.9     0         0      3,675   26,368
route-6         sch_tile_w  11_eco     +0.3    0       +1.3     0         0      6,144   25,734
route-6         sch_tile_s  11_eco     +0.2    0       +1.8     0         0      6,219   26,552
route-6         sch_arb     11_eco     0.0     0       +1.7     0         0      3,629   25,999
signoff-3       sch_tile_w  route-6    +1.0    0       +1.7     0         0      6,144   25,734
signoff-4       sch_tile_s  route-6    +4.3    0       -5.8     0         0      6,219   26,552
signoff-5       sch_arb     route-6    +3.2    0       +1.5     0         0      3,629   25,999
signoff-6       sch_tile_s  route-7    -7.4    -30.4   -3.5     0         0      6,219   26,559
signoff-7       sch_tile_w  route-7    -19.7   -1,052  +1.7     0         0      6,144   25,803
signoff-8       sch_tile_s  route-9    +4.3    0       -5.8     0         0      6,219   26,552
signoff-9       sch_tile_s  route-10   -22.1   -430    +1.0     0         0      6,219   26,552
signoff-11      sch_tile_s  route-10   -14.5   -36.6   -5.5     0         n/r    6,219   26,552
signoff-13      sch_tile_s  route-10   met     0       met      0         n/r    6,219   26,552
signoff-14      sch_tile_w  route-9    +1.0    0       +1.7     0         0      6,144   25,734
signoff-15      sch_tile_s  route-10   +0.1    0       +0.1     0         0      6,219   26,552
signoff-16      sch_arb     route-9    +3.2    0       +1.5     0         0      3,629   25,999
top-place-5     sch_top     7_place    +178.6  0       +35.0    0         n/r    53,996  9,201
top-place-6     sch_top     7_place    +150.4  0       +35.7    0         n/r    53,704  7,784
top-route-1     sch_top     10_route   trial                    0         471
top-route-2     sch_top     10_route   +142.3  0       +12.4    0         4      54,426  15,230
top-route-3     sch_top     10_route   +134.1  0       +13.9    0         0      54,530  16,276
top-route-4     sch_top     10_route   +203.3  0       +14.8    0         0      n/r     9,881
top-route-5     sch_top     10_route   +138.5  0       +11.7    0         0      n/r     9,219
top-route-6     sch_top     10_route   +158.2  0       +13.2    0         0      53,873  9,691
top-place-7     sch_top     7_place    +159.8  0       +34.8    0         n/r    53,697  7,634
top-route-7     sch_top     10_route   +208.4  0       +14.4    0         0      53,854  9,346
top-place-8     sch_top     7_place    +208.9  0       +35.8    0         n/r    53,700  7,744
top-route-8     sch_top     10_route   +168.9  0       +12.6    0         0      53,849  9,422
signoff-17      sch_tile_s  route-10   +0.1    0       +0.1     0         0      6,219   26,552
hold-budget-15  sch_arb     11_eco     +0.5    0       +3.7     n/r       0      n/r     25,128
hold-budget-40  sch_arb     11_eco     +0.3    0       +3.1     n/r       0      n/r     23,510
clean-1         sch_top     10_route   +152.2  0       +13.4    0         0      53,886  9,766
trial-grid-2    sch_top     10_route   +150.5  0       +13.9    0         0      53,887  9,768
clean-2         sch_top     10_route   +150.5  0       +13.9    0         0      53,887  9,768
mutants-3       sch_top     RTL        n/r     n/r     n/r      n/r       n/r    n/r     n/r
closure-1       sch_arb     11_eco     -22.8   -1,224  +1.2     n/r       n/r    n/r     24,189
closure-1       sch_tile_w  11_eco     -31.3   n/r     +0.5     n/r       n/r    n/r     26,738
closure-1       sch_tile_s  11_eco     -25.1   n/r     +0.4     n/r       n/r    n/r     27,185
closure-2       sch_arb     12_hold    +3.2    0       +6.0     n/r       0      n/r     24,016
closure-3       sch_arb     sign-off   +24.0   0       +2.8     0         0      3,422   24,105
closure-3       sch_tile_w  sign-off   +28.3   0       +2.5     0         0      n/r     25,861
closure-3       sch_tile_s  sign-off   -15.6   n/r     +7.5     0         0      n/r     26,847
closure-3       sch_top     10_route   +196.4  0       +14.8    0         0      n/r     10,918
closure-4       sch_tile_w  sign-off   -8.0    n/r     n/r      0         0      n/r     26,699
closure-4       sch_tile_s  sign-off   -16.6   n/r     n/r      0         0      n/r     27,083
closure-5       sch_arb     sign-off   +7.0    0       +9.2     0         0      n/r     25,788
closure-5       sch_tile_w  sign-off   +11.9   0       +11.2    0         0      n/r     25,895
closure-5       sch_tile_s  sign-off   +11.4   0       +9.6     0         0      n/r     26,422
clean-3         sch_arb     sign-off   +7.0    0       +9.2     0         0      n/r     25,788
clean-3         sch_tile_w  sign-off   +11.9   0       +11.2    0         0      n/r     25,895
clean-3         sch_tile_s  sign-off   +11.4   0       +9.6     0         0      n/r     26,422
clean-3         sch_top     sign-off   +197.0  0       +14.0    0         0      n/r     10,890
clean-3 eco     sch_arb     sign-off   +6.2    0       +9.2     0         0      n/r     25,884
skew-6          sch_tile_w  sign-off   -4.0    n/r     +11.3    n/r       n/r    n/r     n/r
skew-7          sch_arb     sign-off   +15.6   0       +9.0     n/r       n/r    n/r     25,245
skew-7          sch_tile_w  sign-off   +10.0   0       +11.8    n/r       n/r    n/r     26,929
skew-7          sch_tile_s  sign-off   +15.8   0       +8.2     n/r       n/r    n/r     26,244
skew-7          sch_top     sign-off   +159.7  0       +12.6    n/r       n/r    n/r     9,947
clean-4         sch_arb     sign-off   +15.6   0       +9.0     0         0      n/r     25,245
clean-4         sch_tile_w  sign-off   +10.0   0       +11.8    0         0      n/r     26,929
clean-4         sch_tile_s  sign-off   +15.8   0       +8.2     0         0      n/r     26,244
clean-4 eco     sch_arb     sign-off   +15.9   0       +9.0     0         0      n/r     25,341
skew-8          sch_tile_w  sign-off   +6.0    0       +11.7    n/r       n/r    n/r     26,720
clean-5         sch_arb     sign-off   +15.6   0       +9.0     0         0      n/r     25,245
clean-5         sch_tile_w  sign-off   +6.0    0       +11.7    0         0      n/r     26,720
clean-5         sch_tile_s  sign-off   +15.6   0       +9.2     0         0      n/r     26,221
clean-5         sch_top     sign-off   +147.6  0       +8.2     0         0      n/r     9,795
clean-5 eco     sch_arb     sign-off   +15.9   0       +9.0     0         0      n/r     25,341
clean-5 eco     sch_top     sign-off   +147.6  0       +8.0     0         0      n/r     9,795
clean-6         sch_tile_w  sign-off   +11.6   0       +4.0     0         0      n/r     25,236
clean-6         sch_tile_s  sign-off   +39.6   0       +4.5     0         0      n/r     24,623
clean-6         sch_arb     sign-off   +28.8   0       +7.1     0         0      n/r     22,866
clean-6 eco     sch_arb     sign-off   +29.1   0       +7.1     0         0      n/r     22,962
clean-7         sch_tile_w  sign-off   +11.2   0       +4.6     0         0      n/r     25,253
clean-7         sch_tile_s  sign-off   +39.6   0       +6.4     0         0      n/r     24,631
clean-7         sch_arb     sign-off   +28.8   0       +7.1     0         0      n/r     22,866
clean-7         sch_top     sign-off   +122.6  0       +8.6     0         0      n/r     9,913
clean-7 eco     sch_arb     sign-off   +29.1   0       +7.1     0         0      n/r     22,962
clean-7 eco     sch_top     sign-off   +122.6  0       +8.6     0         0      n/r     9,913
skew-12         sch_tile_w  12_hold    +12.2   0       +8.2     0         n/r    n/r     24,967
skew-12         sch_tile_s  12_hold    +11.1   0       +8.1     0         n/r    n/r     24,556
skew-12         sch_arb     12_hold    +27.6   0       +7.2     0         n/r    n/r     22,789
skew-12         sch_top     13_fill    +99.1   0       +6.1     0         n/r    n/r     8,693
clean-8         sch_tile_w  sign-off   +12.0   0       +7.5     0         0      n/r     24,967
clean-8         sch_tile_s  sign-off   +34.7   0       +7.5     0         0      n/r     24,556
clean-8         sch_arb     sign-off   +28.8   0       +7.1     0         0      n/r     22,789
clean-8         sch_top     sign-off   +110.6  0       +1.0     0         0      n/r     8,693
clean-8 eco     sch_arb     sign-off   +29.1   0       +7.1     0         0      n/r     22,885
clean-8 eco     sch_top     sign-off   +110.6  0       +1.0     0         0      n/r     8,693
skew-13         sch_top     13_fill    +99.2   0       +10.0    0         n/r    n/r     n/r
skew-14         sch_top     13_fill    +98.9   0       +10.0    0         n/r    n/r     9,119
skew-15         sch_top     13_fill    +99.7   0       +10.0    0         n/r    n/r     n/r
clean-9         sch_top     sign-off   +110.4  0       +9.5     0         0      n/r     9,119
                            (fails
                            slew)
pw-1            sch_tile_w  clean-8    n/r     n/r     n/r      n/r       n/r    n/r     24,967
pw-1            sch_tile_s  clean-8    n/r     n/r     n/r      n/r       n/r    n/r     24,556
pw-1            sch_arb     clean-8    n/r     n/r     n/r      n/r       n/r    n/r     22,789
pw-1            sch_top     clean-8    n/r     n/r     n/r      n/r       n/r    n/r     8,693
meco-1          sch_arb     eco        +37.0   0       +7.7     n/r       0      n/r     22,830
                            sign-off
                            (partial)
meco-1          sch_top     sign-off   +90.0   0       +5.7     0         n/r    n/r     n/r
                            (timing)
meco-2          sch_arb     sign-off   +41.5   0       +5.9     0         0      n/r     22,696
meco-2          sch_top     sign-off   +101.8  0       +9.3     0         0      n/r     8,867
clean-10        sch_tile_w  sign-off   +12.0   0       +7.5     0         0      n/r     24,967
clean-10        sch_tile_s  sign-off   +34.7   0       +7.5     0         0      n/r     24,556
clean-10        sch_arb     sign-off   +41.5   0       +5.9     0         0      n/r     22,696
clean-10        sch_top     sign-off   +101.8  0       +9.3     0         0      n/r     8,867
clean-10 eco    sch_arb     sign-off   +41.3   0       +6.0     0         0      n/r     22,696
clean-10 eco    sch_top     sign-off   +101.8  0       +9.3     0         0      n/r     8,867
r13-repeat      sch_tile_s  sign-off   +34.7   0       +7.5     0         0      n/r     24,556
r13-repeat      sch_arb     sign-off   +41.5   0       +5.9     0         0      n/r     22,696
r13-repeat eco  sch_arb     sign-off   +41.3   0       +6.0     0         0      n/r     22,696
clean-11        sch_tile_w  sign-off   +19.0   0       +10.2    0         0      n/r     24,787
clean-11        sch_tile_s  sign-off   +36.8   0       +7.7     0         0      n/r     24,880
clean-11        sch_arb     sign-off   +41.5   0       +5.9     0         0      n/r     22,696
clean-11        sch_top     sign-off   +102.5  0       +8.8     0         0      n/r     9,367
clean-11 eco    sch_arb     sign-off   +41.3   0       +6.0     0         0      n/r     22,696
clean-11 eco    sch_top     sign-off   +102.5  0       +8.8     0         0      n/r     9,367
cnth-1          sch_top     RTL        n/r     n/r     n/r      n/r       n/r    n/r     n/r
cnth-2          sch_tile_w  sign-off   +19.0   0       +10.2    0         0      n/r     24,787
cnth-2          sch_tile_s  sign-off   +36.8   0       +7.7     0         0      n/r     24,880
cnth-2          sch_arb     sign-off   +41.5   0       +5.9     0         0      n/r     22,696
cnth-2          sch_top     sign-off   +102.5  0       +8.8     0         0      n/r     9,367
cnth-2 eco      sch_arb     sign-off   +41.3   0       +6.0     0         0      n/r     22,696
cnth-2 eco      sch_top     sign-off   +102.5  0       +8.8     0         0      n/r     9,367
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
own count. ``top-route-8``, on the partitions' latest streams, is the routed top that
the documents describe.

``place-pins-1`` puts each tile's own bus pins over the arbiter and the
carried ones beside them (Tile bus pin spans). ``cts-1`` to ``route-10``
build the clock trees, routes and the ECO stages (Clock tree and routing),
and the ``signoff-`` runs are whole sign-off runs of the routed levels
(Partition sign-off). ``route-3`` and ``route-4`` put the port buffers before
the tree and before global routing, and were given up for the ECO stage.
``route-5`` had the ECO stage with a fault in its output buffers, which
``signoff-2`` found in the equivalence check; the arbiter's RTL changed
between ``route-5`` and ``route-6``. ``route-7`` added a hold repair at FF
alone, given up after ``signoff-6`` and ``signoff-7``. ``route-9`` is
``route-6`` again with the hold stage that sizes hold buffers from a sign-off
run's list, and ``route-10`` is ``sch_tile_s`` with the list of
``signoff-8``.

``signoff-17`` is the whole run of ``sch_tile_s`` after its stale open item
went, SIGNOFF PASS. ``hold-budget-15`` and ``hold-budget-40`` rebuilt the
arbiter with a minimum input delay on its bus inputs (Minimum input budget
of the arbiter). ``clean-1`` and ``clean-2`` are ``make signoff`` from a clean
checkout in an empty build folder (Clean rebuild, in this folder), whose
partitions came out byte for byte as ``route-9`` and ``route-10``.
``trial-grid-1`` and ``trial-grid-2`` rebuilt the top of ``clean-1`` with the
new supply grid (Top supply grid from flat drop); ``trial-grid-1`` kept no
stage report.
The ``skew-`` runs rebuilt the partitions from their clock trees and the top
with the port registers' balance and the top's routed balance, in a build
folder of their own (Clock balance at the boundary); their sign-off rows are
the command's timing checks alone (``--only slack``, and ``electrical`` for
``skew-8``). ``clean-4`` and ``clean-5`` are ``make signoff`` of both
revisions from a clean checkout (Clean rebuild):
``clean-4`` failed tile W on slew and was stopped during the tops' sign-off,
and ``clean-5``, after the fix of ``skew-8``, is release 1.1's run. The
records of release 1.1's other items: Outlines as numbers (``outline-1``),
Credit load of 0 during a matched cell time (``credit-zero-1``) and Top's
repairs by corner.

Release 1.2's layout runs ``r12-1`` to ``r12-9`` were judged in the flow by
their hold buffers and cells (Release 1.2 power and area, which also
compares ``clean-5`` with ``clean-7`` and ``clean-8`` by power, cells and
hold buffers), and
the memory models' runs ``slot-1`` to ``slot-5`` by the bench (Memory slot
check on gated memory clocks). ``clean-6`` and ``clean-7`` are ``make
signoff`` of both revisions from a clean checkout (Clean rebuild):
``clean-6`` was stopped during the tops' sign-off after its tiles read hold
under the 5 ps aimed at, and ``clean-7`` was release 1.2's first run, which
left the skew across the partitions, the hold-buffer target and tile W's
hold margin open. ``skew-9`` to ``skew-15`` were judged in one build of
their own by flat timing's boundary skew and the hold buffers (Clock balance
at the boundary; Release 1.2 power and area); their stage rows are the
flow's last reading, at SS for setup and FF for hold. ``clean-8`` and
``clean-9`` are ``make signoff`` of both revisions from a clean checkout
(Clean rebuild). ``clean-8`` passed every sign-off and every project check
and is release 1.2's run; it left the top's hold at FF at +1.0 ps, under the
5 ps aimed at, which the flow had read as +6.1 ps. ``clean-9`` tried the
top's fix (``skew-13`` and ``skew-14``): its top read +9.5 ps of hold at FF
but failed the slew limit at SS on one input buffer that the hold repair
had made a hold cell, and the run was stopped after the tops' sign-off; the
release keeps ``clean-8``'s flow (Nuptse-SCH top: physical design, Routing).
The routed partitions of ``clean-8`` are shown at the end, as macros and
placed cells.

``pw-1`` is the sign-off command's power and static drop alone, on
``clean-8``'s build, over the workload's measured cell times instead of the
whole run (Power over the traffic window, in this folder): 155.9 mW for the
design against 135.6 mW over the whole run, with the tiles' memories clocked
at 13% of their edges and 14.25 dequeue words a cell time. Its rows hold no
timing.

Release 1.3's runs ``meco-1`` and ``meco-2`` were made in one development
build. ``meco-1`` rebuilt the partitions with the new spare sets and the
hold repair at SS, the top with the routed stages of ``skew-15``, and
revision B as a metal-only ECO; its rows are the sign-off command's checks
alone (frozen, equivalence, RTL and timing for revision B's arbiter, timing
for the top). ``meco-2`` gave the arbiter's clock tree BUFx4 leaves, after
``meco-1``'s arbiter read 1.751 mW over the whole run, and its rows are whole
sign-off runs, which failed only the record of their figures (Revision B as
a metal-only ECO; Top hold margin at FF). ``clean-10`` is ``make signoff`` of
both revisions from a clean checkout and is release 1.3's run (Clean
rebuild): every level of both revisions passed, and its layouts equal
``meco-2``'s. Its hold column is hold at FF; hold at SS and TT is in the
clean rebuild record.

``r13-repeat`` rebuilt release 1.3 in a scratch clone at ``fd79c4b`` on this
machine; it was stopped during the tops' flat timing, once its partitions'
runs had given the feedthrough paths and the layouts to compare with
(Sign-off gate and feedthrough budgets, which also gives the make exit
status before and after the sign-off gate on its layouts). Its rows equal
``clean-10``'s. ``clean-11`` is ``make signoff`` of both revisions from a
clean checkout with the sign-off gate and the tiles' feedthrough budgets
(Clean rebuild): every level of both revisions passed, the arbiter's and
revision B's layouts equal release 1.3's, and the tiles and the top were
laid out again. The routed partitions of ``clean-11`` are shown at the end.

``cnth-1`` ran the benches on a copy of the RTL with the high word of CNTH
captured in every cycle but the one that answers a CNTL read (CNTH after a
reset: the missing test). The sign-off command's testbench passed it; the
top's unit bench and reset from unknown, each with a CNTH read before any
CNTL read, fail it. It holds no layout. ``cnth-2`` is ``make signoff`` of
both revisions from a clean checkout at ``f1db426``, run for the reset check
on the routed netlists with the added read: every level passed, and its rows
and recorded figures equal ``clean-11``'s.

``closure-1`` to ``closure-5`` set least delays at the partition
boundaries and moved each repair to the corner that decides it (Least delays
at the boundaries, and one corner a repair). Their stage rows are the flow's
last reading, at SS for setup and FF for hold; ``closure-1`` and
``closure-2`` were judged in the flow alone, and the rows marked sign-off are
whole sign-off runs of the partitions (``closure-4`` stopped at its timing
failures).

``clean-3`` is ``make signoff`` of both revisions from a clean checkout
(Clean rebuild, in this folder); ``clean-3 eco`` is revision B's arbiter.
Its routed partitions are shown at the end.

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

.. figure:: route-9_sch_tile_w.png

   sch_tile_w, run route-9, routed and filled: the feedthrough's shift from
   the east half of the north edge to the west half of the south edge shows
   in the horizontal wires below the memories.

.. figure:: route-10_sch_tile_s.png

   sch_tile_s, run route-10, routed and filled.

.. figure:: route-9_sch_arb.png

   sch_arb, run route-9, routed and filled.

.. figure:: clean-3_sch_tile_w.png

   sch_tile_w, run clean-3, routed and filled.

.. figure:: clean-3_sch_tile_s.png

   sch_tile_s, run clean-3, routed and filled.

.. figure:: clean-3_sch_arb.png

   sch_arb, run clean-3, routed and filled (revision B differs by 96 cells
   beside the eligibility registers).

.. figure:: clean-5_sch_tile_w.png

   sch_tile_w, run clean-5 (release 1.1), routed and filled.

.. figure:: clean-5_sch_tile_s.png

   sch_tile_s, run clean-5 (release 1.1), routed and filled.

.. figure:: clean-5_sch_arb.png

   sch_arb, run clean-5 (release 1.1), routed and filled (revision B differs
   by 96 cells beside the eligibility registers).

.. figure:: clean-8_sch_tile_w.png

   sch_tile_w, run clean-8 (release 1.2), routed and filled, drawn without
   wires and fill: the memories along the north edge, the cells below them.

.. figure:: clean-8_sch_tile_s.png

   sch_tile_s, run clean-8 (release 1.2), routed and filled, drawn without
   wires and fill: the memories in two columns along the east edge.

.. figure:: clean-8_sch_arb.png

   sch_arb, run clean-8 (release 1.2), routed and filled, drawn without wires
   and fill (revision B differs by 96 cells beside the eligibility
   registers).

.. figure:: clean-10_sch_tile_w.png

   sch_tile_w, run clean-10 (release 1.3), routed and filled, drawn without
   wires and fill.

.. figure:: clean-10_sch_tile_s.png

   sch_tile_s, run clean-10 (release 1.3), routed and filled, drawn without
   wires and fill.

.. figure:: clean-10_sch_arb.png

   sch_arb, run clean-10 (release 1.3), routed and filled, drawn without wires
   and fill (revision B has the same cells in the same places, and differs
   in the wires of 318 nets).

.. figure:: clean-11_sch_tile_w.png

   sch_tile_w, run clean-11, routed and filled, drawn without wires and
   fill.

.. figure:: clean-11_sch_tile_s.png

   sch_tile_s, run clean-11, routed and filled, drawn without wires and
   fill.

.. figure:: clean-11_sch_arb.png

   sch_arb, run clean-11, routed and filled, drawn without wires and fill;
   its layout is release 1.3's.
