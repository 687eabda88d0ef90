=======================
Top's repairs by corner
=======================

Up to release 1.0 the top repaired hold in sessions that held both corners:
after the tree, on the global routes and after detailed routing. With both
corners loaded, the port budgets' reference register moves by up to 30 ps at
FF, as it did in the partitions, and the repair padded the top's ingress
ports for misses that the sign-off command, one corner at a time, does not
see. The partitions had moved to sessions of one corner before release 1.0.

The top's stages now run hold repair at FF alone, after the tree (``8_hold``)
and on extracted wires (``12_hold``), and the last setup repair at SS alone,
on extracted wires after the routed balance (``11_eco``). The global route
keeps a setup repair of both corners and no hold repair.

Hold buffers of the routed top, by the stage that inserted them (from the
stage logs; the router's setup repairs insert a few as well):

==============================  ==========================  ==========================
Stage                           clean-3 (release 1.0)       clean-5
==============================  ==========================  ==========================
clock tree                      1,777 (both corners)        1 (setup repair)
hold after the tree, FF alone                               1,111
global route                    461 (both corners)          106 (setup repair)
detailed route                  354 (both corners)
hold on extracted wires, FF                                 959
alone
total in the final database     2,592                       2,176
==============================  ==========================  ==========================

Stage figures of ``clean-5`` (worst setup at SS and hold at FF over both
modes, from each stage's report; estimates up to ``9_global_route``,
extracted wires after):

==============  ==========  =========  ================================
Stage           Setup (ps)  Hold (ps)  Session
==============  ==========  =========  ================================
8_cts           +176.5      -23.9      both corners, before hold repair
8_hold                      +15.0      FF
9_global_route  +157.4      +0.7       both corners
10_route        +157.1      +10.0      both corners
11_eco          +157.1                 SS
12_hold                     +12.0      FF
13_fill         +137.5      +12.0      both corners
==============  ==========  =========  ================================

The hold repair on extracted wires costs about 20 ps of setup at SS, which
its session of FF alone does not see; the top has more than 100 ps in hand.
The sign-off command read the top of ``clean-5`` at +147.6 ps of setup and
+8.2 ps of hold (revision B's top +147.6 and +8.0 ps), against +197.0 and
+14.0 ps in ``clean-3``, and passed.
