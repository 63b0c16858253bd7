r19 and r20: unit clusters by the unit's side of the floorplan (trials, not taken)
==================================================================================

In run r18 each control unit's spare cluster stands at the centroid of all of the unit's registers.
For the units that spread over the block this is not where the floorplan puts their control logic.
The intake's centroid, at (158.9, 116.9) um, and the node port's, at (138.5, 186.8) um, lie inside
the permutation core's fence, not by the east edge, and the scoreboard's lies in the middle of the
block, not by the SRAM strip. This trial took each unit's centroid over only its registers in one
part of the floorplan: west of the fence for the walker and the scoreboard, east of it for the
intake and the node port, north of it for the register block, and inside it for the sequencers and
the context control. The rest of the flow and the settings were those of r18. It was run from a copy
of the work tree to the final stage (``make final THREADS=8``), with the target check and ``make
hold-buffers`` on its layout. Sign-off was not run on it.

Every stage after the clusters placed differently, and the layout was worse on the targets that
matter here::

    spares: 69 clusters, 1311 cells, 16 of them added for registers beyond reach
    lane network peak density 87.1% in 5.4 um bins at (124.63, 125.55) (at most 75%)
    global-route overflow: 2 of 3 gcell markers in the lane network (76.2, 77.1) - (178.8, 203.2) (at most 0)
    targets check: FAIL (2 problems)

=====================================  ===============  ===============
Figure (flow's own timing)             r18              r19
=====================================  ===============  ===============
Clusters, of them fill                 68, 15           69, 16
Worst setup on the global route        -54.2 ps         -77.3 ps
Setup endpoints failing there          326              134
Hold buffers of the route stage        2,052            1,318
Setup WNS after the ECO                +3.0 ps          +9.4 ps
Hold WNS at FF after the ECO           +10.2 ps         +10.7 ps
Hold buffers, all / at SRAM inputs     3,386 / 239      3,574 / 850
Lane network peak density              70.0%            87.1%
Lane network gcells over capacity      0                2
=====================================  ===============  ===============

The peak bin at (124.63, 125.55) holds the whole cluster of the second sequencer. Counted over its
registers inside the fence alone, the sequencer's centroid moved from (89.0, 105.9) um, at the
fence's west side, to the middle of the lane network, and the room search found no emptier place
within its 8 um there. The 3 um^2 block took the bin to 86.8% at the one offset read here. Run r20
then kept the sequencers and the context control at the centroid of all their registers, as in r18,
and moved only the intake and node port clusters east of the fence and the walker and scoreboard
clusters west of it, to (179.8, 126.1), (185.3, 209.5), (44.8, 182.5) and (54.5, 139.3) um. It was
run and checked like r19::

    lane network peak density 75.0% in 5.4 um bins at (146.23, 120.15) (at most 75%)
    global-route overflow: 0 of 0 gcell markers in the lane network (76.2, 77.1) - (178.8, 201.0) (at most 0)
    targets check: FAIL (1 problems)

Its global route started at -92.1 ps with 488 failing endpoints, the route stage added 2,159 hold
buffers and the layout ended with 3,938 (ECO setup WNS +2.0 ps, hold at FF +11.0 ps). Three unit
clusters left the fence, and one fill cluster took a new place inside it at (92.3, 170.4) um. The
peak bin holds grid cluster e4, which stands at the same place in r18, where no bin of the lane
network passed 70.0%. So a cluster in the lane network leaves its bin some 10 points above its
neighbours, and whether that bin ends under the limit depends on how the cells around it settle,
which any change of a fixed block elsewhere alters. r18 is the best of the three draws. A room
search that keeps the clusters off the lane network's own bins would make this robust, and is the
first change to make before the spares are placed again. We did not run more layouts, because each
costs a whole layout and r18 meets every target. The intake's and node port's clusters therefore
stay at their centroids inside the fence, and the east column is served by the grid's column f and
five fill clusters along it. The release notes list this as a weakness.
