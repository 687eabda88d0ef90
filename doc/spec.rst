==========================
Nuptse-SCH specification
==========================

Nuptse-SCH is the crossbar scheduler of a 16-port cell fabric switch in ASAP7
at 850 MHz. Each port carries 256-byte cells at 100 Gb/s. A cell time is 16
core cycles (18.82 ns) against a line time of 20.48 ns, a speedup of 1.088. In
every cell time the scheduler computes one matching of inputs to outputs with
two request-grant-accept iterations, dequeues one descriptor for each matched
input, drives the sixteen crossbar selects and refreshes the nominees of the
matched inputs.

The design has four levels. Four copies of the input tile (``sch_tile``,
hardened as ``sch_tile_w`` in the west arm and ``sch_tile_s`` in the south arm)
hold the queues of four inputs each. The arbiter (``sch_arb``) grants outputs
and keeps the egress credits. The top (``sch_top``) holds the AHB-Lite slave,
the register bank, the cell-time sequencer, the served-cell counters and the
crossbar select registers. The ports and registers are described in the
interface document (Nuptse-SCH interface); this document describes how the
design meets them.

Parameters
==========

========  =====  ==============================================================
Name      Value  Meaning
========  =====  ==============================================================
TS_W      8      width of the last-service timestamp and of the age rank
KEY_W     10     width of a request key, 2 + TS_W
M         256    timestamp range, 2 to the power TS_W
========  =====  ==============================================================

TS_W may lie between 8 and 12. It changes the request bus, the trees and the
flow word, and never the cycle schedule or the throughput. Its value is set
from the cell counts of the first synthesis (see Sizing). At TS_W = 8 a
nominee reaches the least rank of its priority after 255 cell times (4.8 us).

Queueing model
==============

Each input holds 64 flows and 256 cell descriptors. A flow has an output, one
of four priorities (0 is the highest) and a FIFO of descriptors chained in the
link RAM. A flow is active while its FIFO holds at least one descriptor.

The active flows of one input, output and priority form a service list, kept
in last-service order. A flow joins the tail of its list when it becomes active
and when it is served while it still holds descriptors. It leaves the head of
its list when it is served. The last-service timestamp of a flow is the
cell-time count when it last joined its list.

The nominee of input i for output o is the head flow of the highest-priority
non-empty list of (i, o). If every list of (i, o) is empty, (i, o) has no
nominee.

Keys and ranks
--------------

The cell-time count n counts cell times from the first cell start after the
core reset, starting at 0. Each partition keeps it modulo M as ``ct``. The
tile steps its counter at edge 15, so the timestamps written in phases 0 to 14
of cell time n hold n, and the request load at the next edge 0 sees n + 1.

The key of a request is ``{priority, rank}``, and the least key wins. With
``age = (ct - ts) mod M``:

* ``rank = 0`` if the nominee is aged, else ``rank = M - 1 - age``.
* A nominee becomes aged at the first request load at which its age is
  M - 1, and stays aged until the nominee of (i, o) is written again.

An older flow therefore has the smaller rank, a waiting nominee keeps ageing,
and a nominee that has waited M - 1 cell times or more keeps the least rank of
its priority. A flow that waits behind the head of its list for more than M
cell times reads as younger than it is once it becomes nominee, since its
timestamp is compared modulo M. Lists are served in order, so this changes only
the order between lists, and the nominee ages again from there.

Ties go to the lower input number at grant and to the lower output number at
accept.

Cell-time schedule
==================

The top's sequencer sends a cell-start pulse every 16 cycles, through the same
number of registers to every partition. Each partition registers
``cell_start`` once at its boundary. The cycle in which that register is high
is phase 0 of a cell time, and the partition counts phases 0 to 15 from it.
Edge k is the clock edge at which phase k begins, so a register loaded at edge
k holds its new value during phase k. Edge 16 is edge 0 of the next cell time.

=======  ==================================================  ====================================================  ================================
Edge     Tile                                                Arbiter                                               Top
=======  ==================================================  ====================================================  ================================
0        request registers load iteration 1; deq_ready                                                             crossbar select registers load
         sampled; enqueue pipeline takes the buffered word                                                         the previous matching
1                                                            request capture registers load; eligibility sampled
2                                                            first tree stage registered
3                                                            grant registers load
4        grant capture registers load
5        accept registers load (iteration 1)
6        request registers load iteration 2, matched          accept capture registers load (iteration 1)
         inputs masked
7                                                            request capture registers load (iteration 2)
8                                                            first tree stage registered, iteration-1 outputs
                                                             masked
9                                                            grant registers load
10       grant capture registers load
11       accept registers load (iteration 2)
12       refresh reads the served flow                       accept capture registers load (iteration 2)
13                                                           match registers load, credits debited                 (match in flight)
14       nominee written; deq_valid and deq_data load                                                              match captured, served
                                                                                                                   counters updated
16 (0)   refreshed keys in the request registers                                                                   crossbar select registers load
=======  ==================================================  ====================================================  ================================

One iteration takes 6 cycles and the refresh 4 (edges 12 to 16), which fills
the cell time. Every partition boundary is registered on both sides, so a bus
transfer between partitions takes one cycle.

The refresh of every matched input, whether matched in iteration 1 or 2, runs
at edges 12 to 16. An input matched in iteration 1 is masked in iteration 2,
so its later refresh changes no decision, and a single slot table serves every
input.

Tile
====

The tile serves inputs 4t to 4t+3. Each input has its own enqueue unit,
dequeue and refresh unit, nominee registers, request mask, accept tree and four
memories. The configuration port, the cell-time counter and the feedthrough are
shared by the tile.

Memories and words
------------------

==========  =====================  ===========  =================================
Memory      Macro                  Per input    Address
==========  =====================  ===========  =================================
link        fakeram7_256x34        1            descriptor
flow        fakeram_32x46          2            flow[4:0]; flow[5] selects the RAM
list        fakeram7_64x28         1            output * 4 + priority
==========  =====================  ===========  =================================

Flow word:

=============  ===============  ===================================================
Bits           Field            Meaning
=============  ===============  ===================================================
7:0            head             first descriptor of the FIFO
15:8           tail             last descriptor of the FIFO
21:16          next             next flow in the service list; the flow itself at
                                the tail
25:22          output           configured output
27:26          priority         configured priority
28             active           the FIFO is not empty
29+TS_W-1:29   timestamp        last-service timestamp
45:29+TS_W     zero
=============  ===============  ===================================================

Link word: bits 33:26 hold the next descriptor of the FIFO and bits 20:0 the
descriptor as enqueued. Bits 25:21 are written as zero. The next field of a
FIFO's tail is not defined.

List word: bits 5:0 hold the head flow, bits 11:6 the tail flow and bits
12+TS_W-1:12 the head flow's timestamp. The other bits are written as zero. A
list word is valid only while the list's non-empty bit is set.

Each input also keeps in flip-flops a 256-bit descriptor map (one bit per
descriptor in use) and a 64-bit non-empty map (one bit per list, output * 4 +
priority).

Enqueue word: bits 26:21 flow, bits 20:0 descriptor. Dequeue word: bits 25:22
output, bits 21:1 descriptor, bit 0 last (the flow's FIFO is empty after this
dequeue).

Memory slot table
-----------------

Every memory of an input is accessed only in fixed slots of the cell time.
Refresh slots come first in the table, then enqueue, then configuration. The
refresh writes of a cell time end at edge 0 of the next, before its enqueue
reads, and its reads at edge 12 follow the enqueue and configuration writes of
the same cell time, so every read sees the writes before it.

====  =========================================  =====================================  ========================================
Edge  Flow RAMs (one access an edge)             Link RAM                               List RAM
====  =========================================  =====================================  ========================================
0     write t (refresh case a)
1     read e (enqueue)
2                                                read tail of e (e active)              read list of e (e idle)
3     read t2 (activation, list not empty)       write d
4     write e                                    write tail of e with next = d
                                                 (e active)
5     write t2 with next = e (activation,                                               write list of e (activation)
      list not empty)
7     read c (configuration)
8     write c (configuration write, c idle)
12    read f (refresh)
13    read g (cases a, c)                        read head of f                         read list (o, p) (cases a, c) or
                                                                                        (o, P) (case d)
14    read t (case a)                                                                   write list (o, p) (cases a, b, c)
15    write f
====  =========================================  =====================================  ========================================

During the initialization walk the walk owns every slot.

Enqueue
-------

Each input has a one-word enqueue buffer. ``enq_ready`` is registered. It is
high while the buffer is empty, the initialization walk has ended, and fewer
than 256 descriptors are in use or reserved by the enqueue pipeline. A word
transfers in a cycle with ``enq_valid`` and ``enq_ready`` both high. At edge 0
the enqueue pipeline takes the buffered word and allocates descriptor d, the
lowest free one in the descriptor map, and the buffer empties. An input
therefore takes at most one enqueue per cell time, which exceeds the line rate
of one cell per 17.4 cycles.

For the word's flow e:

* e active: the link RAM's tail word gets next = d, d becomes the tail, and the
  list is unchanged.
* e idle (activation): head = tail = d, e becomes active with timestamp ct and
  next = e, and joins the tail of list (output, priority) of e. If that list was
  empty, its word becomes {e, e, ct} and its non-empty bit is set.

If an activation made a list non-empty and that list's priority is higher than
the nominee's of (i, output), or (i, output) had no nominee, the nominee
becomes e with timestamp ct. This write waits until edge 7, after the
iteration-2 requests have loaded, so a nominee never changes between the two
iterations of a cell time.

An enqueue that arrives during the cell time in which its flow is served is
handled in that order: enqueue at edges 1 to 5, then the refresh from edge 12,
which reads the flow with the new descriptor.

Request mask and requests
-------------------------

At edges 0 and 6 the request registers of input i load, for each output o:

* ``req_valid = nominee valid and input enabled and reserved and not matched``
* ``req_key = {priority, rank}`` from the nominee and the current ct.

``req_key`` is defined only while ``req_valid`` is high.

An input is reserved for the cell time when ``deq_ready`` was high in phase 15
of the previous cell time (the value sampled at edge 0). The input enable is
sampled at the same edge and serves both iterations. ``deq_ready`` reaches the
request-valid registers of its input through one gate, since it is sampled at
the edge at which the requests load. An input is matched in
iteration 2 when it accepted in iteration 1 (accept register at edge 5). The
input enables come from the register bank.

Accept tree
-----------

At edge 4 (and 10) the grant capture registers load ``gnt_valid``. In phase 4
(and 10) each input's accept tree selects the granted output with the least key
of its own request registers, ties to the lower output, and the accept
registers load at edge 5 (and 11) with ``acc_valid`` and ``acc_output``. The
arbiter grants an output only to an input that requests it, so a grant always
has a request.

Dequeue and refresh
-------------------

Input i matched to output o serves its nominee f of (i, o), with priority p,
as it stood when the requests loaded. The accept register keeps f's flow number
and priority, since an activation can write the nominee of (i, o) at edge 7.
Edges are those of the slot table:

* 12: read flow f.
* 13: read link[head of f] for the dequeue word. Read the flow word g of
  f's successor, and the list word needed below.
* 14: load ``deq_valid`` and ``deq_data`` for one cycle. Write the list word.
  Write the nominee of (i, o). Free the old head descriptor in the map.
* 15 and 16: write flow f, and the flow word t of the list's old tail.

The served flow f is backlogged when its FIFO still holds a descriptor after
this one (head differs from tail), and alone when it is the only flow of its
list (next = f). Four cases follow:

====  ===================  ===============================================  ==================================
Case  f                    List (o, p) afterwards                           New nominee of (i, o)
====  ===================  ===============================================  ==================================
a     backlogged, not      head g, tail f; t.next = f; f.next = f;           g with g's timestamp
      alone                f.timestamp = ct
b     backlogged, alone    {f, f, ct}                                       f with timestamp ct
c     empty, not alone     head g, tail unchanged                            g with g's timestamp
d     empty, alone         empty: non-empty bit cleared                     head of the highest-priority
                                                                            non-empty list (o, P) with its
                                                                            cached timestamp, or none
====  ===================  ===============================================  ==================================

In case d with no non-empty list left, the nominee is written invalid and its
flow and timestamp are not defined.

If a list of (i, o) with a priority higher than p is non-empty at edge 13 (an
activation earlier in this cell time), the nominee of (i, o) is left as the
enqueue wrote it. The nominee's aged bit is cleared whenever it is written.

The dequeue word carries the output o, the descriptor and ``last``, which is
set in cases c and d. A reserved manager takes the word in the cycle it is
offered (``deq_ready`` is high by the reservation rule of the interface).

Configuration port
------------------

The top sends one flow access at a time on ``cfg_valid`` with ``cfg_write``,
``cfg_input``, ``cfg_flow`` and ``cfg_wdata`` held until ``cfg_ready``, and
drops ``cfg_valid`` before the next edge 7. The tile registers the port, so an
access is taken at edge 7 when ``cfg_valid`` was high in phase 5. The tile
reads the flow word at that edge 7 and, for a write to an idle flow, writes
output (``cfg_wdata[3:0]``) and priority (``cfg_wdata[5:4]``) at edge 8. A write
to an active flow leaves the word unchanged and sets ``cfg_error``. ``cfg_ready``
is a one-cycle pulse at edge 9 with ``cfg_rdata`` = {active, priority, output}
as read at edge 7, bits 8, 5:4 and 3:0, and zero in bits 7:6.

Changing the output or priority of a backlogged flow would leave it on the
wrong list, so such writes are refused.

Initialization walk
-------------------

The memories keep their words through a reset and a scan shift, and come up
undefined. After every core reset each input writes zero to its 64 flow words
and 64 list words, one flow and one list word an edge, in 64 cycles. The
registers (nominees, maps, pipelines) are cleared by the reset itself. The
tile raises ``cfg_init_done`` when all four inputs have ended the walk, 65
cycles after ``rst_n`` rises at the tile's pin. Nothing else runs before the
first cell start after the reset.
``enq_ready`` stays low and configuration accesses wait until then.

Memory clocks
-------------

Each memory is clocked only at the edges at which it is accessed. Its wrapper
holds a clock gate (``sch_clock_gate``) whose enable is the memory's own chip
enable for that edge, the same signal that drives the macro's ``ce_in``, so a
memory sees a clock edge exactly when the slot table gives it an access. A
flow RAM's bank comes from the flow number, which at edges 3, 13 and 14 is a
field of the word read at the edge before, so the two flow RAMs' enables at
those edges depend on a memory output within the cycle. Setup at the gates
has more than 100 ps to spare at SS.

=============================  ===================================  ======================================
Condition                      Flow and list RAMs                   Link RAM
=============================  ===================================  ======================================
functional, after the walk     clocked at their slots' accesses     clocked at its slots' accesses
core reset asserted            flow RAM of flows 0 to 31 and the    not clocked
                               list RAM clocked every edge, each
                               writing word 0
initialization walk            list RAM every edge; each flow RAM   not clocked (``enq_ready`` is low)
                               on the 32 edges of its bank
``test_mode``, ``scan_en``     every edge, chip enable low          every edge, chip enable low
high (shift)
``test_mode`` high,            not clocked                          not clocked
``scan_en`` low (capture)
=============================  ===================================  ======================================

A memory's read data is defined only in the cycle after its read, as
before: between accesses the macro keeps its last output, where an
ungated macro would have driven an undefined word.

Feedthrough
-----------

The tile carries the bus of the next tile outward: requests and accepts from
``ft_*_in`` at the far edge to ``ft_*_out`` at the bus edge, and grants from
``ft_gnt_valid_in`` at the bus edge to ``ft_gnt_valid_out`` at the far edge.
These are wires with buffers and no register. Tiles 0 and 3 have no tile
further out, so the top ties their feedthrough inputs low.

Arbiter
=======

The arbiter's inputs are numbered 0 to 15 in the bus order ``i * 16 + o``.

Grant trees
-----------

At edge 1 (and 7) the request capture registers load all 256 requests. Each
output has a 16:1 tree that selects the requesting input with the least key,
ties to the lower input. The key of an input that does not request takes no
part in the select, so a pair with an invalid candidate is decided by the valid
bits alone. The first stage, in phase 1 (and 7), reduces each
group of four inputs to one candidate and registers it at edge 2 (and 8). The
second stage, in phase 2 (and 8), selects among the four candidates, and the
eligibility term is applied at its root. The grant registers load at edge 3
(and 9) as a one-hot ``gnt_valid`` per output.

In iteration 2 the outputs accepted in iteration 1 are masked in the first
stage.

Eligibility and credits
-----------------------

Each output has an 8-bit credit counter and an enable bit, both cleared by the
core reset. While the enable is low the output is never granted and its credit
pulses are ignored. A register write loads the counter and sets the enable.

The credit port is registered at every edge. At every edge the counter adds
the registered pulse (when enabled) and subtracts one at edge 13 when the output
is matched in this cell time. Both apply at once. A counter at 255 that gains a
pulse stays at 255 and sets the sticky overflow bit of the status register. A
debit of a counter at 0 leaves it at 0. A load is first seen by the next
eligibility sample, so an output that was eligible at edge 1 can still be
matched in that cell time after a load of 0 or 1 lands, and its debit then
meets the loaded value.

The eligibility register loads at edge 1 with ``enable and count >= 1`` and
serves both iterations of the cell time. A pulse on ``egr_credit`` in phase k
of one cell time is in the counter from phase k + 2, so pulses up to phase 14
count for the next cell time's eligibility.

A load by register write wins over a pulse and a debit at the same edge, and
the pulse is lost without setting the overflow bit. A pulse and a debit at 255
leave 255 and set nothing. The configuration port answers in two cycles: if
``cfg_valid`` rises in cycle c, ``cfg_ready`` and ``cfg_rdata`` appear in cycle
c + 2, and a load lands at the same edge. An access is taken on each rising
edge of the registered ``cfg_valid``. An overflow clear and a new overflow at
the same edge leave the bit set.

Revision B
~~~~~~~~~~

Revision B (variant ``eco`` of ``sch_arb`` and ``sch_top``) changes the
eligibility term and nothing else. An output that was matched in the previous
cell time is eligible only with at least two credits, and any other output
still needs one. The eligibility register loads at edge 1 with
``enable and count > match_valid``, where ``match_valid`` is the output's valid
bit in the match registers.

The match registers load at edge 13 and hold until the next edge 13, so at
edge 1 of cell time n, where the eligibility register loads, they still hold
the matching of cell time n - 1. The rule reads them there, and no register is
added. The sequencer sends a cell start every 16 cycles from the first one
after the core reset, so cell time n - 1 is always the one that has just
ended. Seen at the arbiter's own ports, a cell start that comes late finds the
phase counter waiting at 15 and the match registers unchanged, and the rule
then reads the last matching made, however long before.

The core reset clears the valid bits of the match registers, and no bank loads
before the first cell time, so in the first cell time after a core reset every
output needs one credit. A CREDIT write leaves the match registers as they are,
so a load that lands between a matching of the output and the next edge 1 is
still judged against two credits. After a scan shift the match registers hold
whatever was shifted in, as every other register does, and the rule can apply
to any output until a core reset clears them.

The rule reads the same count as revision A, in phase 0. That count includes
the previous matching's debit at edge 13 and every pulse up to phase 14 of the
previous cell time, so an output matched in cell time n - 1 is eligible in
cell time n only if it holds two credits after that debit.

Software sees no new register or field, and ID reads the same in both
revisions. The counter, its debit and its overflow behave as in revision A, and
CREDIT reads the same count. Only the cell times in which an output is granted
change. An output loaded with one credit, which gains no credit but those of
its own cells coming back, is never matched in two cell times in a row, so it
is matched in at most every other cell time, however soon its credits come
back. When the credit of each
matching is counted R cell times later, an output is matched in every cell time
with R credits in revision A, and needs R + 1 in revision B.

For example, output 3 is loaded with two credits, every input requests it, and
the credit of each matching comes back in phase 5 of the next cell time, so it
is counted two cell times after its matching (R = 2). Revision A matches the
output in every cell time, reading a count of 2, 1, 1, 1 and so on. Revision B
matches it in every other cell time:

=========  ===============  ==========================  ===================
Cell time  Count at edge 1  Matched in the previous     Eligible and matched
                            cell time
=========  ===============  ==========================  ===================
0          2                no                          yes
1          1                yes                         no
2          2                no                          yes
3          1                yes                         no
=========  ===============  ==========================  ===================

With a third credit, revision B also matches the output in every cell time.

Revision B is built after the base's masks, as a change of metal and vias
alone. Every output's set of spare cells in the base arbiter holds the gates
of the rule, and the ECO connects them:

.. code-block:: text

   kill_n[o]   = ~(cell_start_q & match_valid[o] & count[o][0] & ~|count[o][7:1])
   eligible_d' = eligible_d & kill_n[o]

A NOR3 takes the cell start, the match bit and bit 0 of the count, an AND4
and an AND3 test bits 7:1 for zero, a NAND3 gives ``kill_n`` and an AND2
puts it on the eligibility register's data. The match bit and the cell start
reach the NOR3 through a buffer beside each register. No cell of the base is
added, removed, moved or resized. The new nets run on M2 to M6, with the
buffers' long outputs on M3 to M6 and the gates' own nets on M2 and M3, and
the nets that the change touches are routed again on the same layers (318
nets in run ``clean-11``).

Matching
--------

The accept capture registers load at edges 6 and 12. At edge 13 the match
registers load, for each output, the input that accepted it in either
iteration and the priority of that request's key, and the credits of the
matched outputs are debited. The match registers hold until the next edge 13.
An unmatched output reads input 0 and priority 0 with its valid bit low. The
arbiter's phase counter waits at 15 until the first cell start, so no bank
loads before the first cell time.

Top
===

Sequencer
---------

After the core reset the sequencer starts its phase counter and sends the first
cell start 16 cycles later, then one every 16 cycles. The top's own units keep a
copy of the phase with the same register depth as the partitions. The top also
keeps a 32-bit cell-time count for the register bank.

Crossbar selects
----------------

At edge 14 the top captures the match registers. At edge 16 the crossbar select
register of output o loads ``{valid, input}`` and holds it for the whole cell
time, so ``xbar_sel`` shows the matching of cell time n during cell time n + 1.

Served-cell counters
--------------------

Each matched (output, priority) pair increments a 64-bit counter, 64 counters
in all. Bits 3:0 of each counter are kept in registers, and bits 63:4 in word
``output * 4 + priority`` of the count RAM. Words 64 to 127 of the RAM are not
used: the macro is the smallest two-port register file of the platform that
holds 64 words of 64 bits.

The top captures the matching at edge 14, and the low bits of each matched
pair increment at edge 15, one register after the capture. A pair whose low bits
wrap sets its pending-carry bit. A carry engine takes the lowest pending pair, reads its RAM word, writes it
back plus one and then clears the pending bit, in 3 cycles a carry. A pair carries at most once in 16 cell times and the engine retires at
least one carry every 3 cycles, so a pending bit is always clear before the
pair's next carry.

A register read of a counter has priority on the RAM read port and is
answered 3 cycles after it reaches the counter unit. It returns
``(ram_word + pending) * 16 + low``, sampled at one edge, where a carry whose
write has not yet landed still counts as pending. The register bank returns
the low word, and holds the high word of the same value for the next high-word
read.

After every core reset a count walk writes zero to all 128 RAM words, one an
edge. The low bits and pending bits are cleared by the reset.

The count RAM's read and write ports are clocked apart, each through its own
clock gate enabled by that port's enable. The read clock runs at a register
read and at a carry's read, and the write clock at a carry's write and at
every edge of the count walk, which starts while the core reset is still
asserted. In scan shift both clocks run with both enables low, and in
capture neither runs.

Register bank and crossing
--------------------------

The AHB-Lite slave runs on ``hclk`` and passes whole register transfers to the
core clock with a four-phase request and acknowledge handshake. The slave
raises the request with the address, write flag and write data held stable, the
core side performs the access and raises the acknowledge with the read data and
error flag held stable, the slave drops the request and the core side drops the
acknowledge. The request and acknowledge cross through ``sch_sync``. The slave
raises a new request only while the synchronized acknowledge is low.

A transfer that starts in the cycles in which the slave's own reset is still
being released (up to 3 hclk cycles after ``hresetn`` rises) is held in its
data phase and taken when the slave leaves reset. A busy flag of the core side,
synchronized into hclk, keeps the slave from raising a new request while a
transfer taken before a slave reset is still being performed.

The core side is ready when the core reset has ended and every initialization
walk (four tiles and the count RAM) has ended. The ready flag is synchronized
into hclk. While it is low, the slave answers every transfer with an ERROR
response and raises no request, and a transfer that is waiting for an
acknowledge is answered with ERROR and its request dropped.

Resets
======

``rst_n`` resets the core and ``hresetn`` the AHB-Lite slave. Each is
asynchronous at its top port and synchronized in its own domain by
``sch_sync``; all registers reset synchronously. The core reset reaches each
partition through one top register and is registered once more at the
partition's boundary. It is also synchronized into hclk for the slave. In
``test_mode`` the synchronizers are bypassed and the ports drive the resets
directly. The top's own core logic sees the core reset through two registers,
the same depth as the partitions.

==============  ========================================  ===================================================
Reset           Minimum length                            Effect
==============  ========================================  ===================================================
rst_n           32 cycles of clk and 8 cycles of hclk,    core registers cleared; walks run after release;
                whichever is longer, with both clocks     AHB-Lite ERROR until ready
                running
hresetn         8 cycles of hclk                          slave and its side of the crossing cleared; a
                                                          transfer in flight on the core side completes and
                                                          its acknowledge is discarded
both            as rst_n                                  both
==============  ========================================  ===================================================

The rst_n length covers the synchronizer and the partition registers (4 clk
cycles), the ready flag's synchronization into hclk (3 hclk cycles), the
slave dropping a pending request (1 hclk cycle) and that request's
synchronization back into clk (3 clk cycles), with margin. A reset of the core
alone therefore never leaves a request that the core side would see after its
reset. After rst_n rises, the walks take 128 cycles (the count walk is the
longest), and STATUS.READY follows at the cycle that the interface gives
(Nuptse-SCH interface, Resets).

A core reset alone loses the cells queued in the scheduler: their descriptors
are returned to no manager. Credits are disabled until software loads them
again, once the egress has drained.

Clocks and test
===============

=====  ======  ================  =============  ==========================================
Clock  Port    Function period   Shift period   Domain
=====  ======  ================  =============  ==========================================
clk    clk     1.176 ns          10 ns          everything but the AHB-Lite slave
hclk   hclk    4.0 ns or longer  10 ns          AHB-Lite slave and its side of the crossing
=====  ======  ================  =============  ==========================================

Every flop is a scan flop. Chains are per partition and per clock domain: two
in each tile, two in the arbiter, one in the top's clk logic and one in its
hclk logic, twelve at the top. Clock gates are ASAP7 ICG cells behind
``sch_clock_gate``, with the test enable on ``scan_en``. In ``test_mode`` the
memories are held idle (chip enable low, and both enables of the count RAM
low), so scan capture cannot change their words. After a scan shift every register holds shifted
data, including the credit enables and counts, so functional traffic needs a
core reset of the minimum length first.

Sizing
======

The timestamp width was chosen from measured cell counts. At TS_W = 10 the
placed levels held 23,130 cells in sch_tile_w, 23,183 in sch_tile_s, 21,497 in
sch_arb and 13,646 in sch_top, 127,769 in all (taps and fill not counted),
against the plan's 114,000. Synthesis at each width gave:

=====  ===============  ==============
TS_W   sch_tile cells   sch_arb cells
=====  ===============  ==============
8      20,933           18,640
9      21,746           19,786
10     22,405           20,993
11     23,078           22,216
12     23,761           23,639
=====  ===============  ==============

TS_W = 8 brings the placed total nearest 114,000, at about 118,000. The total
stays about 4% above the plan at the narrowest width, so the planned sizes are
corrected to the measured ones: about 21,700 cells per tile, because the
descriptor map and the refresh pipeline of each input take more than the
plan's estimate, about 19,200 in the arbiter, since its 4:1 selects compare
all six pairs at once to fit the cycle, and about 12,000 at the top, where the
repeaters of the bus (about 7,000 buffers over the arms) and the 1,832 tie
cells of the unused feedthrough inputs come on top of 4,200 cells of logic.
The request bus at TS_W = 8 is 2,816 bits (valid and 10-bit key for each input
and output), and the whole bus 3,152 bits, 788 per tile.

The routed design holds more than the synthesized one, since layout adds hold
buffers, a buffer at every switching port (a sign-off rule), the clock trees
and the repairs' buffers. Release 1.2 brought the placed total from 140,922
(run ``clean-5``) to 130,528 (run ``clean-8``, taps and fill not counted, as
``make measure-hold`` counts them), and the planned size is corrected to
that breakdown. Release 1.3 adds the arbiter's larger spare sets (273 cells
in place of 160) and takes out hold buffers. Hold buffers are the cells
named ``hold*``, port and I/O buffers those named ``port_buffer*``,
``input*`` and ``output*``, and clock tree cells those named ``clkbuf*`` and
``clk_*``. Run ``clean-11``:

==========  =======  ===========  ============  ===========  ===========  ==========
Level       Copies   Placed       Hold          Port and     Clock tree   Logic and
                     cells        buffers       I/O buffers  cells        repair
==========  =======  ===========  ============  ===========  ===========  ==========
sch_tile_w  2        24,787       926           1,117        259          22,485
sch_tile_s  2        24,880       834           1,187        422          22,437
sch_arb     1        22,696       68            3,307        499          18,822
sch_top     1        9,367        1,341         1,101        98           6,827
design               131,397      4,929         9,016        1,959        115,493
==========  =======  ===========  ============  ===========  ===========  ==========

The logic and its repair buffers alone come to about 115,500, near the
requirement's figure, spare cells and memories included. The rest is what
the layout adds at this clock, so the planned size of the placed design is
about 133,000; run ``clean-11`` holds 131,397, with 4,929 hold buffers
against the target of 6,000 (Release 1.2 power and area, in the runs
folder, for release 1.2's breakdown).


Timing margins
==============

Every level aims at 5 ps over its uncertainty in sign-off, for setup at SS
and hold at every corner (SS, TT and FF) in both modes. The flow reaches that
by repairing each check in a session of the one corner that decides it, as
sign-off times each corner alone: setup at SS with a margin of 10 ps after
routing, hold at SS before fill with a margin of 7 ps (slower port and hold
buffers first, setup keeping 10 ps), and hold at FF with a margin of 4 ps
before routing and, after it, 5 ps plus the
measured difference between the flow and sign-off at FF: 8 ps in the tiles,
where sign-off read 2.5 ps (tile W) and 1.8 ps (tile S) under the flow in run
``clean-6``, and 6 ps in the arbiter, which sign-off read 1 ps better. Up to
release 1.1 it was 10 ps everywhere, which left 9 to 12 ps at sign-off and a
hold buffer on many paths that needed none. The difference
between the flow's last reading and sign-off's, on the same database, was
measured in run ``closure-5``:

==========  ======================  ======================  ======================  ======================
Level       Setup at SS, flow (ps)  Setup at SS, sign-off   Hold at FF, flow (ps)   Hold at FF, sign-off
                                    (ps)                                            (ps)
==========  ======================  ======================  ======================  ======================
sch_tile_w  +12.0                   +11.9                   +12.3                   +11.2
sch_tile_s  +11.4                   +11.4                   +10.1                   +9.6
sch_arb     +16.3                   +7.0                    +10.0                   +9.2
==========  ======================  ======================  ======================  ======================

The flow's setup figure is taken before the hold repair, whose buffers cost
the arbiter's grant outputs 9 ps at SS that the session of FF cannot see.
Since then the buffers that drive output ports or memory pins keep their
cell through every hold repair, and the repair pads ahead of them (Nuptse-SCH partitions:
floorplans, Least delays).
A session that held both corners read port paths up to 22 ps off at SS and
about 30 ps off at FF, because the port budgets count from one reference register
for both corners there (Nuptse-SCH partitions: floorplans, Port budgets).
Within one corner the reference register also depends on the wires that the
constraints are read with: read before any parasitics, tile W's took one
3.5 ps off sign-off's, and the flow read +8.1 ps of hold at FF where
sign-off read +4.6 ps in run ``clean-7``. The partitions' routed stages now
read their constraints again on extracted wires (Nuptse-SCH partitions:
floorplans, Least delays). So do the top's since release 1.3. Before, its
flow read +6.1 ps of hold at FF where sign-off read +1.0 ps in run
``clean-8`` (Nuptse-SCH top: physical design, Routing).

Hold at SS is decided by port paths into registers that a clock gate clocks
late. In run ``clean-8`` the arbiter read +4.4 ps there, on request 9's key
ports, while its hold at FF was +7.1 ps. The partitions' fill stage now
repairs hold at SS in a session of that corner alone (Nuptse-SCH partitions:
floorplans, Least delays).

RTL freeze
==========

The RTL is frozen at commit ``c4ab8ff`` (the arbiter's select decides a pair
with an invalid candidate by the valid bits alone, after the four-state
simulator showed the undefined key of an invalid request spreading into the
picks). The whole sign-off runs of every level on the routed layouts built
from that RTL, flat timing across the levels, the scan flush, the reset
check from unknown and the measurement scripts called for no further RTL
change. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit; a change asked for as an ECO goes as a
patch under ``eco/`` onto a copy of the frozen RTL (Nuptse-SCH requirements,
Sign-off).

One change was made after the freeze. The test bypass of each reset
synchronizer (``sch_top_reset``) now goes through ``sch_reset_mux``, an
inverter and an AO22 of the platform's cells, in place of a written select.
Synthesis had folded the core reset's select into one OA222 with a consensus
term, so the crossing check found a path from ``rst_n`` to the top's reset
registers that case analysis of ``test_mode`` could not cut, and the crossing
was listed as unverified. The function is unchanged.

A second change came with release 1.2: every memory is clocked through a
clock gate in its wrapper, enabled by its access (Memory clocks). The
sign-off power report of release 1.1 (run ``clean-5``) gave the top 283.9 mW,
of which 150.9 mW were the 66 memory clock pins, since the memories' views
charge 1.345 pJ at each rise and each fall of their clock whether or not the
memory is enabled, and every memory was clocked at all 16 edges of a cell
time. The memories' words, slots and outputs are unchanged, and the match
trace equals the model's over the sustained workload.

Outlines at the starting utilization (tiles 52%, arbiter 48%), from the
floorplan stage of the frozen RTL (``reports/2_floorplan_area.rpt`` of each
level, ``make floorplan``). Cell area counts every flop as its scan flop; the
die adds 1.08 um all round the core:

==========  ==========  ===========  =================  ===========  ==========  =================  ==========
Level       Cells       Macros       Core (um)          Core area    Utili-      Die (um)           Die area
            (um2)       (um2)                           (um2)        zation                         (um2)
==========  ==========  ===========  =================  ===========  ==========  =================  ==========
sch_tile_w  3,278.3     2,396.1      144.018 x 76.140   10,965.5     51.7%       146.178 x 78.300   11,445.7
sch_tile_s  3,278.3     2,396.1      75.816 x 144.180   10,931.2     51.9%       77.976 x 146.340   11,411.0
sch_arb     2,986.9     0            78.894 x 79.380    6,262.6      47.7%       81.054 x 81.540    6,609.1
==========  ==========  ===========  =================  ===========  ==========  =================  ==========

With the least delays at the partition boundaries (Nuptse-SCH partitions:
floorplans, Port budgets) the tiles' synthesized area fell by 0.8%, and at
the same utilization their outlines came out one row smaller: 146.178 x
77.760 um (11,366.8 um2) for sch_tile_w and 77.598 x 146.340 um
(11,355.7 um2) for sch_tile_s. The arbiter's is unchanged. Both stay inside
the outlines above, which are the die-area goals of the locked limits. The
smaller outlines are those of release 1.0, and since then every level's
outline, the top's L and block places included, is a fixed number in its
settings, so that a change of the netlist no longer moves it (Nuptse-SCH partitions:
floorplans, Outlines).

The top is the L of Nuptse-SCH top: physical design, Outline: a 344.790 um
square (345.600 um at the freeze) less the notch beyond the inner corner at
(159.678, 160.920), a die of 84,843.6 um2 (85,103.3 um2 at the freeze); the four tiles, the
arbiter, the count RAM and the top's own cells fill 63.4% of the core after
routing (``make measure-top`` on the routed top).

Supply
======

The block has one supply (VDD, 0.7 V at the typical corner) and one ground
(VSS). They are fed from a checkerboard of VDD and VSS bumps at a pitch of
27.0 um with 16 um pads, 60 VDD and 57 VSS bumps over the L, onto the top's M9 straps
(Nuptse-SCH top: physical design, Bumps). The static drop is at most 3% per
rail. A partition's drop is counted from its own supply pins and the top's
from the bumps to those pins, so the two add, and the 3% is shared as 2.2% in
the top's grid and 0.8% inside each partition.
