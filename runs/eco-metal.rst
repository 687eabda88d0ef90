===============================
Revision B as a metal-only ECO
===============================

Revision B arrives after the base's masks, so it must change metal and vias
alone. Release 1.2 built it with 96 new cells beside the eligibility
registers (80 gates and buffers, and 16 spare AND2 gates used), and its frozen
table kept only the placement of the base's cells. The spare sets could not
build the rule by themselves. The rule clears the loaded eligibility when the
cell start, the output's match bit and a zero ``count[7:1]`` meet, which needs
about ten signals, and the eight two- and three-input gates of a set reach at
most nine. The counter's own terms (zero test, borrow, carry) all include
bit 0, so no term of the base's netlist could stand in for the zero test.

Fix
===

Each output's spare set gains the gates that the rule needs: NOR3, AND4,
AND3 and NAND3 beside the eligibility register, a BUFx2 with its own TIELO
beside the output's match register, and a BUFx2 beside the cell start
register, where one TIELO serves the 16 buffers. The general gates and the
spare flop stay. The match register drives the ``match_valid`` port, whose
setup at the port is short, so its only new load is the buffer's input pin
at the register. The base holds 273 spare cells (160 before).

The ECO (``eco/sch_arb_rev_b.tcl``) reads the base's filled database,
reconnects the spares of each output, destroys the wires of every net that
it touches and routes them again with an incremental global route and the
detailed router. It stops if the instance count changes. For output 3:

====================  =====  ==========================================  ======================
Spare cell            Pin    Net read or driven                          Source or load
====================  =====  ==========================================  ======================
spare_3_match_tap     A      ``_03801_``                                 ``match_valid[3]`` QN
spare_3_match_tap     Y      ``eco_3_match_not``                         NOR3 C
spare_3_start_tap     A      ``_04510_``                                 ``cell_start_q`` QN
spare_3_start_tap     Y      ``eco_3_start_not``                         NOR3 B
spare_3_nor3x1_8      A      ``_00034_``                                 ``count[0]`` QN
spare_3_nor3x1_8      Y      ``eco_3_start_match``                       NAND3 A
spare_3_and4x1_9      A-D    ``_00035_`` to ``_00038_``                  ``count[1]`` to ``count[4]`` QN
spare_3_and4x1_9      Y      ``eco_3_low_zero``                          NAND3 B
spare_3_and3x1_10     A-C    ``_00039_`` to ``_00041_``                  ``count[5]`` to ``count[7]`` QN
spare_3_and3x1_10     Y      ``eco_3_high_zero``                         NAND3 C
spare_3_nand3x1_11    Y      ``eco_3_kill_n``                            AND2 B
spare_3_and2x2_4      A      ``_17629_``                                 base term (was the D pin's net)
spare_3_and2x2_4      Y      ``eco_3_eligible_next``                     ``eligible[3]`` D
====================  =====  ==========================================  ======================

The count nets are those of ``g_credit[3].u_credit``. The net names are
synthesis's and change with every rebuild of the base; the ECO finds the
registers by name and takes their nets.

Results
=======

Run ``meco-1`` rebuilt the base with the new sets and the partitions' hold
repair at SS, then ran the ECO; its frozen, equivalence, RTL and timing
checks passed (``--only``). ``meco-2`` gave the arbiter's clock tree BUFx4
leaves (Nuptse-SCH partitions: floorplans, Clock tree), and the release run
``clean-10`` rebuilt the same layouts, byte for byte, and signed off
revision B's arbiter in full. The router ended with no violation. From
``clean-10``'s report:

.. code-block:: text

   SIGNOFF PASS sch_arb_eco: 28 passed
   frozen: base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 318
   goal cells_changed = cells_added + cells_removed + cells_resized + cells_moved: 0 (max 0)

``scripts/eco_nets.py`` compares the base's DEF with revision B's. It lists
112 new nets and 206 existing nets whose pins or wires changed, 318 as the
sign-off command counts, among them nets that the router moved beside the
touched ones:

==================  ======  ======  ======  ======  ======  =======
Nets                M2      M3      M4      M5      M6      Total
                    (um)    (um)    (um)    (um)    (um)    (um)
==================  ======  ======  ======  ======  ======  =======
112 new             158     322     362     396     356     1,594
206 rerouted        544     956     587     291     174     2,552
==================  ======  ======  ======  ======  ======  =======

The buffers' output nets, from the match and cell start registers to the
NOR3 beside the eligibility register, are the long ones (``eco_3_match_not``
62 um, ``eco_3_start_not`` 56 um, on M3 to M6); the gates' own nets stay on
M2 and M3 within 2 um.

Timing of the changed paths, at the eligibility registers' data pins, in
the flow's sessions of one corner on extracted wires (functional mode,
``clean-10``'s layouts):

======  ==================  ==================  ==================
Output  Setup at SS (ps)    Hold at SS (ps)     Hold at FF (ps)
        base, revision B    base, revision B    base, revision B
======  ==================  ==================  ==================
0       545, 522            114, 134            51, 61
3       479, 446            82, 107             36, 49
13      568, 543            77, 95              34, 40
worst   479, 446            75, 90              33, 38
======  ==================  ==================  ==================

The rule adds 23 to 35 ps to the eligibility paths, which had over 470 ps
to spare. Revision B's worst slacks over the level, in sign-off: setup
+41.3 ps at SS, hold +6.6 ps at SS, +7.5 ps at TT and +6.0 ps at FF, in both
modes (the base: +41.5, +6.8, +7.3 and +5.9 ps).

Revision B's top is the base's routed top with revision B's arbiter views,
and ``clean-10`` signs it off with the rest of the release.
