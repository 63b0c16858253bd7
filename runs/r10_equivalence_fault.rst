r10: clean build with a broken chain end (failed)
=================================================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 05c65f5
with an empty build folder. The flow gave the same final DEF and netlist as run r08, byte for byte.
Sign-off was stopped after its equivalence check failed::

    FAIL  equiv        5 of 6 items passed, 509 s
            fail registers: 39 of 16978 registers' next states differ from the synthesised netlist:
            u_nodeport.alloc_group_low[24], u_nodeport.alloc_index[13], u_nodeport.alloc_index[22],
            u_nodeport.alloc_index[4], u_nodeport.alloc_work[128] and 34 more

The lock, design, bench, placement and coverage checks had passed by then.

The registers that differed were fed through a few buffers that repair had put on the QN nets of
flops at the old ends of the chains, each driving both logic and the buffer toward a scan_out port.
When the clock stage linked the chains anew (run r08), it found the input to move by walking back
from the scan_out port through every buffer up to a flop, and so moved the shared buffer's input to
the new last flop of the chain. The logic behind that buffer then read another flop. The scan shift
simulation passed, because the chains themselves were right, and the flow's own equivalence proof
covers only the netlist after global placement, before the restitch.

The walk now stops at the first buffer whose output also drives other loads, and moves only the
pin beyond it (commit 379ea06). The clock stage of that commit from the same placement, checked by
``signoff run --only equiv,rtl``::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  rtl          7 of 7 items passed, 953 s

Run r11 repeats the clean build on the corrected commit.
