=============================
Nuptse-SCH design review
=============================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. Rows R1 to R10 come from the review of the plan of
record, rows S1 to S6 from a second review of the plan and the requirements,
and rows V1 to V5 from the review of revision B, given only the requirements
and the revision's specification (Nuptse-SCH specification, Revision B).
Test names are the testbench's runs (``+test=NAME``), the project's scripts and
the flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile 2 filled the south arm to the notch, so no top net could reach
       tile 3 past it, and the unused feedthrough inputs of tiles 0 and 3 faced
       the die edge with no top rows to tie them.
     - high
     - A 10 um inner strip of top rows along each notch edge carries the clock
       trunk and control nets, and a 6 um end strip beyond tiles 0 and 3
       holds the ties.
     - top floorplan and global route of every partition pin;
       ``scripts/check_floorplan.py`` strips and channels; flat timing
   * - R2
     - Permutation traffic used both ports of the count RAM in all 16 cycles,
       so a register read never got a slot.
     - medium
     - Low 4 bits of each counter in registers, the RAM written only on a
       carry, register reads first on the read port, answer in 3 cycles.
     - ``+test=permutation``
   * - R3
     - A manager dropped ready after the match, and the crossbar named an input
       with no cell behind it.
     - medium
     - ``deq_ready`` is a reservation for the cell time (see S1 for the
       rule a manager can follow).
     - ``+test=reserve`` with the reservation assertion
   * - R4
     - Four 42 um link RAMs need 168 um in a 144 um column of sch_tile_s, and
       the feedthrough of sch_tile_s ran on vertical M5.
     - medium
     - Each variant has its own macro arrangement (a row in sch_tile_w, two
       columns in sch_tile_s), with the feedthrough on M5 and M6 respectively.
     - each variant's floorplan and placement;
       ``scripts/check_floorplan.py`` macro orientation and halos
   * - R5
     - Final matching and the top's capture at edge 12, and the output mask at
       edge 6, came before their inputs existed.
     - low
     - Match registers at edge 13, top capture at 14, iteration-1 outputs
       masked in the first tree stage of iteration 2.
     - ``scripts/compare_trace.py`` on the sustained workload
   * - R6
     - A core reset mid-traffic cleared the registers but left flow and link
       words, and an enqueue after reset linked behind a stale tail.
     - medium
     - Initialization walk over the flow and list words after every core
       reset, with ``enq_ready`` low until it ends.
     - ``+test=reset_core``, ``+test=reset_both``; four-state reset
       simulation with memories at X
   * - R7
     - A rank computed once lost to younger competitors for as long as they
       kept coming.
     - medium
     - The nominee keeps its timestamp, and the rank is formed afresh at every
       request load, with an aged bit once the age reaches M - 1.
     - ``+test=wrap``; model tests of the rank across the wrap
   * - R8
     - A core reset alone left the slave waiting for an acknowledge for
       thousands of hclk cycles, then landed the write in the reset bank.
     - medium
     - The core reset and the core-ready flag are synchronized into hclk;
       while not ready the slave answers ERROR and raises no request.
     - ``+test=reset_core``, ``+test=reset_cross``
   * - R9
     - At 74 x 74 um the arbiter's scan flops alone took half the cell area.
     - medium
     - The arbiter's outline was set from its synthesized area at 48%, and
       is a fixed number since release 1.0.
     - arbiter synthesis and floorplan utilization in runs/
   * - R10
     - Grant bits travel outward, against the rule of feedthrough inputs on the
       far edge.
     - low
     - Feedthrough pin sides follow the signal direction.
     - ``scripts/check_floorplan.py`` pin sides
   * - S1
     - No port shows the cell-time phase, so a manager could not tell when its
       ready was sampled and might lower it before its word came.
     - medium
     - A manager that raises ``deq_ready`` keeps it high until a word
       transfers; the scheduler samples it once per cell time.
     - ``+test=reserve``
   * - S2
     - Changing the output of a backlogged flow left it on the old list with
       no nominee for its new output.
     - medium
     - A FLOW write to an active flow is refused with ERROR and changes
       nothing; the tile checks the active bit in the same slot sequence.
     - ``+test=config``
   * - S3
     - Credit counters had no reset value that was right for a partly full
       egress, and credits returned during a core reset were lost.
     - medium
     - Outputs are disabled after a core reset and ignore pulses until
       software loads the counter.
     - ``+test=credits``, ``+test=reset_core``
   * - S4
     - A configuration write accepted right after the core reset was erased
       by the initialization walk.
     - medium
     - The slave answers ERROR until the synchronized core-ready flag, which
       rises only when every walk has ended.
     - ``+test=reset_core``
   * - S5
     - A 64-bit count read as two 32-bit words could mix halves of two values.
     - low
     - A CNTL read captures the high word of the same value for the next CNTH
       read.
     - unit test of the top (carry across bit 32 with a preloaded RAM word);
       ``+test=permutation`` for values below 2^32
   * - S6
     - After a core reset a count read neither the old value nor zero.
     - medium
     - A count walk clears all 128 RAM words after every core reset, and the
       core is not ready until it ends.
     - ``+test=reset_core``
   * - L1
     - Each tile's bus edge interleaved its own bus bits with the bits it
       carries for the outer tile, so the two buses parted only in the 12 um
       gaps round the arbiter. The top's trial global route overflowed there
       by 1,435 to 9,738 tracks (runs ``top-place-3``, ``top-place-4``).
     - high
     - The own pins take the span of the bus edge over the arbiter and the
       carried pins the other span, each in bit order, with the far-edge
       pins at the outer tile's own offsets. The feedthrough shifts sideways
       inside the tile.
     - each tile's global route without overflow (``place-pins-1``) and the
       top's (``top-place-5``)
   * - V1
     - A CREDIT load of 0 lands between the eligibility sample (edge 1) and
       the debit (edge 13) of a cell time in which the output is matched, so
       the debit meets an empty counter, which the specification did not
       define; in revision B a load of 1 after a match in the previous cell
       time leaves the output matched with one credit.
     - medium
     - The specification states that a debit at 0 leaves 0 (the counter
       already saturates there) and that a load is first seen by the next
       eligibility sample, so the cell time in progress can still take one
       credit.
     - ``+test=credits`` (loads of 0 landing at edges 0, 1, 7 and 13 of a
       cell time in which the output is matched in iteration 2, both
       revisions); ``+test=revision_b`` (loads of one and two between cell
       times)
   * - V2
     - An output matched in every cell time with its credits coming back R
       cell times later needs R + 1 credits in revision B, against R in the
       base, so a workload sized for the base loses throughput.
     - low
     - The specification gives the rule and a worked example; the sustained
       workload loads enough credits for both revisions.
     - ``+test=workload`` on both revisions (FIGURE match_interval_cycles
       16.00); ``+test=revision_b`` (two and three credits returned two cell
       times later)
   * - V3
     - The interface said a pulse and a debit in the same cycle both count,
       with no word on a load at the debit edge.
     - low
     - The interface's Egress credits section states the order of load,
       pulse and debit.
     - ``+test=credits``: a load of 0 at edge 13 meets the debit, and at
       edges 0, 1 and 7 a pulse at the same edge. A load of a non-zero value
       at the debit edge is not tested.
   * - V4
     - The rule for which pulse counts toward a matching's eligibility was
       given in the arbiter's phases only, not at the ports.
     - low
     - The interface gives it at the ports: a pulse counts for a match when it
       comes 16 or more cycles before that match's dequeue word, and an output
       was matched in the previous cell time when a dequeue word named it
       exactly 16 cycles earlier.
     - ``+test=revision_b`` (pulse in the debit cycle, iterations 1 and 2)
   * - V5
     - After a scan shift and no core reset, credit enables, counts and match
       bits hold shifted values, so an output can be granted without a load.
     - low
     - The specification requires a core reset of the minimum length after a
       scan shift and before functional traffic.
     - none: a reset after scan is a rule for the chip's test program
