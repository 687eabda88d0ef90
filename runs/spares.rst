======================================
Arbiter spares after the grant banks
======================================

Run ``spares-1`` stopped in global placement of ``sch_arb`` with a division
by zero in ``flow/sch_arb/spares.tcl``. The spare cells were placed at the
centroid of each output's grant registers, found by the name pattern
``g_output[o].u_tree.grant``, and the RTL had just moved those registers into
banks by input (``g_grant[i].grant_q``), beside each input's grant pins at the
far edges. The pattern matched nothing.

A grant bank is no longer the root of an output's tree. The change of revision
B lies in the eligibility term, which each output's ``eligible[o]`` register
holds and the root of its tree reads, so the spare sets now sit beside those
registers. The next run placed 16 sets of 10 cells, 0.8% of the arbiter's
placed cells.
