r21: scan order of the spare flops
==================================

Run r18 failed sign-off's equivalence check on 43 spare flops, the last flop of 43 clusters, and
the view check on ``scan_out[15]``, which the last spare flop of the cfg chain drove. These runs
were made in one trial build of the work tree, each from the floorplan to the final stage with
``make final THREADS=8``, and checked with the flow's reports, a netlist trace of every spare flop's
output and, for the last one, ``signoff run --only equiv,rtl`` and ``--only slack,electrical,clocks``.

Cause
-----

Tabulating r18's 272 spare flops by what their output feeds gave::

    flop0 to flop2, to the next spare flop, direct            204   all decided
    flop3, to another cluster's spare flop, direct             23   all decided
    flop3, to a scan output through the port buffer             1   decided
    flop3, to a functional flop, through buffers               20   all undecided
    flop3, to a functional flop, direct                        24   23 undecided

So a spare flop is left undecided when it feeds a functional flop's scan input, with or without
buffers between. The first three trials assumed that the buffers were the cause.

Trials
------

* The cluster's flops placed after the functional flop nearest to its clock gate: 34 of the links
  out of the clusters still took hold buffers at the clock stage. The spare gates hang from tree
  nets that carry no flops, and the flop nearest to the cluster is clocked from another branch.
* Placed before the nearest flop on the gate's own tree net, or under the fewest buffers below it:
  6 links took hold buffers, all from clusters whose gate net reaches other flops only through
  clock gates.
* The same, with the nets from spare flop outputs set dont_touch: the clock stage ended with two
  hold misses it could not repair (-5.0 and -4.4 ps at FF, ``spare_a6_flop3`` and
  ``spare_b7_flop3`` into walker flops clocked 36 ps later), and the table above showed that the
  links would still have failed the equivalence check.
* The spare flops appended after all functional flops of their clock, cluster after cluster along
  a short path from the last functional flop. They then fill the end of chain 14 and of the cfg
  chain. Every spare flop feeds another spare flop (262 directly, 8 through buffers) or a scan
  output (2), and none a functional flop::

    PASS  equiv        6 of 6 items passed, 104 s

  The flow's timing at the ECO stage was +18.1 ps of setup and +9.1 ps of hold at FF, and the
  lane network's peak density 72.4% (r18: 70.0%).

The view check's timer, stand-alone OpenSTA reading the netlist, finds no path from any spare flop.
Every input of a spare clock gate is constant there (enable held at 1 by the constraints' case
analysis, test enable at 0), so the timer takes the gate's conditional arcs, and the kit's Liberty
gives the enabled one for the falling clock edge only. The model, written in the layout tool with
the gate timed as open, times the scan outputs that spare flops drive. The view check now holds
those outputs to having no path in the block and an arc in the model, and leaves their slacks
uncompared. On r18's views it then passes with ``scan_out[15]`` listed as such, and it fails when
a functional scan output is put among them::

    FAIL timing ss scan outputs of spare flops: 2 ports (scan_out[0], scan_out[15]), slacks not
         compared: scan_out[0] has a path in the block

On the layout with the new order ``make check-views`` passed all 26 checks, with ``scan_out[14]``
and ``scan_out[15]`` as the scan outputs of spare flops, and ``signoff run --only equiv,rtl``
passed both checks. The release run r22 rebuilt the same layout: its final DEF and netlist are
the same byte for byte as this trial's.

The target check now fails a spare flop that feeds anything but another spare flop or a scan
output. On r18's final layout it fails, as it should::

    FAIL spare flop: spare_a3_flop3: QN reaches u_perm.u_lanes.ext_group[384]$_DFF_P_/SI, not just the next spare flop or a scan output
    FAIL spare flop: and 41 more of this kind
