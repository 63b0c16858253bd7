r32: spare clusters kept off the lane network (three trials)
============================================================

Before the spare clusters are placed again, the room search must keep them off the density bins
that the target check reads for the lane network (5.4 um bins on four grids offset by half a bin,
inside the permutation core's fence, holding a lane network cell), since a cluster lifts such a bin
about 10 points (runs r19 and r20). The step builds the set of those bins from the placed lane
cells right after global placement, and the search rejects every candidate block that overlaps one.
A unit or fill cluster that finds no other room within 16 um may stand in a lane bin, where the
search takes the emptiest place. The intake's and node port's unit clusters now stand at the
centre of their registers east of the fence. Each trial ran the whole flow, then the target check.

Trial A: release 2.0 RTL, lane bins rejected
--------------------------------------------

On the 2.0 RTL without the fallback, the flow stopped, since fill clusters deep in the lane network
found no room: on that global placement 79 registers lie more than 25 um from any place off the
lane bins (the worst 28.6 um at (132.3, 171.3) um). With the fallback, five fill clusters stood in
lane bins, and the layout failed on a bin that holds no spare at all::

    spares: 86435 candidate blocks rejected in lane network bins, 5 fill clusters placed in one
    lane network peak density 81.9% in 5.4 um bins at (135.43, 202.77) (at most 75%)

That bin held 63.7 points of other permutation core logic, 16.7 points of repair cells added from
the clock stage on, and one lane cell of 1.5 points, which makes it a lane bin. It held 59.9% after
placement and no lane cell in release 2.0.

Trial B: gated RTL, lane bins rejected
--------------------------------------

::

    spares: 88427 candidate blocks rejected in lane network bins, 5 clusters placed in one
    lane network peak density 78.0% in 5.4 um bins at (103.03, 119.88) (at most 75%)
    global-route overflow: 1 of 2 gcell markers in the lane network (at most 0)

Three clusters stood in the peak bin, grid cluster d4 and the two sequencers' unit clusters, whose
registers have nearly the same centroid. The bin held no lane cell at global placement, and lane
cells moved into it later.

Trial C: the bins next to lane bins rejected too
------------------------------------------------

The search also rejected the eight bins around each lane bin. The same three clusters found the
same pocket, and the peak rose to 79.9% in the same bin. Flow setup on the ECO database was +9.8
ps and hold at FF +9.1 ps.

Fix
---

Two clusters in one bin lift it twice, so a block now keeps a bin's width (5.4 um) from every
cluster placed before it, and the area of each cluster placed is added to the sums that the search
weighs, so that the next cluster prefers emptier places. The next run (r33) has both.

=========================  ==========  ===========  ===========  =====
Figure                     A (2.0)     B            C            r33
=========================  ==========  ===========  ===========  =====
Lane network peak          81.9%       78.0%        79.9%        68.0%
Lane gcells over capacity  0           1            0            0
Clusters in lane bins      5           5            4            6
Largest spare reach        22.8 um     22.8 um      23.1 um      22.7 um
=========================  ==========  ===========  ===========  =====

Trial A ran on a copy of the 2.0 sources at four threads. Sign-off was not run on any of the three.
