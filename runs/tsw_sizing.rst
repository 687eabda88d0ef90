=======================================
Timestamp width from measured counts
=======================================

The timestamp width TS_W was 10 for the first synthesis of every level. Each
level was then placed on its floorplan at that width, and the tile and the
arbiter were synthesized again at every width from 8 to 12 with
``scripts/tsw_counts.sh`` (a copy of the checkout with the package's TS_W
changed, the project's own synthesis settings, one thread each).

Placed at TS_W = 10 (ideal clocks, scan stitched, timing repaired):

==========  ======  ========  =======  =========
Level       Copies  Cells     WNS ps   Util
==========  ======  ========  =======  =========
sch_tile_w  2       23,130    +0.7     53.4%
sch_tile_s  2       23,183    +2.7     53.6%
sch_arb     1       21,497    +28.5    49.4%
sch_top     1       13,646    +204.5   46%
total               127,769
==========  ======  ========  =======  =========

Synthesized cells at each width:

=====  ========  =======  ====================================
TS_W   sch_tile  sch_arb  placed total, estimated
=====  ========  =======  ====================================
8      20,933    18,640   about 118,000
9      21,746    19,786   about 123,000
10     22,405    20,993   127,769 (measured)
11     23,078    22,216   about 132,000
12     23,761    23,639   about 137,000
=====  ========  =======  ====================================

The estimate adds each level's growth from synthesis to placement at TS_W =
10 (about 700 cells per tile and 500 in the arbiter) and takes 1,600 cells off
the top at TS_W = 8 for the narrower bus's ties and repeaters. TS_W = 8 is the
nearest to 114,000 and was set. The remaining 4% is a correction of the
planned sizes, recorded in the specification's Sizing section, and no logic
was added or removed for it. The placed counts at TS_W = 8 replace these
estimates in the run table once the levels are placed again.
