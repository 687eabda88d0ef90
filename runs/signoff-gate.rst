======================================
Sign-off gate and feedthrough budgets
======================================

Three faults of release 1.3 were mended together. A whole sign-off rule
passed whatever its verdict, and flat timing passed whatever its slack, so
``make signoff`` could end with exit code 0 on a failed level. CI judged the
constraints of the three partitions early but never the top's. The inner
tiles' feedthrough inputs were budgeted from a launch 100 ps (requests and
accepts) and 50 ps (grants) earlier than the launching side is allowed. The
layouts were then rebuilt and signed off in run ``clean-11`` (Clean rebuild,
in this folder).

Verdicts and flat slack
=======================

Each whole sign-off recipe ran ``signoff run ... > LOG 2>&1; tail -1 LOG``,
so its status was that of ``tail``, and ``report.json`` stayed behind for
the next make to take as current. Flat timing wrote its worst slack into its
report, and nothing compared it with zero. The rules now keep the command's
exit status and last line, pass only SIGNOFF PASS or SIGNOFF OPEN, and
otherwise fail and rename the report to ``report.failed.json``. Flat timing
ends with ``scripts/flat_slack.py``, which fails on a negative worst slack
at any corner and mode, or on a missing or unreadable line, and renames the
report ``flat_timing.failed.rpt``. Recipes run in bash with ``pipefail``,
and a target whose recipe fails is deleted.

Both cases were run on release 1.3's layouts, rebuilt in a scratch clone at
``fd79c4b`` (before) and with the mended make files (after). The failing
verdict is the arbiter's with a pending row under which nothing fails
(``SIGNOFF_ARGS="--only design"``), which the command fails at once:

::

  FAIL  design       14 of 15 items passed, 15 s
          fail pending/*: nothing fails under the pending row sch_arb:design: remove the row
  SIGNOFF FAIL sch_arb (not signed off): 0 passed; failed: design; not run: lock, ...

The negative slack is flat timing of the top's clock tree stage
(``FLAT_DB_sch_top=build/sch_top/8_cts.odb``), before its hold repair:

::

  == corner ff, mode func, propagated clocks
  setup: worst 297.8 ps, total 0.0 ps
  hold: worst -20.7 ps, total -4195.2 ps

==========================================  ===========================  =====================================
Case                                        Before                       After
==========================================  ===========================  =====================================
``make build/signoff/sch_arb/report.json``  exit 0, ``report.json``      exit 2, ``report.failed.json``; the
with SIGNOFF FAIL                           kept; the next make exit 0   next make runs the level again, exit 2
                                            with nothing run
``make sch_top-flat-timing`` with hold      exit 0                       exit 2, FAIL flat timing: hold at
-20.7 ps at FF                                                           ff, func and shift, worst -20.7 ps
==========================================  ===========================  =====================================

The top's early checks in CI
============================

``make early`` judged the placed partitions alone, and the top's CI run was
``--only lock,design,bench,coverage,mutants``, so the top's constraints, the
only ones with ``hclk``, the AHB-Lite budgets and the crossing bounds, met no
``sdc``, ``constrained`` or ``exceptions`` check before a whole run.
``early-sch_top`` now synthesizes the top with the partitions as black boxes
(under a second, since CI builds no partition views) and runs the command's
early checks on that netlist, in about 40 s:

::

  PASS  constrained  12 of 12 items passed, 33 s
          note: there is no Liberty yet for sch_tile_w (...), sch_tile_s (...), sch_arb (...), so its paths,
          unconstrained endpoints and unclocked registers were not judged
  PASS  exceptions   3 of 3 items passed, 33 s
  PASS  sdc          21 of 21 items passed, 34 s
  SIGNOFF PARTIAL sch_top (not signed off): 4 passed; not applicable: placement; not run: ...

Paths into and out of the partitions are not judged there; the whole run
judges them on the partitions' views. ``.ci/run`` in a fresh clone at
``72a720f`` with an empty home folder passed in 17 minutes, with this line
among its early checks:

::

  SIGNOFF PARTIAL sch_top (not signed off): 3 passed; not applicable: lock, placement; not run: ...

The lock check is not applicable in a clone that has no locked limits beside
it (it passed in the development checkout). With one line added to a copy of the
top's functional constraints that names no port, the check failed and
``make early-sch_top`` ended with exit code 2:

::

  FAIL  sdc          20 of 21 items passed, 37 s
          fail read/func: constraints/sch_top_func.sdc:88: port 'no_such_port' not found
  sch_top: early checks failed, exit status 1

Feedthrough budgets
===================

A tile's request and accept outputs may leave up to 250 ps after its mean
clock (output delay 891 ps) and the arbiter's grants up to 200 ps (941 ps),
so across the 50 ps channel and the 350 ps corner band they reach the inner
tile's feedthrough at 300 and 550 ps. The feedthrough inputs were budgeted
at 200 and 500 ps, from the 150 ps launch of the plan. They now take 300 and
550 ps, derived in the constraints from those output budgets, and each
feedthrough keeps its 200 ps inside, so its outputs take 641 and 391 ps:
requests reach the arbiter at 850 ps (991 allowed) and grants the outer tile
at 800 ps (941 allowed). The tiles' sign-off configurations state the same
rows, and their catch-all output row, which must not be looser than any
named row, follows the grant feedthrough's 391 ps (from 441).

The requirement of each feedthrough path from input to output is unchanged,
so the synthesized netlists of both tiles came out byte for byte as before.
The sign-off command's worst setup paths at SS through each feedthrough
(its ``setup.rpt``, which lists each level's five worst paths) were:

=====================================  ============================  ===========================
Layout                                 Worst feedthrough paths       Level's worst setup
=====================================  ============================  ===========================
release 1.3's ``sch_tile_s``, rebuilt  grants +36.4 ps, requests     +34.7 ps (``scan_in[0]``)
at ``fd79c4b``                         +45.8 ps
``clean-11``, ``sch_tile_w``           requests +19.0 ps             +19.0 ps (the same path)
``clean-11``, ``sch_tile_s``           requests +36.8 ps             +36.8 ps (the same path)
=====================================  ============================  ===========================

Had the output budgets stayed as they were, with the 100 and 50 ps taken
from inside the tile, release 1.3's ``sch_tile_s`` would have missed by about
54 ps on its requests and 14 ps on its grants. The commit that changed the
budgets quotes 12.3 and 2.9 ps for those paths; those came from a timing
session of the layout tools that derated the clock path to the reference
register, which sign-off does not. The worst request path of ``clean-11``'s
``sch_tile_w`` spends 101.5 ps in one delay cell (HB1xp67) at its input,
which the hold repair placed there.

The layout flow reads the same constraints, and its placement came out
differently from the first stage that times the design (global placement),
so both tiles were laid out again in ``clean-11``.

Result
======

Run ``clean-11`` built both revisions from a clean checkout with these
changes, and ``make signoff`` ended with exit code 0 (Clean rebuild). The
arbiter and revision B's change came out byte for byte as before.

=====================================  ======================  ======================
Figure                                 ``clean-10``            ``clean-11``
=====================================  ======================  ======================
setup at SS, tile W, tile S, top       +12.0, +34.7, +101.8    +19.0, +36.8, +102.5
hold at SS, tile W, tile S, top        +20.3, +15.5, +13.2     +19.0, +13.3, +6.4
hold at TT, tile W, tile S, top        +13.2, +12.4, +15.6     +13.2, +9.7, +15.8
hold at FF, tile W, tile S, top        +7.5, +7.5, +9.3        +10.2, +7.7, +8.8
flat timing, setup SS, hold SS and FF  +90.1, +7.9, +6.4       +90.8, +3.9, +6.4
skew across the partitions             -57.6 ps                -56.4 ps
placed cells, hold buffers             130,609, 5,343          131,397, 4,929
power over the window, top             155.9 mW                155.7 mW
=====================================  ======================  ======================

Figures in ps unless named. The top's hold at SS fell to +6.4 ps, on the
count RAM's read data into its word register, and flat timing reads +3.9 ps
there: the top repairs hold at FF, and at SS only where FF's repair helps.
Both stay above zero and the top's above the 5 ps aimed at, with little in
hand.
