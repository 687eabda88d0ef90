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

The hold buffers change delay in steps of 5 to 7 ps at FF and 10 to 12 ps at
SS from one size to the next, and an SLVT buffer of the same size is 3 to
7 ps faster at SS but only 1 to 2.5 ps faster at FF. The hold stage now sizes
the buffers of each missing end from the run's own table
(``scripts/signoff_eco.py``), one or two cells an end.

Results
=======

(Filled in below by the final runs.)
