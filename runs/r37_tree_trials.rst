r37: trials of the core_clk tree
================================

Each trial took the 2.1 sources with a changed clock stage through the ECO stage
(``make eco THREADS=8``), in a build folder of its own, and was read with ``make clock-latency``
and ``make hold-buffers``. Skew here is over every core_clk register and spare flop, by the flow's
extraction (the r33 database reads 108.6 ps at SS this way, where sign-off read 97.8 ps). The
setup slack is the flow's own at the end of the ECO stage, which has read a few ps below sign-off's.

Bounds on the builder, abandoned at the clock stage
---------------------------------------------------

A skew bound of 30 ps with at most 40 um between tree cells made a tree of 22 levels with 758 to
803 ps of insertion delay. The builder warned that it kept 90 ps back for legalizing and routing
(CTS-0911), that it could not keep the distance (CTS-0945, cells up to 104 um apart), and that
routing might add 49.2 ps (CTS-0912). With the gates moved to their groups' centres as well it was
632 to 677 ps. Both were stopped. Opening the fence to other cells (an inclusive region) for the
build gave 1,182 buffers, 151.5 ps of skew and 101 ps of slew at a register, and was stopped too.
The builder's own repair of a routed tree, tried on the routed database of trial A, took its skew
from 99.1 to 89.8 ps and setup to -137 ps, and was not taken.

Trials
------

=====  ========================================  =======  ==============  ===========  =====  ========
Trial  Clock stage                               Buffers  Tree (SS)       Skew SS/FF   Hold   Setup
=====  ========================================  =======  ==============  ===========  =====  ========
2.1    stock build, fence in place               2,008    447.5-494.6     108.6/81.9   4,986  (+7.4)
A      fence lifted for the build                1,164    417.3-451.8     81.9/59.9    3,684  -109.7
B      A, gates moved to their groups' centres   1,229    470.1-506.2     91.6/85.7    6,261  +2.0
C      A, double-width rule on the tree          1,164    417.3-451.8     68.8/52.5    3,669  -64.2
D      C, sink clusters at most 15 um across     1,750    430.6-470.2     64.4/50.2    3,191  +0.9
E      C, gates held where placement put them    1,465    466.7-508.8     61.6/45.0    4,260  +4.1
F      E, sink clusters at most 15 um across     1,796    457.3-501.7     65.9/52.9    4,500  -194.5
=====  ========================================  =======  ==============  ===========  =====  ========

Lifting the fence for the build (A) put the leaf buffers among their registers: 390 of them
joined the fence's group afterwards, the tree needed 844 fewer buffers, and the skew after routing
fell by a quarter. The double-width rule on every level above the registers (C) took another 13
ps off, since the long nets of the gated branches then routed closer to their estimate.

Trials A, C and D let the builder move gates, and D left 17 gates of other units inside the fence,
which the specification does not allow. E holds those gates where placement put them, by their
enable logic, which gave the lowest skew but 1,069 more hold buffers than D. Smaller sink clusters
(D, F) gave more buffers and no gain once the gates were held. Moving the gates to the centres of
their groups (B) made the groups that straddle the fence worse, since the centre then lies in it
and the gate goes to the nearest edge.

The failing setup paths of A, C and F are the same kind: the structure SRAM 0's read data
(``u_str0.u_macro/rd_out``) runs 200 um south to the walker's read multiplexer at y = 27 um, and
the detailed router took some of these nets along x = 68 um in short pieces on M2 to M5 with many
vias, 532 to 582 ps of wire, where the global route had them met. The ECO stage's repair left them
as they were. The same nets met in 2.1, B, D and E. Buffering every net over 150 um in the clock
stage put 714 buffers in the lane network and left -91.6 ps there, so it was taken out again. This
is a weakness of the flow that any change near the west channel can bring back.

Trial E went on to the clock balance of run r38.
