r01: sizing the permutation core
================================

The permutation core was synthesized alone at SS (889 ps less 27 ps of uncertainty, threshold
flavours mixed freely, port delays zero) for each allowed value of ``SBOX_UNITS``, and its unit
bench measured the rate with both contexts busy.

==========  ======  =========  ==========  ==============  =================================
N           Cells   Registers  Area, um2   Worst slack     Cycles a permutation, both busy
==========  ======  =========  ==========  ==============  =================================
1           35,624  2,873      4,177       +1 ps           188.0
2           46,554  3,442      5,350       +1 ps           128.9
3           54,599  4,033      6,365       +7 ps           120.8
==========  ======  =========  ==========  ==============  =================================

The goal of 140 cycles a compression rules out one unit, because one unit cannot serve both
contexts' full rounds and the rate falls to 188 cycles. Of the two sizes that meet the goal, two
units come nearest the planned cell count, so ``SBOX_UNITS`` stays at 2.

The first build missed 889 ps by 305 ps. The round-constant lookup moved to each context's own
flops, the external layer's input select and the lane 1 to 15 sum were taken a cycle early from the
S-box tag, and each lane of the external layer's second stage now sums its own eight rows. The
figures above are after those changes. Hold, placement and the fast corner were not run here.

The core alone is close to the whole block's planned 50,000 cells (the linear layers about 20,000,
each S-box unit about 6,600, each context about 2,500), although its area still fits the plan's
9,000 um2 of cells. The plan's cell estimate is low, see r02.
