===============================
Top supply grid from flat drop
===============================

The sign-off command's static analysis of the top had read 5.09% on VDD
(top-route-8) and 5.40% once every level had a run of its own (clean-1), all of it at
the centre of tile 0. The row stood open as a fault of the command's model,
which sinks a partition's whole current at one column of its M6 strap nodes,
with a sheet estimate of 0.7% in its place. The project's flat analysis of
the routed levels (``make flat-ir``, Nuptse-SCH: the project's checks, Flat
static drop) reproduced the command's figures exactly with the partitions
lumped, and then read the levels in place:

::

  VDD: worst 53.60 mV (7.66%) by the analysis
    cells u_tile3             159561     53.58   7.65      3.0  u_tile3.u_tile.g_input\[2\].u_input.u_flow_low.u_ram (335.410, 89.664)
    pins u_tile3                 378     48.35   6.91      2.0  probe_VDD_M6_337234_92697 (337.234, 92.697)
    top share 48.35 mV (6.91%), limit 2.0%

So the command's figure was optimistic, and the grid missed the limit. Two
causes showed in the voltage map. Each bump's current left through the one
1.6 um M9 strap of its net under the pad and the one M8 strap that crossed
it, 2.7 ohm over their first 10.8 um, which the sheet estimate had spread over
a plane. And the 32.4 um bump array, started at the first strap pair clear of
the die's edge, left the last 35 to 40 um of each arm without a bump.

The fix halves the M8 and M9 strap pitch to 5.4 um per net, which puts three
straps of the net under each 16 um pad, and sets the bumps at 27.0 um on 13
rows and columns that end within 11 um of the arms' ends. Trial builds of the
top on the same partitions (``trial-grid-1`` and ``trial-grid-2``), then the
grid as built in the clean rebuild ``clean-2``:

===================  ===========  ======  ================  ================  ================
Run                  Straps       Bumps   Worst VDD         Worst VSS         Top share VDD
===================  ===========  ======  ================  ================  ================
top-route-8          1.6 at 10.8  32.4    53.60 mV (7.66%)  50.10 mV (7.16%)  48.35 mV (6.91%)
trial-grid-1         1.6 at 5.4   32.4    12.30 mV (1.76%)  16.70 mV (2.38%)  11.19 mV (1.60%)
trial-grid-2         1.7 at 5.4   27.0    12.00 mV (1.71%)  14.00 mV (1.99%)  10.75 mV (1.54%)
clean-2              1.6 at 5.4   27.0    11.20 mV (1.59%)  13.90 mV (1.99%)  10.89 mV (1.56%)
===================  ===========  ======  ================  ================  ================

The limits are 3% per rail from the supply and 2% for the top's share. The
command's lumped analysis read 2.10% on VDD in ``trial-grid-1`` and 2.02% in
``trial-grid-2``, still at the centre of tile 0, and 2.08% in
``clean-2``, so its row stays open with the flat analysis standing in. The
1.7 um straps of ``trial-grid-2`` were not kept: they stand exactly at the
1.0 um spacing rule of wide M8 and M9, and 1.6 um keeps 0.1 um of it. The
flat drop inside tiles 2 and 3 below their nearest M6 pin read 0.91% to 1.07%
in the trials, which the check reports without a limit, since the partition's
own run judges its 1% against ideal pins (0.77% for ``sch_tile_s``).

Not checked: dynamic drop, current density (ASAP7's LEF states no limits),
and the bumps' own resistance.
