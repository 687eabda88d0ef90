====================================
CNTH after a reset: the missing test
====================================

Run ``cnth-1`` ran the project's benches on a copy of the RTL with one fault
in the register bank: the high-word register of CNTH took the count unit's
read register in every cycle except the one that answers a CNTL read
(``sch_reg_bank``, the enable of ``count_high`` inverted). No RTL of the
design changed.

What the fault changes at the ports
===================================

The count unit's read register (``read_count`` in ``sch_count``) has no
reset and loads only when a CNTL read is answered, so between CNTL reads it
holds the last value read. With the fault, CNTH follows that register one
cycle late, and after a CNTL read it reads what the design reads. The two
differ only where the interface says CNTH is zero: after a core reset and
before the first CNTL read (Nuptse-SCH interface, Registers). There the
fault reads the read register, which holds either its start state (after
power-up) or the high word of the last CNTL read before the reset.

Why the sign-off command's testbench does not show it
======================================================

- Its runs start from zeros in Verilator, so the read register starts at
  zero, and no served count in its runs reaches 2^32: a high word of 1 takes
  2^32 cell times of one output and priority, about 81 s of traffic at
  850 MHz. Every CNTH read of the design and of the fault is then zero.
- It may not reach inside the design, so it cannot preload the count RAM.

A build of the faulted copy passed all twelve of its runs::

    $ signoff run -j 12 signoff/sch_top.toml --only design,bench --out build/signoff/mut-bench
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 83 s
    SIGNOFF PARTIAL sch_top (not signed off): 2 passed; not run: lock, coverage, mutants, ...

Tests added
===========

=========================  =============================================  ======================
Bench                      Read                                           Fault reads
=========================  =============================================  ======================
top unit bench             CNTH (pair 9) before any CNTL read, after the  its start state:
(``make unit-top``, and    first reset                                    unknown in four states,
``tb/unit/top/run.sh``)                                                   random in Verilator
top unit bench             CNTH (pair 31) first after a core reset that   0x0000_0001
                           follows a CNTL read of 0x1_0000_000x
reset from unknown         CNTH (pair 0) before any CNTL read             unknown
(``make reset-x-rtl``)
=========================  =============================================  ======================

The unit bench also checks, before that core reset, that CNTH reads 1, so
that the second read starts from a high word other than zero. Its read
comparison became ``===``, so that an unknown bit is a miss in four states.
Its file list gained the reset bypass wrapper and the models of its two
cells, which the top's RTL has instantiated since the wrapper came in; the
bench had not been built since then.

Results
=======

Top unit bench, four states, on the faulted copy::

    $ make unit-top UNIT_TOP_RTL=<copy>
    MISS 410300 ps: read 0x204c: 0xxxxxxxxx, expected 0x00000000
    MISS 7950300 ps: read 0x20fc: 0x00000001, expected 0x00000000
    7471 checks, 2 misses, 137 requests, 36 ERROR responses, 54 exact-cycle count reads
    BENCH FAIL
    FAIL the bench reported misses

In Verilator, from random starts, seeds 1 to 3 each failed with both misses;
the first read gave 0xb4d2_3c2d, 0x07d5_9fb1 and 0xad00_0000. Reset from
unknown on the faulted copy::

    FAULT at 600.250 ns: CNTH before any CNTL read (0x2004) reads xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    FAIL the testbench printed: ERROR: .../tb/sch_reset_x_tb.sv:265: RESET X FAIL

On the RTL, the unit bench passes in four states (7,471 checks) and in
Verilator on seeds 1 to 3 (7,437 to 7,482 checks), and reset from unknown
passes with READY at 169 cycles, as before. ``tests/test_unit_top.py`` and
``tests/test_reset_x.py`` apply the same fault to a copy of the RTL in
``make ci-tests`` and require both benches to fail on it.

Not checked
===========

- The mutant check of the sign-off command draws its own mutants, and this
  fault is not among them: CI's run at commit ``4ab49cc`` listed no mutant of
  ``sch_reg_bank.sv`` line 212 and read 28 of 30 over all modules and 17 of
  20 in control logic, the figures of ``mutants-3``. The two benches changed
  here are not the sign-off command's, so its figures do not count them.
- Reset from unknown ran on the routed netlists in ``cnth-2`` (below), not
  on the placed or clock tree stages of the table in Nuptse-SCH: the
  project's checks, Reset from unknown.

Clean rebuild with the new read
===============================

Run ``cnth-2`` is ``make -j3 -k signoff THREADS=4`` from a clean clone at
commit ``f1db426`` in an empty build folder, to run reset from unknown with
the added read on the routed netlists. It took 126 minutes and exited 0.
Every level of both revisions read SIGNOFF PASS, and each of the 111
figures that ``clean-11`` recorded (``runs/signoff.csv``) came out the same
within the file's rounding, as did hold at SS and FF of every level and the
Vt count (131,327 cells, 9.2% SLVT). Reset from unknown, from its logs::

    build/checks/reset_x/netlist.log (sch_top 13_fill with the partitions)
    STATUS.READY read 1, 169 clk cycles after the reset
    read CNTH before any CNTL read    0x2004: 0x00000000
    RESET X PASS
    build/checks-eco/reset_x/netlist.log (revision B)
    read CNTH before any CNTL read    0x2004: 0x00000000
    RESET X PASS

The run was not recorded with ``--record``, since its figures equal
``clean-11``'s, and its pictures were not drawn.
