===============================================
Mutants after the internal-rule assertions
===============================================

The mutant check on the top left eight survivors after the list and credit
tests, the same eight in run ``clean-2`` (26 of 30 over all modules, 16 of 20
in control logic). None of them changed a port in a way that the interface
defined, and the testbench may not look inside the design, since the sign-off
command refuses a bench that names a signal below ``dut``. Two rules were
therefore added where the effect can be seen: one at the dequeue port, and
one in the testbench's memory models, which see the memories' own pins in
every simulation of the design.

Tests added
===========

Mutant 22 opens the dequeue register's clock gate in every cycle out of reset
and closes it during the reset, so ``deq_data`` reloads in every cycle and is
not cleared. In the RTL the register loads only in the cycle in which
``deq_valid`` rises, and the core reset clears it. That is now a rule of the
interface (Nuptse-SCH interface, Dequeue): apart from the clear by the core
reset, ``deq_data`` changes only in a cycle with ``deq_valid`` high, and it
reads zero after a core reset until the first word. The testbench checks it
at every edge of every run, and requires ``deq_data`` to be zero in the same
window as ``enq_ready``, ``deq_valid`` and ``xbar_sel`` (from the eighth cycle
of a core reset to 64 cycles after it). All twelve runs pass on the RTL with
the rule, in Verilator and in the four-state simulator.

Mutants 27 and 104 hold a memory's chip enable high in every cycle, so the
memory reads in slots that the specification leaves idle (Nuptse-SCH
specification, Memory slot table). The link, flow and list memory models now
fail the run with ``$error`` on a read that follows 16 busy cycles. Outside
the initialization walk the longest busy run of any memory is 6 cycles (the
flow RAMs at edges 12 to 15, 0 and 1), and the walk only writes. A read just
before a walk is allowed, since a core reset can start one right after it.
The model sees only its own pins and not the cell-time phase, so this is the
slot rule in a weaker form, without the edges.

A failing run of the testbench now also ends with ``$error``, so the
four-state simulator's exit status shows it as well as the closing line.

==========  ==========================================  ============================================
Mutant      Change                                      Test
==========  ==========================================  ============================================
22          reset term of the dequeue clock gate's      ``deq_data`` holds while ``deq_valid`` is
            enable inverted                             low, and is zero in and after a core reset
27          flow RAM chip enable forced by one term     memory model: no read after 16 busy cycles
104         link RAM chip enable forced by one term     memory model: no read after 16 busy cycles
==========  ==========================================  ============================================

Results
=======

====================  ==================  ==================  =====
Draw                  Before (clean-2)    After               Bar
====================  ==================  ==================  =====
all modules           26 of 30 (86.7%)    28 of 30 (93.3%)    85%
control logic         16 of 20 (80.0%)    17 of 20 (85.0%)    70%
====================  ==================  ==================  =====

From the check after the change, on the RTL with the reset bypass wrapper::

    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    23,all,caught,test=reset_both,"rtl/sch_tile_input.sv:600: '!reset_n' inverted, ... u_deq_gate.enable"
    28,all,caught,test=reset_both,"rtl/sch_tile_input.sv:647: ... flow_next_read stuck at 1 in ... flow_ce"
    104,control,caught,test=reset_both,"rtl/sch_tile_input.sv:670: 'link_tail_read | link_new_write' stuck at 1 ..."

The numbers in this record are those of the draw in ``clean-2``. The reset
bypass wrapper, the one RTL change after the freeze, adds a mutant early in
the draw over all modules, so there 22, 24, 27 and 30 became 23, 25, 28 and
31. The control draw kept its numbers.

The check reports each of the three as caught by the reset_both run, and a
build of the same mutated design with this testbench fails all twelve runs
with each of them. Mutant 22 fails a few cycles after the first core reset
ends, when the register reloads from the link RAM's output, which is not
defined between reads. Mutant 104 reads the link RAM during the reset, and
mutant 27 reads its flow RAM from the end of the walk on::

    BENCH ERROR at 87612 ns, cycle 74: input 4: deq_data moved from 0000000 to 030c09f with deq_valid low
    BENCH ERROR at 87612 ns, cycle 74: core in reset or walk: deq_data 000 ... 030c09f00 ... 000
    [181000] %Error: fakeram_32x46.v:34: Assertion failed in sch_tb.dut.u_tile1.u_tile.g_input[0].u_input.u_flow_low.u_ram:
        ... read after 16 busy cycles, outside the slots of a cell time
    [19000] %Error: fakeram7_256x34.v:34: Assertion failed in sch_tb.dut.u_tile0.u_tile.g_input[1].u_input.u_link.u_ram:
        ... read after 16 busy cycles, outside the slots of a cell time

Each check ran from a copy of the repository with this testbench and these
models (``signoff run signoff/sch_top.toml --only mutants -j 4``). The check
on the RTL with the reset bypass wrapper took 13.0 minutes. The same check on
the RTL before the wrapper, with the draw of ``clean-2`` mutant for mutant,
took 12.7 minutes and gave the same figures and the same survivors. A first
attempt of that one stopped after 11 minutes, during the proofs of the
survivors, without a verdict or a message, and was run again unchanged.

On the RTL with the wrapper the bench check passed 16 of 16 items (twelve
runs, 13.5 s of simulation together), and the design check, which holds the
rule that the bench stays outside the design, passed 14 of 14. On the RTL
before the wrapper the gate-level check, which uses the same memory models,
passed 24 of 24 items on the synthesized and routed netlists of ``clean-2``
(every run from three random starts and from all ones, 200 s), and coverage
passed with the figures of ``clean-2`` (lines 99.0%, branches 98.1%).

Survivors
=========

* 24: an activation into a list that is not empty also offers its flow as
  nominee. An offer is written only when it beats the current nominee, and a
  list that is not empty always has a nominee of its own or a higher
  priority, so the extra offer never wins. It changes no port and no memory
  access.
* 30: the inverted bit sits on the tail register's input multiplexer, so the
  bit loads inverted and then toggles in every cycle without a load. The tail
  word is written exactly two edges after the load, where the two inversions
  cancel, and the written successor is always right.
* 91: a CREDIT read returns the count of the core cycle before the access.
  That cycle lies inside the AHB-Lite transfer, and the interface leaves the
  sample point free within the access. The crossing moves the core-side
  access against ``hclk`` by a cycle or more, so no rule at the ports can fix
  the sample point to one core cycle.
* 96, 108: the list word is also read for an enqueue to an active flow. The
  read is in the enqueue's own slot (edge 2) and no output or write uses it.
  To the memory model it looks like the read of refresh case d, which is also
  followed by no write, and only the phase tells the two apart.

Not run
=======

The partitions' sign-off runs, whose benches are this testbench through the
top, were not repeated with these changes. Neither were the gate-level check
and coverage on the RTL with the reset bypass wrapper.
