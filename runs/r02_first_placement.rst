r02: first full-size placement
==============================

The first synthesis of the whole block, from the RTL of commit cc545f2 with the scoreboard as it
stood shortly after, gave 109,487 cells (16,042 registers, 14,509 um2). That is more than twice the
plan's estimate of 50,000 cells, which the sign-off size check still allows (1.5 times the limits'
100,000). The core came out at 187.92 x 302.40 um at 45.8% starting utilization, and placement,
scan stitching and repair gave 120,706 cells.

=====================  =======  ====================  =======
Unit                   Cells    Unit                  Cells
=====================  =======  ====================  =======
u_perm                 48,263   u_seq0, u_seq1        3,523, 3,894
u_nodeport             18,507   u_result              886
u_hazard               10,399   u_batch               765
u_walker               9,658    u_regs                287
u_intake               5,049    added by the layout   18,569
=====================  =======  ====================  =======

The node port and the scoreboard are large because the plan keeps the valid, dirty and two pending
masks of 512 bits in flops, each with its decoders and the allocator's priority search.

Placed timing at SS with ideal clocks missed by 188.7 ps (TNS -95.9 ns); hold was +17.2 ps. The
worst paths are in the permutation core, between each context's state registers and the lane
network, and both ways:

::

  -188.7    98  u_perm.g_context[0] -> u_perm.u_lanes   lanes[277] -> u_lanes.rest_pair[29]
  -181.2   478  u_perm.u_lanes -> u_perm.g_context[0]   int_done_context -> lanes[454]
  -147.7   103  u_perm -> u_perm.u_lanes                phase[3] -> ext_group[512]
  -145.6    31  u_perm -> u_perm.g_issue[1]             next_slot[3] -> u_sbox.x[25]
   -70.9     8  u_seq1 -> u_perm.g_context[1]           remaining[5] -> lanes[64]
   -62.4     4  u_nodeport -> u_nodeport                free_group_count[53] -> free_nodes[8]
   -49.5    25  u_nodeport -> u_dig_hi0                 drain_node_valid -> u_macro/wd_in[90]

The lane region (49 x 49 um in the centre) held the lane network alone, while the two contexts,
which exchange two 496-bit buses with it every round, were placed outside it. Synthesis had
estimated a miss of only 39 ps, so most of the loss is wire. The next steps were to shorten the
logic on both sides of the lane registers in the RTL and to place the contexts and S-box units with
the lane network. After the clock trees and repair this placement read -65 ps. The lane region's
peak density was 52% against the limit of 75%, and SLVT cells were 12.5% after placement.

Routing, the fast corner and shift-mode timing were not run.
