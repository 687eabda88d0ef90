===========================
Nuptse-SCH interface
===========================

This document gives what is seen at the ports and registers of ``sch_top``.
Cycle numbers count core clock (``clk``) cycles. Phases and edges of the cell
time are those of the specification (Nuptse-SCH specification, Cell-time
schedule). The cell-time phase is not visible at any port, and no port rule
depends on it.

Ports
=====

=====================  =========  ======  =====  ===============================================
Port                   Width      Dir     Clock  Function
=====================  =========  ======  =====  ===============================================
clk                    1          in             core clock, 850 MHz
rst_n                  1          in             core reset, active low, asynchronous
hclk                   1          in             AHB-Lite clock, at most 250 MHz, at any
                                                 ratio to clk
hresetn                1          in             AHB-Lite reset, active low, asynchronous
enq_valid              16         in      clk    enqueue word valid, one bit per input
enq_data               16 x 27    in      clk    enqueue word of input i in bits 27i+26:27i
enq_ready              16         out     clk    input i takes an enqueue word
deq_valid              16         out     clk    dequeue word valid
deq_data               16 x 26    out     clk    dequeue word of input i in bits 26i+25:26i
deq_ready              16         in      clk    reservation of the cell time by manager i
egr_credit             16         in      clk    one pulse per returned egress buffer
xbar_sel               16 x 5     out     clk    output o in bits 5o+4:5o: {valid, input}
ahb_hsel               1          in      hclk   AHB-Lite slave select
ahb_haddr              16         in      hclk   byte address
ahb_htrans             2          in      hclk   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite             1          in      hclk   write
ahb_hsize              3          in      hclk   only 2 (32 bits) is accepted
ahb_hburst             3          in      hclk   ignored; every beat is a single access
ahb_hprot              4          in      hclk   ignored
ahb_hwdata             32         in      hclk   write data
ahb_hready             1          in      hclk   previous transfer complete
ahb_hreadyout          1          out     hclk   transfer complete
ahb_hresp              1          out     hclk   ERROR when high
ahb_hrdata             32         out     hclk   read data
scan_en                1          in             scan shift enable
test_mode              1          in             test mode: reset synchronizers bypassed,
                                                 memories idle
scan_in                12         in             scan chain inputs
scan_out               12         out            scan chain outputs
=====================  =========  ======  =====  ===============================================

``hclk`` may stop while ``rst_n`` is high. The core keeps scheduling, and a
transfer in flight completes when ``hclk`` runs again.

Words
=====

========  =====  ===========  ==================================================
Word      Bits   Field        Meaning
========  =====  ===========  ==================================================
enqueue   26:21  flow         flow of the input, 0 to 63
enqueue   20:0   descriptor   passed through to the dequeue word
dequeue   25:22  output       output that the cell is switched to
dequeue   21:1   descriptor   as enqueued
dequeue   0      last         the flow holds no further descriptor
========  =====  ===========  ==================================================

Enqueue
=======

A word transfers in a cycle with ``enq_valid`` and ``enq_ready`` high. The
manager holds ``enq_valid`` and ``enq_data`` until the transfer. ``enq_ready``
is low from the core reset until the tiles' initialization walks have ended.
It rises at the 69th rising edge of ``clk`` after ``rst_n`` rises, before
STATUS.READY is set (see Resets). A word taken in between is kept, and is served once its output's
credits have been loaded, which needs READY. After each transfer
``enq_ready`` goes low for at least the rest of the cell time, so an input
takes at most one word per 16 cycles. It is also low while all 256
descriptors of the input are in use.

Each flow's descriptors are dequeued in the order they were enqueued. An
enqueue to a flow that is being served in the same cell time is queued behind
the descriptors already there.

Dequeue
=======

``deq_ready`` is a reservation. A manager that raises ``deq_ready`` must keep
it high until a word transfers (``deq_valid`` and ``deq_ready`` high in one
cycle). ``deq_ready`` high in any cycle, the one after a transfer included, is
a reservation held until the next word, and a reservation ends only by
lowering ``deq_ready`` in the cycle after its word. The scheduler samples
``deq_ready`` once per cell time. An input whose ``deq_ready`` was high at
that sample may be matched in that cell time, and then gets exactly one
dequeue word, ``deq_valid`` high for one cycle. A word is never offered to a
manager whose ``deq_ready`` is low. Since the sample point is not visible, a manager learns
nothing from the phase and needs only the rules above.

A core reset ends every reservation. ``deq_ready`` may fall once ``rst_n`` is
low, and a word offered after ``rst_n`` falls (up to 4 cycles later) may be
left untaken. The scheduler samples ``deq_ready`` again from the first cell
start after the reset.

Apart from the core reset, which clears it to zero, ``deq_data`` changes only
in a cycle in which ``deq_valid`` is high. Between words it holds the last word
offered, and after a core reset it reads zero until the first word.

For every dequeue word of input i with output o, ``xbar_sel`` of output o
names input i with valid high during the cell time that follows the dequeue's
cell time (the word is offered in phase 14, and ``xbar_sel`` changes at edge 16,
two cycles later).

Egress credits
==============

Each pulse on ``egr_credit[o]`` (high for one cycle) returns one buffer of
output o. Pulses may come in consecutive cycles. Output o is never matched
unless its credit register has been loaded since the last core reset; pulses
before the load are ignored. Each matching of output o takes one credit, and
output o is matched only while it holds at least one credit (at least two in
revision B when it was matched in the previous cell time). A pulse and a debit
in the same cycle both count. Credits above 255 are lost and set STATUS.OVF.

At the ports a matching of output o is the dequeue word that names o. The
credits that it may use are the loaded value, plus the pulses that came 16 or
more cycles before that word, less the earlier matchings of o since the load.
A pulse 15 cycles or less before the word counts only for later matchings. In
revision B, output o was matched in the previous cell time when a dequeue word
named it exactly 16 cycles before, and it then needs two of these credits. The
first matching after a core reset needs one. Both revisions count credits
alike, and CREDIT reads the same in each.

A CREDIT write that lands in the same cycle as a pulse or a debit wins: the
written value stands, and the pulse and the debit are lost. A write is first
seen by the matching of the next cell time, so the cell time in progress can
still take a credit from the written value, and a debit of an empty counter
leaves it at 0.

Crossbar selects
================

``xbar_sel`` changes once per cell time and holds for 16 cycles. Valid outputs
name distinct inputs. After the core reset it reads zero until the first
matching.

Registers
=========

The slave takes 32-bit accesses (``ahb_hsize`` = 2) at word-aligned addresses.
Any other size, an unaligned address, an unmapped address or a write to a
read-only register gets an ERROR response and changes nothing. Every access
holds ``ahb_hreadyout`` low until the core side answers (see Wait states).
ERROR is the usual two-cycle AHB-Lite response.

==================  =======  ======  ==================================================
Address             Name     Access  Fields
==================  =======  ======  ==================================================
0x0000              ID       RO      0x5343_4800 + TS_W
0x0004              STATUS   RO      bit 0 READY, bit 1 OVF (sticky, cleared by a write
                                     of 1 to CONTROL bit 1)
0x0008              CONTROL  WO      bit 1 clears STATUS.OVF; reads as zero
0x000C              INEN     RW      bits 15:0 enable inputs 0 to 15; reset 0
0x0010              CTIME    RO      cell-time count: 0 in the first cell time after
                                     the core reset, one more at each cell start,
                                     modulo 2^32
0x0040 + 4o         CREDIT   RW      write: bits 7:0 load the credit count of output o
                                     and enable it; read: bits 7:0 count, bit 8 enabled
0x1000 + 0x100i     FLOW     RW      flow f of input i. Write: bits 3:0 output, bits 5:4
+ 4f                                 priority; refused with ERROR while the flow is active.
                                     Read: bits 3:0 output, 5:4 priority, 8 active
0x2000 + 8(4o+p)    CNTL     RO      bits 31:0 of the served count of output o, priority p;
                                     the read also captures bits 63:32 of the same value
0x2004 + 8(4o+p)    CNTH     RO      zero after a core reset until the first CNTL
                                     read; then bits 63:32 captured by the last CNTL
                                     read that the core performed, including one
                                     whose answer a slave reset cut
==================  =======  ======  ==================================================

Bits that the table does not name read as zero and are ignored when written.

Reads and writes reach the core in the order the master issues them, since the
slave has one transfer in flight. A write to INEN takes effect at the next cell
time's request load. A CREDIT write and a credit pulse in the same cycle: the
loaded value wins and the pulse is lost. A FLOW write and an enqueue to the same
flow: the enqueue's activation and the write are ordered by the slot table; if
the enqueue comes first in the cell time the write is refused, otherwise it
lands before the activation reads the flow's output and priority. A CNTL read
during an update of the same counter returns the value before or after that
update, and never a mix. A CNTH read returns the high word captured by the last
CNTL read of any counter.

Wait states
-----------

A transfer holds ``ahb_hreadyout`` low while its request crosses into the
core clock, the core answers, and the acknowledge crosses back, each crossing
through two synchronizer stages. The core answers in the ``clk`` cycles
below, from the cycle in which it sees the request to the one in which it
raises the acknowledge. A FLOW access waits for its tile's configuration
slot, which comes once per cell time.

======================================  =============  ===========================
Registers                               Core answer    Wait states at 850 MHz
                                        (clk cycles)   ``clk``, 250 MHz ``hclk``
======================================  =============  ===========================
ID, STATUS, CONTROL, INEN, CTIME, CNTH  3              7
CNTL                                    6              8
CREDIT                                  7              8
FLOW                                    9 to 24        8 to 13
======================================  =============  ===========================

With a core answer of N cycles a transfer takes at most 5 + ceil((N + 2) x
Tclk / Thclk) wait states, where Tclk and Thclk are the periods of ``clk``
and ``hclk``, so a slower ``hclk`` gives fewer. At the nominal clocks that
is at most 13, under the 16 that AHB-Lite recommends. The slave leaves
its own reset through a two-stage synchronizer on ``hclk``, at the second
``hclk`` rising edge after ``hresetn`` rises or at the third if the first
stage resolves late. A transfer whose address phase ends at one of those
first three edges, while the synchronizer still holds the slave in reset,
is kept in its data phase until the synchronizer releases it. This adds up
to three wait states to the count above (at most 16 at the nominal clocks);
the earlier the address phase ends, the more it adds. A transfer that a
slave reset cut ends on the core side within the minimum length of
``hresetn`` at these clocks, so the next transfer does not wait for it.

Resets
======

The core is ready once the initialization walks of the tiles and of the
served counts have ended, shown by STATUS.READY, which is set at the 133rd
rising edge of ``clk`` after ``rst_n`` rises. Until then every AHB-Lite
transfer gets ERROR, no cell is matched and ``xbar_sel`` is zero. The slave
reads the ready flag through a two-stage synchronizer at the end of a
transfer's first data-phase cycle, so every transfer whose address phase ends
two ``hclk`` cycles or more after READY is set is answered normally.
``enq_ready`` rises earlier (see Enqueue).

========  ==============================  ==============================================
Reset     Minimum length                  Outcome
========  ==============================  ==============================================
rst_n     32 clk cycles and 8 hclk        queues emptied, credits disabled, INEN zero,
          cycles, both clocks running     served counts zero; AHB-Lite answers ERROR
                                          until ready; a transfer that the core
                                          performed before the reset reached it may be
                                          answered OKAY, a read with its value from
                                          before the reset; every other transfer in
                                          flight is answered ERROR
hresetn   8 hclk cycles                   slave idle; a write already passed to the core
                                          lands; core state is kept
========  ==============================  ==============================================
