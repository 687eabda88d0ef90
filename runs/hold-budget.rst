=====================================
Minimum input budget of the arbiter
=====================================

After routing the arbiter holds 6,469 hold buffers (HB1xp67 and HB3xp67) in
25,999 cells, and 2,895 of them sit directly on a bus input. Every minimum
input delay of the partitions is 0 ps from the partition's mean clock
arrival (Nuptse-SCH partitions: floorplans, Port budgets), so each capture
register whose clock arrives after the mean needs the difference, its hold
time and 8 ps of uncertainty inside the arbiter. Flat timing of the routed
levels at FF shows the same paths with far more margin than that. The worst
hold path from tile 0 to the arbiter arrives 102 ps after its launch clock
before the arbiter's two hold buffers and meets hold by 111.4 ps.

Runs ``hold-budget-15`` and ``hold-budget-40`` rebuilt ``sch_arb`` from
synthesis with the minimum input delay of ``req_valid``, ``req_key``,
``acc_valid`` and ``acc_output`` raised to 15 ps and 40 ps in both modes,
every other constraint unchanged. Figures from the flow's stage reports,
setup at SS and hold at FF:

=================  ==============  ==============  ==============  ==========
Run                8_cts cells     10_route cells  11_eco cells    HB cells
=================  ==============  ==============  ==============  ==========
route-9 (0 ps)     19,729          25,324          25,999          6,469
hold-budget-15     22,641          24,108          25,128          n/r
hold-budget-40     22,121          22,497          23,510          3,694
=================  ==============  ==============  ==============  ==========

At ``11_eco`` all three met setup (0.0 to +0.5 ps) and hold (+1.7 to +3.7
ps). A 40 ps budget saves 2,489 cells in the arbiter, about 1.8% of the
routed design. The tiles' hold buffers serve the memories' inputs (50 ps of
hold at every corner) and only 195 of each tile's sit on a port, so no
budget moves them.

The budget was not adopted. It holds only if every partition that drives
the bus guarantees a minimum delay from its own mean clock arrival to its
bus outputs (a minimum output delay at the tiles and on the feedthroughs),
less the skew between the partitions' mean arrivals at the top, and neither
half is constrained yet. The count stays as listed under
``plan:placed_cells`` in the sign-off's open items.
