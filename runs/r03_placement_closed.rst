r03: placement and clock trees within the period
================================================

This run is ``make ci clock`` on a clean clone of commit d16fc63, with six threads. It followed r02
with changes on both sides of the context to lane network loop.

In the RTL the lane 1 to 15 sum now settles over three register stages while those lanes hold
still, the internal layer registers its diagonal terms from local context flops, lane 0 adds two
rows instead of three, and the external layer's input select and the S-box issue selects come from
registers set a cycle early. No stage was added to either round's path, so the bench still gives
135 cycles a compression (partial round 9, walk step 4). The node port's free count, the
sequencer's start condition, the write buffer's blocked check and the reset gating of the ready and
valid outputs were shortened as well.

In the layout the whole permutation core now has one exclusive region (90.2 x 167.6 um, 47.7%
filled by its own cells), created after the scan swap, because the swap rebuilds every flop and had
silently dropped about 4,400 of them from the old region's group. Placement ends with design and
setup repair, and the clock stage builds both trees to the same insertion delay (core_clk 416.5 ps,
cfg_clk 422.5 ps at SS, with 11 delay buffers on cfg_clk), reads the constraints again and repairs
setup at SS and hold at SS and FF. The reset pins were also moved to the ideal clock edge under
their one-period bound, since the mean-arrival input delay added the tree's latency to them
(-314 ps after the trees in a trial of the same flow).

=========================  =========  =========  =========
Figure                     r02 place  r03 place  r03 clock
=========================  =========  =========  =========
Setup WNS at SS, ps        -188.7     +26.4      +17.5
Setup TNS at SS, ns        -95.9      0          0
Hold WNS at SS, ps         +17.2      +19.4      +20.7
Hold WNS at FF, ps         not run    not run    +5.4
SLVT share of cells        12.5%      11.2%      11.6%
Cells                      120,706    123,675    129,269
Utilization                50%        50%        52%
=========================  =========  =========  =========

Synthesis gave 110,470 cells (16,982 registers) and met 889 ps by its own layout estimate with 2 ps
to spare. The core is 190.08 x 304.56 um at 46.0% starting utilization. The equivalence proof of the
placed netlist against the RTL passed, and so did the early sign-off of the placed design (lock not
judged in the clone, sdc, constrained, exceptions and taps) and the floorplan check. The worst paths
after the trees are the walker's writes into a structure SRAM (+17.5 ps) and the external layer's
second stage into the contexts (+21 ps)::

    17.5  u_walker.state[3] -> u_str1.u_macro/wd_in[67]
    21.3  u_perm.u_lanes.ext_group[144] -> u_perm.g_context[1].u_context.lanes[333]
    21.8  u_perm.g_issue[0].u_sbox.x[5] -> u_perm.g_issue[0].u_sbox.u_square.held[20]

The permutation region's peak placement density is 65.7% after the trees. The bins that hold any
lane network cell reach 84.8%, in one bin just outside the region's east edge that is mostly clock
buffers. Timing here is with ideal parasitics from placement, not extracted, and the shift mode and
the hold of the scan paths at FF after the trees were not judged by sign-off. About 3,000 hold
buffers went in at FF, most of them on scan paths.

``make scan-shift`` on the placed netlist of this run passed: 16 chains and 16,974 scan flops, chains
0 to 14 of 1,117 to 1,128 flops on core_clk and chain 15 of 65 flops on cfg_clk, each shifting its
pattern out after exactly its length with the polarity of its inversions::

    chain 14: 1117 flops, inverts 1, 1155 bits checked, 0 wrong, single one seen 1 times
    chain 15:   65 flops, inverts 1, 2207 bits checked, 0 wrong, single one seen 1 times
    SCAN PASS: 16 chains, 16974 flops
