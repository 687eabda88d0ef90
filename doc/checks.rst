=================================
Nuptse-SCH: the project's checks
=================================

The sign-off command judges timing, equivalence, the layout and the
testbench at every level. Four things that it does not measure are checked by
the project's own scripts: the scan chains are flushed in simulation, the top
is reset from an unknown state, the floorplan and Vt targets are measured on
the DEFs, and the clock skew across the partitions is read from the layout
flow's reports. A fifth stands in for a figure that the command does measure
but models too coarsely: the static drop of the top with every partition's
own cells and grid in place. ``make checks`` runs all of them, and each also
has a target of its own. ``make ci`` also runs the top's unit bench
(``unit-top``), which reaches counts that the sign-off command's testbench
cannot.

=================  ============================  =================================================
Target             Script                        Inputs
=================  ============================  =================================================
``scan-flush``     ``scripts/scan_flush.py``     each level's netlist or DEF and chain report
``reset-x``        ``scripts/reset_x.py``        the RTL, and the top's and partitions' netlists
``measure``        ``scripts/measure.py``        each level's DEF, the partitions' abstracts, the
                                                 top's pin plan, the clock reports of the top
``flat-ir``        ``scripts/flat_ir.py``,       the routed top and partitions, each level's
                   ``flow/flat_ir.tcl``          power from its last sign-off run
``bumps``          ``scripts/bump_sources.py``   the grid stage's bump report and the top's
                                                 sign-off configuration
``measure-hold``   ``scripts/hold_classes.py``   each routed level's netlist, outside ``checks``
``unit-top``       ``scripts/checks.mk``         the RTL and ``tb/unit/top``, in ``make ci``,
                                                 outside ``checks``
=================  ============================  =================================================

``bumps`` fails where the supply sources of the top's sign-off configuration
differ from the feed points that the top's grid stage reports
(``reports/3_pdn_bumps.toml``), where either lacks a net, or where the
configuration has no ``[power]`` table. ``make sch_top-bumps`` writes the
report's lines into the configuration.

The netlists are those of stage ``SCAN_STAGE`` (``7_place`` unless given),
and a stage that writes no netlist is read from its DEF. One level can be
given another file, for example ``make scan-flush SCAN_STAGE=8_cts
SCAN_NETLIST_sch_top=build/sch_top/8_cts.def``. ``make signoff`` runs every
check on the routed and filled levels (``13_fill`` of every level, the top's
included), after flat timing. Results go to
``build/checks``. Every script exits 1 and prints a ``FAIL`` line for each
fault, and a check that cannot run (a missing file, an unread line, a
simulation that ends early or does not reach its closing line) fails in the
same way. The simulator in use is named in ``tools/``.

Scan flush
==========

Each chain is first traced in the netlist from ``scan_in[c]``: through
buffers and inverters to one scan input, from that flop's output to the next,
and so on until ``scan_out[c]``. The trace gives the chain's length and its
inversions (the SDFH has only an inverted output, so every flop inverts, and
so does every inverter on the path). The same netlist is then simulated in
four states in shift mode (``scan_en`` and ``test_mode`` high, 10 ns period)
from all flops unknown. A random pattern, 256 bits longer than the longest
chain, is shifted in at ``scan_in`` and compared at ``scan_out``. The first
cycle at which ``scan_out`` is known gives the length, and its first bit the
polarity.

The clocks are shifted one at a time, each chain with its own (``clk``
unless the chain report names another), so a chain that picks up a flop of
the other domain stops shifting there.

A chain fails when:

- The trace breaks, branches into two scan inputs, loops or ends on another
  ``scan_out``.
- Its length differs between the trace, the simulation and the chain report
  of the level (``reports/6_scan_chains.rpt``).
- Its polarity at ``scan_out`` differs from the parity of the traced
  inversions.
- ``scan_out`` is unknown, or shifts out a wrong bit, after the first known
  bit.
- Some scan flop of the netlist is in no chain.

The cells are the platform's gate models, renamed at run time for each Vt.
The scan flops are modelled by the script, with 10 ps from clock to output.
Without that delay a flop whose clock passes more buffers of a clock tree
than its neighbour's would take its neighbour's new value, since the models
have no delays of their own. The memories and the clock gate use the
testbench's models. A partition that is not given to the
top's run stands as a black box, and its chains are then flushed only up to
the partition's ``scan_in``. ``scan-flush-flat`` links the top with the three
partitions and flushes all twelve chains through the top's wiring, where each
partition's part of a chain is also held to that partition's report.

Runs on the placed netlists (``7_place``) of the layouts with the tiles' bus
pins in two spans, on the clock tree stage (``8_cts``, from the partitions'
DEFs) and on the partitions' routed and filled netlists (``11_fill``, with
the top at ``8_cts``) all passed:

==========  =====  ==========================  ======  ================  ======  ======
Level       Chain  Top chain                   Flops   Inverters         Output  Result
                                                       (7_place,
                                                       8_cts, 11_fill)
==========  =====  ==========================  ======  ================  ======  ======
sch_tile_w  0      0 (u_tile0), 2 (u_tile1)    2,247   6, 8, 4           QN      pass
sch_tile_w  1      1 (u_tile0), 3 (u_tile1)    2,247   4, 8, 2           QN      pass
sch_tile_s  0      4 (u_tile2), 6 (u_tile3)    2,247   4, 4, 2           QN      pass
sch_tile_s  1      5 (u_tile2), 7 (u_tile3)    2,247   10, 10, 2         QN      pass
sch_arb     0      8                           2,265   0, 0, 0           QN      pass
sch_arb     1      9                           2,264   6, 28, 28         Q       pass
sch_top     10     10 (clk)                    881     0, 0              QN      pass
sch_top     11     11 (hclk)                   82      0, 0              Q       pass
==========  =====  ==========================  ======  ================  ======  ======

QN means that the chain inverts from ``scan_in`` to ``scan_out`` and Q that
it does not. The flat run held 23,468 scan flops. Each run of a partition
took about 3 s and the flat run about 10 s.

Reset from unknown
==================

The testbench ``tb/sch_reset_x_tb.sv`` starts ``sch_top`` with every
register and memory word unknown, as a four-state simulation leaves them, and
with ``rst_n`` and ``hresetn`` low. Both clocks run at their functional
periods, ``hclk`` at an offset from ``clk``. Both resets rise together after
37.632 ns, 32 periods of ``clk``, the longer of the two minimum lengths
(Nuptse-SCH specification, Resets): 32 rising edges of ``clk`` and 9 of
``hclk`` fall inside it. All other inputs are held low, and ``ahb_hready``
follows ``ahb_hreadyout``.

From the release on, at every falling edge of its clock:

======================================  ===============================
Output                                  Required
======================================  ===============================
``enq_ready``, ``deq_valid``            known
``xbar_sel`` valid bits (bit 5o+4)      known
``ahb_hreadyout``, ``ahb_hresp``        known
======================================  ===============================

The bench then reads STATUS over AHB-Lite until READY reads 1, which must
happen within 2,000 ``clk`` cycles, and reads the registers and memory words
that the reset and the initialization walks clear. Each read must answer OKAY
with no unknown bit:

===================================  ================  ============
Register                             Address           Value
===================================  ================  ============
STATUS                               0x0004            0x0000_0001
ID                                   0x0000            0x5343_48xx
INEN                                 0x000C            0
CTIME                                0x0010            known
CREDIT of outputs 0 and 15           0x0040, 0x007C    0
FLOW 0 of input 0, 63 of input 15    0x1000, 0x1FFC    0
CNTH, before any CNTL read           0x2004            0
CNTL and CNTH of (0, 0), (15, 3)     0x2000 to 0x21FC  0
===================================  ================  ============

At the end an idle, ready scheduler must show ``enq_ready`` all ones,
``deq_valid`` zero and ``xbar_sel`` zero. The bench ends a failing run with
``$error``, as does its watchdog at 50 us, so the simulator's exit status shows
the failure as well as the log. ``scripts/reset_x.py`` passes a run only when the simulator exits 0,
the closing line ``RESET X PASS`` is printed, and no line reports ``BENCH
FAIL``, ``RESET X FAIL``, a ``FAULT`` or an unknown control output. Each of
these prints a ``FAIL`` line of its own. ``reset-x`` runs the bench on the RTL
and on the top's netlist linked with the partitions' netlists.

An RTL simulation takes an unknown ``if`` condition as false, so an
unknown reset in the first cycles loads the ``else`` branch and can hide a
register that the reset does not reach. The netlist run has no such
optimism in its gates, which is why both are run.

=================================  ========  ===========  ======
Design                             Ready at  Control      Result
                                   (clk      outputs
                                   cycles)   known from
=================================  ========  ===========  ======
RTL                                169       edge 5       pass
top and partitions at ``7_place``  169       edge 5       pass
top and partitions at ``8_cts``    169       edge 5       pass
top at ``8_cts``, partitions at    169       edge 5       pass
``11_fill``
top at ``10_route``, partitions    169       edge 5       pass
at ``13_fill`` (run ``clean-2``)
=================================  ========  ===========  ======

READY is read 169 cycles after the release. The walks end at about cycle
136, and the rest is taken by the poll's AHB-Lite transfers and the crossing.
The control outputs are known from the fifth ``clk`` edge of the reset and
the third ``hclk`` edge. Each run takes under 5 s.

The read of CNTH before any CNTL read came after the runs in the table. With
it, run ``cnth-2`` (a clean rebuild of both revisions) passed on the RTL and
on the routed top (``13_fill``) with the routed partitions of each revision,
READY at 169 cycles each time; the placed and clock tree stages were not run
again.

Top unit bench
==============

The testbench ``tb/unit/top/sch_top_unit_tb.sv`` drives ``sch_top`` at its
ports, with behavioural models of the tile core and of the arbiter in place
of their RTL (``tb/unit/top/files.f``). It covers the AHB-Lite slave, the
register crossing and bank, the crossbar selects and the served counts. Where
traffic cannot reach a state in a short run, it writes the count RAM's model
directly: a count across 2^32 starts from a preloaded word.

Among its reads, two hold CNTH to its reset value (Nuptse-SCH interface,
Registers): CNTH read before any CNTL read after the first reset, and CNTH
read first after a core reset that follows a CNTL read whose high word was 1.
Each must read zero. A read is compared with ``===``, so an unknown bit is a
miss.

``unit-top`` runs the bench in four states, from every register unknown, on
the RTL or on a copy of its folder (``UNIT_TOP_RTL``). It passes on exit
status 0 with the bench's ``BENCH PASS`` line and no ``MISS`` or ``BENCH
FAIL`` line, and prints a ``FAIL`` line otherwise. On the RTL it made 7,471
checks with no miss, in under a second. ``tb/unit/top/run.sh`` runs the same
bench in Verilator from three random start states (seeds 1 to 3), outside
CI: 7,437 to 7,482 checks, no miss.

Measures
========

Vt mix
------

``measure-vt`` counts the standard cells of each level's DEF (taps, fill and
decap left out, tie cells counted) and those of SLVT. The whole design counts
the top's own cells and each partition once for every copy. The
specification's limit of 32% SLVT (Nuptse-SCH partitions: floorplans,
Threshold voltages) applies to the whole design, and to a level only when it
is measured alone.

==========  ==========================  ==============  ==============  ==============
Level       Cells                       SLVT            SLVT            SLVT
            (7_place, 8_cts, 11_fill)   (7_place)       (8_cts)         (11_fill)
==========  ==========================  ==============  ==============  ==============
sch_tile_w  22,380, 23,972, 24,513      2,933 (13.1%)   3,395 (14.2%)   3,241 (13.2%)
sch_tile_s  22,169, 24,116, 25,104      2,679 (12.1%)   3,266 (13.5%)   3,586 (14.3%)
sch_arb     19,018, 25,323, 25,742      420 (2.2%)      783 (3.1%)      794 (3.1%)
sch_top     10,824, 12,230              96 (0.9%)       25 (0.2%)
design      118,940, 133,729, 137,206   11,740 (9.9%)   14,130 (10.6%)  14,473 (10.5%)
==========  ==========================  ==============  ==============  ==============

The ``11_fill`` design figure counts the top at ``8_cts``.

Hold buffers and power
----------------------

``measure-hold`` counts the hold buffers of each routed level (``13_fill.v``,
cells named ``hold*``) and sorts each by cause: a chain of buffers is traced
back to its source and forward, through buffers and logic, to every sink,
and takes the first class that fits, in this order: memory inputs (a sink
is a memory's input pin), scan shift (every sink is a scan input or a scan
port), partition inputs (the source is an input port, a partition's pin at
the top, or logic with an input port at most two cells behind it),
partition outputs (a sink is an output port or a partition's input pin),
clock tree stage (every sink is a register, and a capture register sits
behind another clock gate than every launch register) and other. It also
sorts them by the port they hang on. The whole design counts each tile
twice, and the check fails above 6,000 (``HOLD_BUFFER_LIMIT``), the target
of release 1.2; it failed on run ``clean-5``'s 14,844 and on ``clean-7``'s
7,579, and passes on ``clean-8``'s 5,501 (run on that build after the run).
It stands outside ``make checks``, so that ``make signoff`` of the release
commit ran without it.

``scripts/power_groups.py`` splits the power of a level's sign-off run into
the memories' clock pins, their leakage, the clock tree, the other cells, and
the stated power of each memory, and with ``--top`` the whole design. With
``--edges`` it gives each memory's clock edges per cell time at the
workload, from the activity of the sign-off command's power run. It fails
on a run folder without a report, a power table or an activity file. It
judges no limit, since sign-off measures the power.

The sign-off configurations take power over the workload's measured cell
times, from the bench's figure ``traffic_start_ns`` to ``traffic_end_ns``,
and the activity, and so the edges per cell time, cover that window alone.
``--window`` prints the window and fails unless every run given has one and
the same window. The top's run counts each partition at the power of that
level's run in its own folder (``build/signoff/LEVEL``), which can be
another run than the one given, for example a whole run beside a window
run. ``--top`` therefore takes the top's own share as its total less the
power that its report says it counted for each level, and builds the design
from that share and the levels' runs as given; it prints each level whose
counted power differs from the given run's.

Each configuration names its window by the variables ``power_from`` and
``power_to``. ``make power-whole`` runs the sign-off command's power check
of every level with them set to ``run_start_ns`` and ``run_end_ns``, which
the bench prints at the end of every run, into
``build/signoff/whole-LEVEL``, for the comparison with release 1.1's
whole-run figures. The top's run counts the partitions with their sign-off
runs, so the design's whole-run figure is ``power_groups.py --top`` over the
``whole-`` runs. Revision B's top counts the revised arbiter as
``sch_arb``, so its run is given under that name
(``sch_arb=build/signoff/whole-sch_arb_eco``); under its own name the script
takes off the given run in place of what the top counted.

``scripts/eco_nets.py`` lists the signal nets whose pins or wires differ
between two DEFs, as new, rerouted or removed, with the length of each on
each layer. It gives the layers of revision B's nets, and fails when the two
DEFs hold the same nets or a DEF has no nets section; it judges nothing.

Top floorplan
-------------

``measure-top`` reads the top's DEF with the partitions' abstracts:

- Utilization is the area of the cells, taps, the count RAM and the
  partitions over the core. The core is the L less the free row along each
  horizontal edge of the die, 84,830.2 um2. The flow's own area report
  divides by the bounding box and reads lower.
- A channel is the gap between two partitions that face each other with no
  partition between them. Each must be at most 12 um.
- Every pin must lie on the edge that ``scripts/sch_top.pin_plan`` gives
  its port: ``west``, ``south`` and ``north`` are the outer edges,
  ``notch_west`` and ``notch_south`` the notch's edges (Nuptse-SCH top:
  physical design, Pins).
- No macro or partition may be turned by 90 degrees. Mirroring is allowed.

The partitions' own utilization, pins, halos and macro orientation are held
to their settings by ``make check-floorplan``.

Run on the top's ``7_place`` DEF:

==================================  ==========  ======
Item                                Measured    Limit
==================================  ==========  ======
utilization                         63.9%
channel u_tile0 to u_tile1          10.260 um   12 um
channel u_arb to u_tile1            11.340 um   12 um
channel u_arb to u_tile2            11.988 um   12 um
channel u_tile2 to u_tile3          11.988 um   12 um
pins off their planned edge         0 of 1,135
turned macros or partitions         0 of 6
==================================  ==========  ======

The ``8_cts`` DEF gave the same. The partitions' ``7_place`` DEFs, by
``make check-floorplan``: ``sch_tile_w`` 53.7%, ``sch_tile_s`` 53.9% and
``sch_arb`` 49.4%, with no fault.

Skew across the partitions
--------------------------

Each partition's port budgets count from its own mean clock arrival
(Nuptse-SCH partitions: floorplans, Port budgets). The skew between two
partitions that exchange data therefore falls outside every budget. It is
held to 5% of the core clock's period, 58.8 ps, the tolerance that the
sign-off command's clock check allows a port register against its level's
mean arrival on ASAP7.

``measure-skew`` reads two reports:

- the balance report of the routed top (``reports/11_eco_balance.rpt``),
  which gives the latency of each branch (each partition, the top's own
  registers, each clock gate of the top) at SS on extracted wires, after the
  last balance of the branches (Nuptse-SCH top: physical design, Balance on
  the routed top). The pairs that exchange data are the arbiter and each
  tile (the bus), the top and each partition (configuration, cell start,
  reset) and the arbiter and the top's match capture gate. FF is judged in
  flat timing.
- the flat timing report (``reports/flat_timing.rpt``), from which the clock
  arrivals at both ends of the worst path between each pair of partitions
  are taken. A report of ideal clocks fails, since it holds no tree.

Balance report of the routed top, run ``clean-5``, at SS: the branches read
299.1 ps (tile 2) to 304.6 ps (tile 0), and the pairs that exchange data lie
between -4.5 ps (the top to tile 2) and +2.7 ps (the arbiter to tile 0).

The balance report of the tree stage (``reports/8_cts_balance.rpt``), read
before the routed balance, gave every branch at SS and FF on placement
estimates. An early tree of that stage, before the top's branches were
balanced, read 1,044 to 1,053 ps at the top's clock gates against 969 ps at
the arbiter, a skew of +75.1 ps from the arbiter to the match capture gate,
and failed.

The flat timing report of run ``clean-2`` has propagated clocks. Its worst
path across the boundaries at SS runs from the arbiter's grant registers
(clock at 315.4 ps) through tile 2's feedthrough to tile 3's accept registers
(252.0 ps), a skew of -63.4 ps, so that half of ``measure-skew`` fails and
``make checks`` with it. The balance of the partitions' pins holds within
12 ps, and the rest of the spread lies inside the partitions' own trees,
whose boundary registers take the clock at 264.8 to 318.2 ps in the arbiter
and 252.0 to 303.5 ps in tile 3. The path meets setup by about 607 ps, and
flat hold at FF is met.

In run ``clean-5``, with the partitions' port registers balanced and the
branches balanced again on the routed top, the worst path at SS runs from
the arbiter (clock at 330.8 ps) to tile 0 (281.7 ps), a skew of -49.1 ps,
and ``measure-skew`` passes on both revisions (revision B: -49.4 ps). The
arbiter's port registers take the clock at 150.7 to 160.2 ps and tile W's
at 168.3 to 182.3 ps after their clock pins at SS, against 145.8 to 164.9 ps
and 161.2 to 186.2 ps in run ``clean-3``.

Release 1.2's first run, ``clean-7``, failed the measure at -66.2 ps at SS,
from the arbiter (354.4 ps) to tile 3 (288.2 ps), with -35.7 ps on the way
back: the routed balance had left tile 3 6.6 ps early, and it balanced each
partition on the midpoint of its earliest and latest port register, read
behind an ideal clock edge. Each partition is now balanced on the midpoint of
its input and output bus registers, read behind the top's branch buffer, and
the routed balance steps in finer delay cells (Clock balance at the boundary,
in the runs folder). In run ``clean-8`` the routed balance puts every branch
within 1.3 ps of the target (325.7 to 328.2 ps at SS), and flat timing reads
at worst -55.7 ps at SS (the arbiter to tile 3, 3.1 ps inside the limit) and
-52.3 ps back, and +47.3 ps at FF; ``measure-skew`` passes on both revisions
(revision B: -55.7 ps).

Flat static drop
================

The sign-off command counts each partition of the top as one instance that
draws its level's whole power, and sinks that current at the column of the
partition's M6 supply nodes nearest the instance's centre. ``flat-ir``
analyses the routed top with every partition's own cells and supply grid in
place instead.

Merge
-----

``scripts/flat_ir.py merge`` writes one DEF from the top's and each
partition's routed and filled DEF (``13_fill``).
Every partition instance, placed N, is replaced by its level's cells, moved
by the instance's origin and named after it (``u_tile0.u_tile.g_input[0]...``),
and by its level's VDD and VSS wiring. The partitions' vias are renamed after
their level, because the top holds vias of the same name with other cuts.
Signal nets are left out. The top's supply pins become plain wiring, and each
feed point of the top's sign-off configuration becomes a pin of 1.6 um square
on M9, so that the grid is fed there alone, as sign-off feeds it.

Each instance draws the power that its level's last whole sign-off run gives
it (``build/signoff/LEVEL/power/instances.tsv``), plus the memory power that
the level's limits file assumes, which is how sign-off counts it. Every copy
of a partition takes its level's figures. A power file that does not list
exactly the instances of its layout belongs to another run, and the merge
fails.

The analysis reports voltages at instance pins only. A probe block without
power is therefore placed on both ends of each M6 to M7 via of the top's grid
(24,352 vias, 48,704 probes). The M6 probes inside a partition's outline give
the voltage at that partition's supply pins.

Analysis
--------

``flow/flat_ir.tcl`` reads the merged DEF with the platform's LEFs, the
memories' LEFs, the count RAM's run-time abstract and the partitions'
abstracts, sets the resistance of each layer as the sign-off analysis sets
it, gives every instance its power (``set_pdnsim_inst_power``) and runs
``analyze_power_grid`` on VDD at 0.7 V and on VSS. The platform's LEF has no
resistances of its own.

=====  ==============  =====  ===========
Metal  ohm per square  Cut    ohm per cut
=====  ==============  =====  ===========
M1     1.268           V1     17.2
M2     0.832           V2     17.2
M3     0.654           V3     17.2
M4     0.487           V4     11.8
M5     0.463           V5     11.8
M6     0.380           V6     8.2
M7     0.401           V7     8.2
M8     0.401           V8     6.3
M9     0.401           V9     6.3
=====  ==============  =====  ===========

The analysis is OpenROAD's, the one that sign-off runs. The layout tool's
own analysis spreads a block's current over all of the block's supply pins
and does not reproduce sign-off's figure (``tools/``).

Figures and limits
------------------

``scripts/flat_ir.py report`` reads the analysis's report of each net and
the voltage at every instance pin, and takes the drop (0.7 V less the
voltage on VDD, the voltage on VSS) over these groups:

==================  ==================================================  ===============
Figure              Taken over                                          Limit
==================  ==================================================  ===============
top share           the top's own cells, the top's M6 and M7 probes     2.2%
                    and every partition's M6 pins                       (``sch_top``)
copy                each cell of the copy, from the supply              3%
whole rail          every node of the analysis                          3%
inside a copy       each cell of the copy, below the copy's M6 pin      not judged
                    nearest to it
==================  ==================================================  ===============

The top's share is held to the top's limits file (``ir_drop_pct``, 2.2%),
and a copy and the whole rail to the specification's 3% per rail
(``FLAT_IR_RAIL_PCT``). The drop inside a copy is reported only. The pins of
one copy differ by the top's own slope, so the nearest pin can be one that
the top feeds better than the rest, and the figure then holds part of the
top's share. The partition's own 0.8% is judged by its own sign-off run,
against ideal pins. The check fails when:

- A figure is over its limit.
- An input is missing, a power file does not match its layout, or a line of
  a DEF or a power file cannot be read.
- The analysis stops, runs past ``FLAT_IR_TIMEOUT`` (3,600 s) or reports an
  error, a net's grid is not connected, or the power that it analysed differs
  from the merged power by more than 1%.
- A line of its IR report or of a voltage file cannot be read, or either is
  missing for a net.

``flat-ir-lumped`` runs the same scripts with each partition kept as a block
from its abstract, drawing its level's whole power, which is sign-off's model.
It reports the same figures but applies no limit, since it serves to
calibrate the analysis. ``FLAT_IR_UNPOWERED`` takes the levels that it names
without power. Results go to ``build/checks/flat_ir/flat`` and
``build/checks/flat_ir/lumped`` (with ``-without-LEVEL`` for each level taken
without power).

``flat-ir`` stands beside ``measure`` in ``make checks`` rather than inside
it, because it reads the routed layouts and the sign-off runs' power where
``measure`` reads the placed DEFs, and it takes eight minutes and 5.6 GB. A
level's DEF or power file can be given another path, for example
``FLAT_IR_DEF_sch_arb`` or ``FLAT_IR_POWER_sch_top``.

Calibration
-----------

All runs below read the routed top of ``top-route-8`` (its ``10_route``
DEF, the top's last stage then), the partitions' ``13_fill`` DEFs and the
power files of each level's last whole sign-off run, copied before any later
run rewrote them and given by ``FLAT_IR_POWER_LEVEL``:

=========================================  ================
Input                                      sha256 (start)
=========================================  ================
``build/sch_top/10_route.def``             38ecaee8197b1d42
``build/sch_tile_w/13_fill.def``           dad954a6f21168e7
``build/sch_tile_s/13_fill.def``           6b54089878b2890f
``build/sch_arb/13_fill.def``              03c56a54eabe1d90
power of ``sch_top``                       4549b7f9f59c890a
power of ``sch_tile_w``                    bca0abab10f0179f
power of ``sch_tile_s``                    9160f777fd522724
power of ``sch_arb``                       f9b35a3e9fa4e2e8
=========================================  ================

Sign-off's run on ``top-route-8`` (Top sign-off, in the runs folder) counted
``sch_tile_s`` and ``sch_arb`` without power, since neither had a whole run
then. The lumped run with those two levels unpowered reproduces its figures
exactly, at the same worst point (``u_tile0`` at 76.545, 293.307 um), with
the probes in place:

==========================================  ==========  ================  ================
Run                                         Power       VDD               VSS
==========================================  ==========  ================  ================
sign-off, ``top-route-8``                   145.5 mW    35.6 mV (5.09%)   27.0 mV (3.86%)
``flat-ir-lumped``, ``sch_tile_s`` and      145.5 mW    35.60 mV (5.09%)  27.00 mV (3.86%)
``sch_arb`` unpowered
``flat-ir-lumped``                          284.3 mW    37.80 mV (5.40%)  28.70 mV (4.10%)
``flat-ir``                                 284.3 mW    53.60 mV (7.66%)  50.10 mV (7.16%)
==========================================  ==========  ================  ================

A copy of ``sch_tile_w`` draws 68.41 mW, one of ``sch_tile_s`` 68.49 mW and
the arbiter 1.76 mW, its own run's figure. The top's own instances draw
8.69 mW. The memories' power rests on their typical-only views, so every
figure here is an estimate.

Flat run of the first grid
--------------------------

==================  ================  ================  ======
Figure              VDD               VSS               Limit
==================  ================  ================  ======
worst, any cell     53.60 mV (7.66%)  50.10 mV (7.16%)  3%
top share           48.35 mV (6.91%)  45.97 mV (6.57%)  2.2%
top's own cells     40.21 mV (5.74%)  36.05 mV (5.15%)  2.2%
pins of u_tile0     27.51 mV (3.93%)  22.13 mV (3.16%)  2.2%
pins of u_tile1     19.69 mV (2.81%)  16.40 mV (2.34%)  2.2%
pins of u_tile2     32.21 mV (4.60%)  24.42 mV (3.49%)  2.2%
pins of u_tile3     48.35 mV (6.91%)  45.97 mV (6.57%)  2.2%
pins of u_arb       2.74 mV (0.39%)   1.52 mV (0.22%)   2.2%
inside u_tile0      3.85 mV (0.55%)   6.92 mV (0.99%)
inside u_tile1      3.76 mV (0.54%)   3.61 mV (0.52%)
inside u_tile2      7.28 mV (1.04%)   8.16 mV (1.17%)
inside u_tile3      9.11 mV (1.30%)   7.45 mV (1.06%)
inside u_arb        0.89 mV (0.13%)   0.75 mV (0.11%)
==================  ================  ================  ======

Against the limits above, the check fails on the top share and on the whole
rail of both nets. The worst points lie at the east end of the south arm. On
VDD the worst cell is the flow RAM
``u_tile.g_input[2].u_input.u_flow_low.u_ram`` of ``u_tile3`` at (335.410,
89.664) um, the worst pin is tile 3's at the M7 strap x = 337.234 um, and the
worst cells of the top are fill cells of the east end strip at x = 340.740 um.
On VSS the same places lead. The last column of feed points lies at x = 310.5
um on VDD and 305.1 um on VSS, so the grid has no feed over the last 35 to 40
um of the arm, and tile 3's pins read 11 to 48 mV on VDD. In the middle of the
west arm, tile 1's pins read 3 to 20 mV. Both are far above the 5.1 mV
estimated for the top's own drop (Nuptse-SCH top: physical design, Bumps).

The flat run reads more than the lumped one at the same power because the
lumped model sinks tile 3's current at its centre column (x = 300.564 um),
while in place the tile draws it up to its east edge at 339.552 um, beyond
the last feed column. The drop inside a copy is taken against the nearest
pin, so it also holds the slope of the top's grid between pins. The
partitions' own sign-off runs, with every M6 pin at one voltage, read 0.60%
(``sch_tile_w``), 0.77% (``sch_tile_s``) and 0.11% (``sch_arb``) on VDD.
Tiles 0 and 1 agree with them, and tiles 2 and 3 read more where the top's
grid slopes most.

The merge took 27 s and 1.4 GB, the whole ``flat-ir`` target 488 s and
5.6 GB (1,725,726 instances with the probes), ``flat-ir-lumped`` about 200 s
and 2.7 GB, all at four threads. With ``FLAT_IR_DEF_sch_arb`` set to a DEF that
does not exist, the target printed ``FAIL missing input
build/sch_arb/14_fill.def`` and stopped before the analysis, and a run whose
analysis was killed printed ``FAIL the analysis stopped``.

Only the static drop at the typical corner was analysed. Electromigration,
the dynamic drop and the resistance of the bumps themselves were not, and
each memory draws its current at the node nearest its centre, as in the
partitions' own runs.

Failing cases
=============

Each check is run by ``make ci-tests`` on small inputs in ``tests/cases``
that must fail:

==================================  ===========  =================================================
Case                                Check        Failure
==================================  ===========  =================================================
``scan_cut.v``, ``scan_cut.def``    scan flush   chain 1 cut after its first flop: the trace
                                                 reaches no scan input and ``scan_out[1]`` stays
                                                 unknown
``scan_stopped.v``                  scan flush   the last flop of chain 0 clocked by a tie:
                                                 ``scan_out[0]`` stays unknown, which only the
                                                 simulation shows
``scan_long.rpt``                   scan flush   chain report one flop longer than the netlist
copy of ``rtl/`` with no reset of   reset        ``enq_ready`` and ``ahb_hreadyout`` unknown after
the tile's walk counter                          the release, READY never read
copy of ``rtl/`` whose CNTH         reset        CNTH unknown when read before any CNTL read
register takes the count unit's
read register in every cycle but
the one that answers a CNTL read
the same copy                       unit bench   CNTH unknown before any CNTL read after the
                                                 first reset, and 1 after the core reset
stored logs in                      unit bench   exit status 1, a ``MISS`` beside the pass line,
``tests/test_unit_top.py``                       no pass line
``top_bad.def``                     top          a 15 um channel, a RAM turned by 90 degrees
                                                 (E), ``clk`` on the south edge, a cell with no
                                                 LEF
``vt_block_fast.def``               Vt           the whole design at 40% SLVT
``vt_top.def`` alone                Vt           a partition without its DEF
``reset_x_bench_fail.log``          reset        a run that closes with ``BENCH FAIL`` while the
                                                 simulator exits 0
``reset_x_pass.log`` edited in      reset        ``BENCH FAIL`` beside the pass line, an unknown
``tests/test_reset_x.py``                        ``xbar_sel``, no pass line, and exit status 1
``skew_over.rpt``,                  skew         a boundary path and a tree branch skewed beyond
``balance_over.rpt``                             58.8 ps
``skew_ideal.rpt``                  skew         flat timing with ideal clocks
``flat_ir_part.def`` missing        flat drop    a partition without its DEF
``flat_ir_part.tsv`` without its    flat drop    a power file of another layout
fill cell
``flat_ir_*.voltage.csv``,          flat drop    ten times the power: top share 3.57% and 6.00%
``flat_ir_analysis.log``                         at the partition's cells on VDD
``flat_ir_analysis.log`` edited     flat drop    an unread line, no report of VSS, less power
                                                 analysed than merged; and a missing voltage
                                                 file
bump report and configuration in    bumps        sources that differ from the report, a report
``tests/test_bump_sources.py``                   without VSS, a configuration without
                                                 ``[power]``
run folders in                      power        with ``--window``, a run without a power window
``tests/test_power_groups.py``      groups       among window runs, and two windows that differ
two small DEFs in                   ECO nets     equal layouts, a DEF without nets; with the
``tests/test_eco_nets.py``                       comparison taken out, a changed net went unlisted
==================================  ===========  =================================================

The reset and unit bench cases patch a copy of the RTL under
``build/checks/tests`` and fail if the patch no longer applies. The log cases stand in for the simulator
with a command that prints the stored log and exits with the given status, so
they test the script's judgement alone::

    $ python3 scripts/reset_x.py --rtl rtl --work build/checks/tests/bench_fail \
        --simulator "sh -c 'cat \"\$0\"' $PWD/tests/cases/reset_x_bench_fail.log {files} {top}"
    ...
    reset x: 578 clk cycles after the reset, 0 faults
    BENCH FAIL
    FAIL the testbench printed: BENCH FAIL
    FAIL the pass line is missing
    $ echo $?
    1

Not covered
===========

- The flush is a zero-delay simulation: it shows that every chain shifts,
  not that it meets hold in shift mode, which sign-off times. Capture mode is
  not simulated.
- The reset check runs one start state (all unknown) and idle inputs. Resets
  in traffic and from random states are the testbench's runs.

Flat run of the grid as built
-----------------------------

Run ``clean-2``, with the grid of 5.4 um straps and 27.0 um bumps (Nuptse-SCH
top: physical design, Bumps), on that run's own power files:

==================  ================  ================  ======
Figure              VDD               VSS               Limit
==================  ================  ================  ======
worst, any cell     11.20 mV (1.59%)  13.90 mV (1.99%)  3%
top share           10.89 mV (1.56%)  8.29 mV (1.19%)   2.2%
pins of u_tile0     6.00 mV (0.86%)   6.22 mV (0.89%)   2.2%
pins of u_tile1     4.67 mV (0.67%)   5.22 mV (0.75%)   2.2%
pins of u_tile2     4.96 mV (0.71%)   7.11 mV (1.02%)   2.2%
pins of u_tile3     4.78 mV (0.68%)   8.29 mV (1.19%)   2.2%
pins of u_arb       0.23 mV (0.03%)   0.18 mV (0.03%)   2.2%
inside u_tile0      4.56 mV (0.65%)   3.73 mV (0.53%)
inside u_tile1      4.47 mV (0.64%)   4.14 mV (0.59%)
inside u_tile2      7.17 mV (1.02%)   7.53 mV (1.08%)
inside u_tile3      6.87 mV (0.98%)   7.07 mV (1.01%)
inside u_arb        0.83 mV (0.12%)   0.73 mV (0.10%)
==================  ================  ================  ======

The check passes. The top's own cells read at most 1.56% (the count RAM).
The drop inside tiles 2 and 3 below their nearest pin exceeds the
partitions' 0.8% by up to 0.28%, at flow RAMs near the arm's east end and
near tile 2's west edge. It is reported and not judged (Figures and limits,
above), and is listed as a weakness.

