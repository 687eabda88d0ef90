====================
Partition sign-off
====================

Each partition was signed off whole (``make LEVEL-signoff``, one level at a
time) on its filled DEF and its GDS. The runs below are in order; the layout
runs that they read are described in Clock tree and routing, in this folder.

signoff-1: sch_arb on route-1
=============================

Four checks failed::

  FAIL  electrical   fail port_buffers: 21 ports meet logic with no buffer or pad between: acc_valid[14], acc_valid[9], cfg_overflow_clear, egr_credit[0], ...
  FAIL  slack        fail setup/func/SS: -0.000516 ns (at least 0), acc_output[39] to accept_output[39]$_DFF_P_/D; 2 of 9094 endpoints miss
  FAIL  bench        fail run/test=reserve: BENCH FAIL ... input 2: 75 descriptors not dequeued after the drain
  ERROR record       runs/signoff.csv has no row for sch_arb

The port rule asks for a buffer at every port that switches. Most bus inputs
already met a hold buffer, but 21 inputs met logic. The ECO stage now puts a
BUFx2 at each such port after routing (``route-3`` and ``route-4`` put them
before the tree and before global routing, where a buffer on every bus input
of the arbiter pushed setup at SS to -15.6 and -17.8 ps). The setup miss of
half a picosecond is on a bus input whose hold buffers fill its window; the
ECO stage's last repair on extracted wires mends it. The testbench run failed
on a testbench that was being changed at the time; it passed in every later
run. The record check wants the figures of a run made with ``--record``,
which every later run was.

signoff-2 and signoff-3: sch_tile_w on route-5 and route-6
==========================================================

In ``route-5`` the ECO stage moved each output port to a new net, and the
old net kept the port's name. The written netlist joined that net to the
port, which closed a loop through the new buffer::

  FAIL  equiv   fail outputs: 806 of 1636 outputs differ from the synthesised netlist
                fail loops: only in the final netlist: the loop through cfg_error, ...

The ports keep their nets now, and the cells behind them move to the new one.
``signoff-3`` on ``route-6`` then failed only in structure: bits 7:6 of a
FLOW read are tied to zero in the RTL, and the configuration lists them as
constant outputs with that reason.

signoff-4 to signoff-6: sch_tile_s
==================================

``signoff-4`` on ``route-6`` read hold at FF 5.8 ps short on 53 control and
grant inputs, where the flow's own session had read +1.8 ps::

  fail hold/func/FF: -0.005757 ns (at least 0), cfg_wdata[2] to u_tile.cfg_wdata_q[2]$_DFF_P_/D; 53 of 9732 endpoints miss

Sign-off times FF in a session of its own, and its port budgets count from
the register nearest the mean arrival at FF (here
``g_entry[11].entry_q[4]``, 112.7 ps early). The flow times SS and FF in one
session and took another register, 9.3 ps later at FF, so it read 7.5 ps more
hold on every input. Raising the flow's hold margin to 14 ps did not reach
those ends (a timing-only run still read -5.1 ps). ``route-7`` added a hold
repair in a session of FF alone; ``signoff-6`` then read the grant inputs of
``sch_tile_s`` from the other side (setup at SS -7.4 ps on 8 ends, hold at FF
-3.5 ps on 46), and ``signoff-7`` found 78 grant inputs of ``sch_tile_w``
20 ps late at SS. That repair was taken out again.

What each missing end still had on its other check showed that a window
exists on every one of them:

=======================================  ===========  ===========
End (signoff-6)                          Hold at FF   Setup at SS
                                         (ps)         (ps)
=======================================  ===========  ===========
``g_input[2]...grant[0]`` (gnt_valid)    -3.5         +15.4
``cell_start_q``                         -2.4         +14.2
``g_input[2]...grant[2]`` (gnt_valid)    +6.7         -7.4
``cfg_wdata_q[0]``                       +5.9         -6.1
=======================================  ===========  ===========

The hold buffers change delay in steps of 5 to 7 ps at FF and 13 to 16 ps at
SS from one size to the next, and an SLVT buffer of the same size is 5 to
14 ps faster at SS but only 1 to 3 ps faster at FF. The hold stage now sizes
the buffers of each missing end from the run's own table
(``scripts/signoff_eco.py``), one or two cells an end.

signoff-8 to signoff-13: sch_tile_s sized from its own runs
===========================================================

``route-9`` rebuilt ``route-6`` exactly, and ``signoff-8`` read it as
``signoff-4`` had. Each later layout of ``sch_tile_s`` takes the sizes that
the script drew from the run before it:

===========  ==========  =======  ===========  ==========  ==========
Run          Layout      Sizes    Setup at SS  Hold at FF  Ends that
                                  (ps)         (ps)        miss
===========  ==========  =======  ===========  ==========  ==========
signoff-8    route-9     0        +4.3         -5.8        53
signoff-9    route-10    53       -22.1        +1.0        50
signoff-10   route-10    103      met          -8.7        13
signoff-11   route-10    119      -14.5        -5.5        12
signoff-12   route-10    132      -4.0         -1.1        3
signoff-13   route-10    136      met          met         0
===========  ==========  =======  ===========  ==========  ==========

The first list counted the hold buffers' slow-corner delays from the
library's tables at a 20 ps slew. On these paths sign-off read them 1.3 to
1.35 times longer, because the weak cells make slow edges at SS, so the first
sizes for hold took too much setup. With the delays as sign-off read them,
and the smallest change that mends an end in place of the one that leaves
most slack, the misses fell to three and then to none. ``signoff-10`` and
``signoff-11`` were stopped once their timing was read, and ``signoff-12``
and ``signoff-13`` ran the timing alone (``--only slack``), since each layout
was to change again. ``signoff-14`` is the whole run of ``sch_tile_w`` on
``route-9``, which is ``route-6`` again, ``signoff-15`` the whole run of
``sch_tile_s`` on its last layout, and ``signoff-16`` the whole run of
``sch_arb`` on ``route-9``, with the same figures as ``signoff-5``.

Every check of ``sch_tile_s`` passes in ``signoff-15`` but one: the pending
list still holds a row for its slack, and a row under which nothing fails
must go, so the run reads FAIL until the row is removed::

  FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row sch_tile_s:slack: remove the row

Results
=======

==========  ===========  ==========  ============  =======================
Level       Run          Layout      Verdict       Items that fail
==========  ===========  ==========  ============  =======================
sch_tile_w  signoff-14   route-9     PASS          none
sch_tile_s  signoff-15   route-10    FAIL          pending/* (stale row)
sch_arb     signoff-16   route-9     PASS          none
==========  ===========  ==========  ============  =======================
