=============================
Nuptse-SCH design review
=============================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. Rows R1 to R10 come from the review of the plan of
record, rows S1 to S6 from a second review of the plan and the requirements,
rows V1 to V5 from the review of revision B, given only the requirements
and the revision's specification (Nuptse-SCH specification, Revision B), and
rows P1 to P4 from the review of release 1.2's plan for the memory clock
gating and the hold recovery, with rows M1 to M6 for the cases that the
change itself raises. Rows F1 to F3 are findings from reading release 1.2's
results, and rows E1 to E4 come from the review of release 1.3's plan
(Nuptse-SCH design review of the plan, Release 1.3).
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
     - unit bench of the top, ``make unit-top`` (carry across bit 32 with a
       preloaded RAM word; CNTH zero after a core reset);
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
   * - P1
     - Each memory model failed a run on a read after 16 busy edges of its
       own clock. Behind a clock gate every edge is busy, so a correct flow
       RAM read failed all twelve runs of the top's bench.
     - high
     - The models count busy core-clock cycles in time: an edge within 1.5
       core periods of the previous one continues the run. The models stay out
       of the lock for this reason alone, and no clock edge was added to the
       design for the bench.
     - runs ``slot-1`` to ``slot-5`` (Memory slot check on gated memory
       clocks): every level's bench passes, chip enables forced high in the
       link, flow and list RAMs fail every run, mutants 28 and 104 caught
   * - P2
     - Enables by slot alone clock a tile's memories on 30 of 64 edges per
       input and leave the top at about 202 mW, over the 190 mW target.
     - high
     - The gate's enable is the memory's chip enable itself, the same net
       as the macro's ``ce_in``.
     - the release run's power report by group and the clocked edges per cell
       time at the workload (runs, Release 1.2 power and area)
   * - P3
     - A routed hold margin equal to the flow-to-sign-off difference (about
       1 ps) would leave sign-off near +1 ps at FF, under the specification's
       5 ps.
     - medium
     - The routed hold repair takes 6 ps, 5 ps and the measured difference
       (Nuptse-SCH specification, Timing margins).
     - sign-off hold at FF at every level of the release run
   * - P4
     - 133,000 placed cells from 140,922 needs 7,922 out, and the hold
       classes other than memory inputs held about 5,870 buffers at
       release 1.1, so the two targets disagreed.
     - medium
     - The cell target binds; hold buffers are broken down by cause and each
       class is fixed at its cause (memory clocks, scan order, the bus's least
       delays, the routed margin).
     - ``scripts/hold_classes.py`` on the release run's routed levels (runs,
       Release 1.2 power and area)
   * - M1
     - A clock gate whose enable missed an access (a registered copy one edge
       late, or a slot term without the flow RAM's bank) would drop a read or
       a write, and the memory's output would hold the previous word.
     - high
     - The enable is the chip enable of that edge, including the bank from a
       memory output at edges 3, 13 and 14, so no access can miss its edge.
       Setup at the gates has over 100 ps at SS.
     - every run of the bench at every level; the match trace against the
       model (21,687 matches identical); the gates' enable setup in the
       memory clock stage's report
   * - M2
     - The initialization walk writes a flow and a list word at every edge
       for 64 cycles, which the slot check could read as an overrun.
     - low
     - The walk only writes, and the slot check exempts writes; the walk's
       clocks are stated in Nuptse-SCH specification, Memory clocks.
     - ``+test=reset_core``, ``+test=reset_both``, ``+test=reset_cross``;
       the reset check from unknown
   * - M3
     - A register read of the count RAM in the first cycle after a core reset
       would meet a read clock that the walk keeps off.
     - medium
     - The slave answers ERROR until the core is ready, which follows the
       count walk, and the read clock runs at the read's own edge.
     - ``+test=reset_core`` and ``+test=reset_both`` (an access in the first
       cycle after each reset ends)
   * - M4
     - In scan shift a gated memory clock could stop, or run with the memory
       enabled, and shift would change the memories' words.
     - medium
     - The gates' test enable is ``scan_en``, so every memory clock runs in
       shift, with ``test_mode`` holding every chip enable low.
     - scan flush of every chain on the routed levels (``make scan-flush``);
       sign-off's shift mode timing
   * - M5
     - Revision B is built on the gated tiles, and its patches could meet a
       changed wrapper or bench.
     - low
     - The revision's patches touch the arbiter and the bench only; the tiles
       and the models are shared.
     - ``make trace-eco`` and revision B's sign-off in the release run
   * - M6
     - Mutants 96 and 108 add a list RAM read at edge 2 of an enqueue to an
       active flow, and now also a clock edge there. The bench cannot see it:
       edge 2 is a legal slot, the read follows an idle cycle and no output
       uses the word.
     - low
     - None in the design; the cost is power only. Listed as survivors.
     - the top's mutant check (28 of 30, 17 of 20)
   * - F1
     - The sign-off power averaged the whole workload run (61,658 core
       cycles), whose measured cell times are 14% of it and run at 14.25
       dequeue words a cell time; the configuration of every flow and the
       drain make up the rest. Power, the memories' clocked edges and the
       static drop were those of a mostly idle run.
     - medium
     - The workload run prints the start and end of its measured cell times
       (``traffic_start_ns``, ``traffic_end_ns``), and every level's power
       and drop take them as their window. The whole-run figures stay in the
       run record beside the window's.
     - power and ir of every level in the release run; run record Power over
       the traffic
   * - F2
     - The top read +1.0 ps of hold at FF on the enqueue ports against the
       5 ps aimed at, because its routed stages took their port-budget
       reference register before the wires were extracted.
     - medium
     - The routed stages read the constraints again on extracted wires, the
       routed hold repair may use hold cells, and a buffer on a net above
       12 fF keeps its cell so that no hold cell drives a heavy wire at SS.
     - the top's sign-off in the release run (hold at SS, TT and FF);
       ``make measure-hold``; run record Top hold margin at FF
   * - F3
     - Sign-off's hold figure is the worst over the corners, and the README
       showed FF alone. The arbiter read +4.4 ps of hold at SS (revision B
       +4.1 ps) on request 9's key ports, behind a clock gate that clocks
       them late.
     - medium
     - The partitions' fill stage repairs hold at SS in a session of that
       corner alone, first with slower cells for the port and hold buffers
       that drive an endpoint alone, and the README gives hold at SS beside
       FF.
     - sign-off slack at SS of every level in the release run
   * - E1
     - Barring hold and SLVT cells from the top's clock branches would break
       the balance: tile 3 reached its target only by a swap to an SLVT
       HB1xp67, and without it the skew from the arbiter to tile 3 would move
       from -55.7 to about -68 ps against 58.8 ps.
     - high
     - The delay cells stay in the branches where the skew needs their steps,
       and the top's hold at FF is worked at its cause (row F2).
     - ``make measure-skew`` and the hold buffer count of the release run
   * - E2
     - No spare set could build revision B's rule: it needs about ten
       signals, eight two- and three-input gates reach at most nine, and the
       counter's own terms all include bit 0.
     - medium
     - Each set gains NOR3, AND4, AND3 and NAND3, a buffer beside the match
       register and one beside the cell start register, so that no spare's
       input wire loads the match register's short port path. The base is
       signed off with them, and revision B uses spares alone.
     - frozen ``base_layers`` and equivalence of revision B's arbiter in the
       release run; run record Revision B as a metal-only ECO
   * - E3
     - A per-level power limit that compared a traffic window with release
       1.1's whole-run figures would fail the arbiter with nothing changed,
       since its registers and logic rise with the request captures.
     - medium
     - Release 1.1's figures are compared with whole-run figures, which the
       run record keeps, and the window's figures stand against the top's
       190 mW.
     - run record Power over the traffic
   * - E4
     - With the bench and revision B's bench patch held fixed, the FIGURE
       lines would fail CI, and a patch that no longer applied would fail
       first in ``make signoff`` at both revision B levels.
     - medium
     - Neither file is held fixed during this job, and CI applies revision
       B's patches and runs its match trace.
     - CI on every landing
