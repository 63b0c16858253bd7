r45: drain register without its reset term, and nets routed in short pieces
===========================================================================

``make final THREADS=8`` on the sources of commit 2780dc7, in which ``drain_out`` has no reset term,
in an empty build folder (about 7 minutes to the merged GDS). The worst path from ``drain_ready``
now passes the OR of the load enable, its buffer tree and the AO32 of the multiplexer, and no gate
after it. The layout itself failed on other paths::

    route   setup_wns_ps -86.1   setup_tns_ps -499.1
    eco     setup_wns_ps -88.9   setup_tns_ps -502.0

    -88.9  u_str0.u_macro/rd_out[17] -> u_walker.word[17]$_DFFE_PP_/D
    -44.2  u_str0.u_macro/rd_out[12] -> u_walker.parent_word[12]$_DFFE_PP_/D
    -38.9  u_str0.u_macro/rd_out[12] -> u_nodeport.drain_record[268]$_DFFE_PP_/D

The global route of the same stage had none of these among its 20 worst paths, so the detailed
router made them. Counting the vias of every signal net of at most four sinks and over 100 um on the
routed database (1,869 nets) gave a median of 0.29 vias per micron and a 99th percentile of 1.08.
The read data nets of the structure SRAM 0 led the list::

    net       length    vias   vias per um
    _09837_   249.5 um  397    1.59        rd_out[17]
    _09832_   243.4 um  391    1.61        rd_out[12]
    _09825_   180.6 um   34    0.19        a neighbour routed normally

The ECO stage's repair, which works on the route stage's extracted wires, saw these paths at
-83.3 ps, could not repair them and left them as they were. This is the weakness of the west channel
that runs r37 and r43 met, now on the layout that matters.

Fix: after each detailed route, the flow rips up every net of at most four sinks over 100 um long
with more than three times the median vias per micron of such nets, and routes them again on the
rest of the routed design (commit 4cafd8e). Run r46 gives the result.
