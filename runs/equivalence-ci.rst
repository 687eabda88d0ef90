========================================
First equivalence check of sch_tile_w
========================================

The first check of the stitched ``sch_tile_w`` netlist against the RTL ended
NOT-EQUIVALENT after 29 s, with 4,757 differing points, among them the inputs
of every memory::

  Found difference for PO: u_tile.g_input[3].u_input.u_flow_low.u_ram.wd_in[45]
  Verdict: NOT-EQUIVALENT (exit 1)

The netlist had been synthesized before a tile RTL change was committed, and
the reference was written from the newer RTL. The stamps of the flow hash the
RTL files, so ``make ci-flow`` synthesized again and rebuilt every stage; the
check of the new netlist passed in 9 s::

  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The proof covers functional mode only. Shift mode is for the scan flush
simulation, which does not exist yet.
