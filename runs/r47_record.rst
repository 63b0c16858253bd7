r47: record sign-off of the drain register without its reset term
==================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 4333681, whose flow
and RTL are those of commit 9b52313, in a build folder of its own. The flow took about five minutes
and sign-off 101 minutes. The final DEF equals that of run r46 byte for byte, so this is the layout
whose timing and clocks run r46 checked, now with every check of sign-off. It ended in SIGNOFF OPEN,
with only the two tree goals open, each on its row of ``signoff/pending``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    OPEN  goals        11 of 13 items passed
            fail clock_skew_ns: 0.072037 (at most 0.06)
            fail port_skew_ns: 0.04441 (at most 0.025)
    SIGNOFF OPEN smu (not signed off): 26 passed; open: goals

The setup goal at SS, which failed in run r44 at +1.9 ps, passes at +10.8 ps. The lock check had
nothing to compare in a folder outside the project's checkout and stood N/A there, as in run r44.

================================  ==============  ==============
Figure                            r44             r47
================================  ==============  ==============
Setup WNS at SS, functional       +1.9 ps         +10.8 ps
Hold WNS at FF                    +6.9 ps         +10.6 ps
Clock skew, worst corner          60.7 ps         72.0 ps
Port register spread, shift       35.0 ps         44.4 ps
Hold buffers                      4,751           4,138
Power at the workload (TT)        57.68 mW        57.94 mW
Clock power                       4.88 mW         4.86 mW
Static IR drop, VDD / VSS         0.99 / 1.10%    1.11 / 1.02%
Cells placed                      133,445         133,928
DRC, shorts, open nets            0, 0, 0         0, 0, 0
================================  ==============  ==============

The worst slew is 262.4 ps at SS against 320 ps, and the worst IR node stands at a leaf buffer of
the S-box unit 0 group (7.74 mV on VDD). The equivalence of the final netlist with the RTL rests 19
of 52,780 compare points on 20,000 random cycles rather than a proof.

The own checks passed (four-state checks of RTL and netlist, random starts, the clock gate check,
scan shift through 16 chains and 17,262 flops, the floorplan check) except the target check, on the
hold buffers (4,138 against 3,000), and ``make`` exited 1 on that alone. The views and the view check
passed (26 checks), and the LEF and both pin lists equal those of run r46.
