========================================
Memory slot check on gated memory clocks
========================================

Release 1.2 clocks each memory only at its accesses, with a clock gate whose
enable is the memory's chip enable. The link, flow and list memory models
stopped a run on a read that followed 16 busy edges of their own clock pin,
and behind the gate every edge is busy. A correct flow RAM read therefore
failed every run of the top's bench (design review, Release 1.2, finding
P1)::

    test workload, seed 1, clk 1.176 ns, TS_W 8
    [359000] %Error: fakeram_32x46.v:34: Assertion failed in
        sch_tb.dut.u_tile0.u_tile.g_input[0].u_input.u_flow_low.u_ram:
        ... read after 16 busy cycles, outside the slots of a cell time

The three models now count busy cycles of the core clock in time. A rising
edge that comes within 1.5 core clock periods of the previous one continues
the busy run, and a longer gap ends it, because the gate has removed the
edges of the idle cycles in between. A read that follows 16 busy cycles
still fails the run once, with the same message, and writes are still
exempt. Reads, the unknown output after an idle edge and the ports are
unchanged, and neither the bench nor the design gained a port or a clock
edge.

The period is the least of the spacings seen between rising edges and of
twice the high pulses. The gate passes the clock's high phase whole, so the
first access already gives the period. That holds for clocks with equal
phases, as the bench's are. With a high phase shorter than a third of the
period, busy cycles would no longer be counted and the check would fail
open.

A first version took the period from the rising edges alone. A directed
check of one model in Verilator (run ``slot-1``) showed its weakness. With
one write in each of 20 cell times and a read ten cycles after the last, the
least spacing seen was a whole cell time, and that version failed the
correct read at 375 ns. With the high pulse taken in, the same sequence
passes in Verilator and in the four-state simulator, as does a read after 15
busy cycles, after 16 busy cycles and an idle one, or after a walk and an
idle cycle. A read after 16 busy cycles, and a read right after a walk's
writes, fail as before.

Results
=======

Runs ``slot-2``, ``slot-4`` and ``slot-5`` used the work tree with the gated
RTL. Run ``slot-3`` and the top's run with the earlier models used a scratch
copy of the repository, with one change at a time.

=======  ==========================================  ========================  ==========================
Run      Check                                       Models before             Models after
=======  ==========================================  ========================  ==========================
slot-2   top, design and bench                       FAIL, 0 of 12 (copy)      PASS, bench 16 of 16
slot-2   tile W, tile S, arbiter, design and bench   not run                   PASS, bench 14 of 14 each
slot-3   link RAM chip enable forced high            not run                   FAIL, 0 of 12 runs
slot-3   flow RAM chip enable forced high            not run                   FAIL, 0 of 12 runs
slot-3   list RAM chip enable forced high            not run                   FAIL, 0 of 12 runs
slot-4   mutants at the top, all modules             28 of 30 (ungated RTL)    28 of 30 (93.3%)
slot-4   mutants at the top, control logic           17 of 20 (ungated RTL)    17 of 20 (85.0%)
slot-5   tile unit bench, seeds 1 to 3               not run                   BENCH PASS on each seed
=======  ==========================================  ========================  ==========================

The figures before for the mutants are those of the earlier record (Mutants
after the internal-rule assertions), which ran on the RTL without the memory
clock gates. In ``slot-3`` each forced chip enable failed all twelve runs with
the model's message alone and no other bench error. The link and flow RAMs
failed at the same times as mutants 104 and 27 did with the ungated RTL::

    [19000] %Error: fakeram7_256x34.v:51: Assertion failed in
        sch_tb.dut.u_tile0.u_tile.g_input[0].u_input.u_link.u_ram: ... read after 16 busy cycles, ...
    [181000] %Error: fakeram_32x46.v:51: Assertion failed in
        sch_tb.dut.u_tile0.u_tile.g_input[0].u_input.u_flow_low.u_ram: ... read after 16 busy cycles, ...
    [162000] %Error: fakeram7_64x28.v:51: Assertion failed in
        sch_tb.dut.u_tile0.u_tile.g_input[0].u_input.u_list.u_ram: ... read after 16 busy cycles, ...

The earlier models, in the same copy without a forced enable, failed all
twelve runs on the flow RAM (at 359 ns, 626 ns in ``reset_cross`` and 754 ns
in ``config``). The new models took the core clock period as 1.176 ns in every
memory that was accessed. The longest busy run before a read, counted by the
new models in a copy that printed it at the end of each run, was 5 cycles in
the flow RAMs (edges 12 to 15 and 0, before the read at edge 1) and 0 in the
link and list RAMs, as the specification's memory slot table gives.

In ``slot-4`` mutant 28 (``flow_next_read`` stuck at 1 in ``flow_ce``) and
mutant 104 (``link_tail_read | link_new_write`` stuck at 1 in ``link_ce``)
were caught by the new check in ``reset_both``. The mutant check took
9 minutes, and coverage passed (lines 99.0%,
branches 99.2%). The command set 13 mutants aside without proof and redrew
them, each changing only a RAM's idle pins, unused reads, the order of
words or scan mode. It does not list their places. The survivors are those
of the earlier record:

=====  =====================================  ===========================================================
Id     Place                                  Change
=====  =====================================  ===========================================================
25     ``rtl/sch_tile_input.sv:472``          ``!e_listed`` stuck at 1 in the nominee's ``offer_valid``
31     ``rtl/sch_tile_input.sv:408``          bit 1 of ``tail_new_next`` inverted after the tail read
91     ``rtl/sch_arb.sv:381``                 ``cfg_access`` inverted as the load condition of ``cfg_rdata``
96     ``rtl/sch_tile_input.sv:686``          ``!read_active`` stuck at 1 in ``list_enqueue_read``
108    ``rtl/sch_tile_input.sv:686``          ``!read_active`` stuck at 1 in ``list_enqueue_read``
=====  =====================================  ===========================================================

No survivor lies in the clock gates or in the models, which are not drawn
from. Mutants 96 and 108 do reach a clock gate's enable, because
``list_enqueue_read`` is a term of ``list_ce``. They add a list RAM read, and
now also a clock edge, at edge 2 of an enqueue to an active flow. That slot
is also used for the read of an idle flow's list, the read follows an idle
cycle and no output uses the word read, so neither the ports nor the
model's check can tell it apart. Only the cell-time phase could, and the
bench may not look inside the design. The cost is power alone.

Not run
=======

The gate-level check and the mutant checks of the partitions were not run
with these models, and neither were revision B's benches or the top's unit
bench.
