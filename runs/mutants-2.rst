=======================================
Mutants after the list and credit tests
=======================================

The mutant check on the top (``signoff run signoff/sch_top.toml --only
mutants -j 4``, 14 minutes) was run again before any test was added. Two
survivors of the first run (the successor's read address bit and the stale
case-a tail read) were now caught, by the random run with seed 1 and by the
reset_both run. The check stood at 25 of 30 over all modules (83.3%, bar 85%)
and 16 of 20 in control logic (80%, bar 70%).

==========  ==========================================  ==========================================
Mutant      Change                                      Port-visible effect
==========  ==========================================  ==========================================
22          reset term of a dequeue clock gate's        ``deq_data`` moves while ``deq_valid`` is
            enable inverted                             low
24          list term of the activation offer stuck     none (see below)
            at 1
26          bit 0 of the list stamp taken by an         a waiting list's head gets a younger key
            activation stuck at 1                       once the list above it empties
27          flow RAM chip enable forced by one term     none, idle reads
30          bit 1 of a tail update's successor          none (see below)
            inverted at its register's input
91          arbiter configuration read data loaded in   a CREDIT read samples one core cycle early
            every cycle but the access
96, 108     list read for every enqueue                 none, idle reads
104         link RAM chip enable forced by one term     none, idle reads
==========  ==========================================  ==========================================

Tests added
===========

Mutant 26 needs a list that waits behind a higher-priority list, takes an
activation while it waits, and becomes the nominee's list when the higher list
empties (refresh case d). Only then does the list word's cached timestamp
reach a key. The workload has one flow per list, so no activation there meets
a non-empty list, and in the runs with longer lists no such key decided a
contest.

The wrap run now ends with six list rounds. Inputs 2k and 2k+1 share one
output (eight outputs in all). Each input fills a priority-2 list of three
flows and then a priority-1 list of one flow, while the output has no credit.
Ten credits then release the ten words of each pair, and the order of service
is checked: the two priority-1 flows first (equal keys, so the lower input
first), then the two priority-2 heads, whose keys now come from the cached list
stamps. In three rounds both heads joined in the same cell time, so the lower
input wins the tie. In the other three, input 2k joined one cell time later,
so input 2k+1 wins on age. A wrong stamp in either input, in either direction,
changes the order in one of the two kinds. The first timestamps of rounds of
one kind lie a third of the timestamp range apart (0, 85 and 170 cell times at
TS_W = 8), which puts every timestamp bit at 0 and at 1 in each kind. The flow
numbers (bits 5:3 from the flow's place in the list, bits 2:0 from the input)
make the successors in the three-flow lists cover both values of every bit.
The bench's own matching prediction checks every cell time of the rounds as
well.

The credits run now also reads CREDIT 6 while a pulse arrives in every cycle
for 200 cycles, with nothing queued for that output. Each read must lie in
the range that the count held during the access and must not be below the one
before, and the count must end at 200. This does not catch mutant 91 (see
below). The credits run also got its own 60 us watchdog, since it ends at
6 us. Once the wrap run had grown, the mutants that keep the core from
becoming ready (12, 28, 92 and 107) ran the credits run into the 200 us
default, past the simulator's time limit, and were reported as hung.

Results
=======

====================  ==================  ==================  =====
Draw                  Before              After               Bar
====================  ==================  ==================  =====
all modules           25 of 30 (83.3%)    26 of 30 (86.7%)    85%
control logic         16 of 20 (80.0%)    16 of 20 (80.0%)    70%
====================  ==================  ==================  =====

From the check after the change::

    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    26,all,caught,test=wrap,"rtl/sch_tile_input.sv:343: ... e_list_stamp[0] stuck at 1 ..."

With mutant 26 the wrap run fails in two of the three rounds with input 10
one cell time younger, those in which input 11's head stamp is even::

    matching of cell time 862 differs from the rules: input 10: output -1 flow -1 expected,
        output 11 flow 28 dequeued; input 11: output 11 flow 26 expected, ...
    list round (late 1): output 11 served inputs 10, 11, 10 first, 10, 11, 11 expected

Input 11's stamp reads one higher and ties with input 10, which then wins as
the lower input. With the shorter watchdog, mutants 12, 28 and 92 are reported
as caught by the reset_both run. Mutant 107 is reported as hung in that run,
whose watchdog is still 200 us, and counts as caught.

A change to the arbiter's 4:1 select landed between the first check and the
two after it. The draw kept every mutant but number 11, which moved to another
term of the same select and is caught like the one before it.

Every run passes on the unmutated RTL (``--only lock,design,bench``). The twelve
runs take 7.9 s together (7.6 s before the change), and 10.6 s on a loaded
machine, against the claimed 12 s and the 40 s limit. The wrap run grew from
9 us to 20 us of simulated time.

Survivors
=========

None of the eight survivors changes a port in a way that the interface
defines, so no further test can catch them.

* 22: the gate opens in every cycle out of reset and is closed during the
  reset, so ``deq_data`` reloads in every cycle and is not cleared by the core
  reset. In the cycle with ``deq_valid`` high the word is the same. A probe in
  a copy of the bench counted 1,812 changes of ``deq_data`` with ``deq_valid`` low in the random run
  with seed 1, and none without the mutant. The interface defines ``deq_data``
  only together with ``deq_valid``. A rule that the word holds between
  transfers and reads zero after the core reset would make this mutant
  testable.
* 24: an offer is written only when it beats the current nominee. A list that
  is not empty always has a nominee of its own or a higher priority, because
  activations into empty lists offer, refresh cases a to d leave the nominee at
  the highest non-empty list, and a higher list filled in the same cell time
  blocks the refresh write. The extra offer therefore never wins. All twelve
  runs pass with it, including 192 activations into non-empty lists in the
  list rounds. The proof ran out of time.
* 27, 104: the chip enable stays high, so the RAM reads address 0 in idle
  cycles. Every user of the read data samples it in the cycle after its own
  slot read, so these reads are not used.
* 30: the inverted bit sits on the register's input multiplexer, so the bit is
  loaded inverted and then toggles in every cycle without a load. The tail
  word is written exactly two edges after the load (edges 3 to 5 and 14 to
  16), where the two inversions cancel. The written successor is always right.
  The proof ran out of time.
* 91: the read returns the count and enable of the cycle before the access.
  In the same copy, under a pulse in every cycle, the six CREDIT reads returned 11, 48, 86, 123,
  161 and 198 instead of 12, 49, 87, 124, 162 and 199, each inside its
  access's range (0 to 28 for the first). The interface leaves the sample
  point of a CREDIT read free within the access.
* 96, 108: the list word is read for an enqueue to an active flow as well.
  Only an activation uses it.

The check sets aside idle RAM reads by rule when its analysis finishes. On this
design it did not finish for 27, 96, 104 and 108.

Coverage and the gate-level runs were not repeated with the longer wrap run.
signoff/pending still lists ``sch_top:mutants``. The check now reports that row
as failing, since nothing fails under it.
