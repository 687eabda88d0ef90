========================================
First equivalence check of sch_tile_w
========================================

The first check of the stitched ``sch_tile_w`` netlist against the RTL found
it not equivalent after 29 s, with 4,757 differing points, among them the
inputs of every memory. The log lines are kept with the tools
(``tools/logs/equivalence-ci.txt``).

The netlist had been synthesized before a tile RTL change was committed, and
the reference was written from the newer RTL. The stamps of the flow hash the
RTL files, so ``make ci-flow`` synthesized again and rebuilt every stage, and
the check of the new netlist passed in 9 s, with ``scan_en`` held low.

============================  ==============  ====
Netlist                       Result          Time
============================  ==============  ====
synthesized before the RTL    not equivalent  29 s
rebuilt by ``make ci-flow``   equivalent      9 s
============================  ==============  ====

The proof covers functional mode only. Shift mode is left to the scan flush
simulation, which does not exist yet.
