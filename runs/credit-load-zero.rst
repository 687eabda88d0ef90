============================================
Credit load of 0 during a matched cell time
============================================

Until release 1.0 the testbench counted an output's credit as unknown while
a CREDIT write was in flight, so a load of 0 that lands inside a cell time
in which the output is matched was never predicted. The specification
(Eligibility and credits) gives the result exactly: the eligibility register
loads at edge 1 from the count of phase 0, so a load of 0 at edge 0 keeps the
output from being matched in that cell time, while a load at edges 1 to 15
leaves that cell time's match standing, its debit at edge 13 meets the loaded
0 and leaves 0, and the output is not matched again until new credits come.
A load wins over a pulse and a debit at the same edge. Revision B reads the
same phase-0 count, so both revisions give the same result.

The credits test now ends with four directed loads of 0 on output 10, which
input 12 takes in iteration 2 of every cell time while input 7 takes output
13 in iteration 1. Each load lands at a stated edge (0, 1, 7 and 13) of a
cell time n, with an egress credit pulse at the same edge except at edge 13,
where the load meets the debit alone. The bench places the write by
measuring where a trial write lands and posting it again a whole number of
clock and bus periods later, and its credit model then applies the load at
that edge, so the whole matching of cell times n-2 to n+3 is checked, not
only the CREDIT read-back. The case runs in ``+test=credits``, which both
revisions' plusarg lists hold (the command takes at most twelve runs, and
both lists had twelve).

Run ``credit-zero-1``, the sign-off command's design and bench checks:

=============================================  =======================================  ========
Configuration                                  Result                                   Time
=============================================  =======================================  ========
top, base                                      PASS design 14/14, PASS bench 16/16      1 min 43
top, revision B (patched sources)              PASS design 14/14, PASS bench 16/16      2 min 0
arbiter, base                                  PASS design 14/14, PASS bench 14/14      about 3
top, RTL whose debit of an empty counter       FAIL bench 15/16 (test=credits),         about 3
wraps to 255 (scratch copy)                    "cell time n+1, output 10 matched to
                                               input 12 with no credit"
=============================================  =======================================  ========

Matches of output 10 over cell times n-2 to n+3 read ``110000`` for the load
at edge 0 and ``111000`` for edges 1, 7 and 13, on both revisions. The
release 1.0 bench passed all twelve runs on the same wrapping RTL. A second
wrong copy, in which the debit wins over a load at the same edge, fails the
edge-13 case.

Not covered: a load of a non-zero value at the debit edge (design review,
row V3), and an exact prediction for CREDIT writes other than these directed
ones, whose landing edge the bench still does not know. The landing is
measured and repeated by the clock periods, so a clock pair whose periods
never line up makes the test stop with its reason.
