Tile lane count from the first synthesis
========================================

The plan lets the tile have five or six sample lanes, whichever brings the
tile nearer 30,000 cells. We synthesized the tile at both values (SS, LVT and
RVT, hierarchy kept, 943 ps) on the RTL of commit 77156f0.

============  =======================  =======================
module        five lanes: cells/flops  six lanes: cells/flops
============  =======================  =======================
lanes         14,855 / 795             21,127 / 954
tile_window   3,773 / 1,899            4,318 / 1,914
tile_accum    267 / 34                 262 / 34
control       112 / 35                 159 / 35
clock gates   38                       43
total         19,045 / 2,763           25,909 / 2,937
============  =======================  =======================

Six lanes come nearer 30,000, so LANES is 6 from commit 0585777. Both
values pass the tile testbench with identical costs, because the held-pixel
rule lets a sample read beats b-1 to b+1 whatever its step.

Placement at 943 ps (runs 1 and 2 of the table) met setup at SS with both
values: worst slack +10.7 ps with five lanes and +1.6 ps with six. The six
lane tile has less margin; its worst paths are in the second interpolation
stage and the position stage. The placed counts (21,721 and 29,217) include
one tie cell for each scan flop's scan input until the chains are stitched
(2,769 and 2,944).

The tile is smaller than the plan's 3,930 um2 of cells at 3,500 flops: the
window and reference slots came to about 1,900 flops, not 3,500.
