r43: record sign-off after the drain, walk-step and scan_en changes
===================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the sources of commit 833b6f2 (the drain output
register, the walk step counter, ``scan_en`` timed in shift, the ECO stage's own congestion report),
in the working build folder, 100 minutes for sign-off. Later commits up to 25105dd changed documents,
unit benches and CI only. Sign-off ended in SIGNOFF FAIL with 26 checks passed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst load_slew39517/Y 0.3206 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst load_slew39517/Y 0.3206 ns (at most 0.32)
    FAIL  goals        10 of 13 items passed
            fail clock_skew_ns: 0.060663 (at most 0.06)
            fail port_skew_ns: 0.03497 (at most 0.025)
            fail setup_slack_func_SS_ns: 0.001907 (at least 0.005)
    SIGNOFF FAIL smu (not signed off): 26 passed; failed: electrical, goals

The layout is not r41's with two small changes. The new RTL synthesized to a different netlist
(111,700 cells against 111,725, and 17,250 scan flops against 17,282), and placement and the tree
came out differently from there. The figures that moved:

==========================================  ============  ============
Figure (sign-off unless named)              r41 / r40     r43
==========================================  ============  ============
Setup WNS at SS, functional                 +9.2 ps       +1.9 ps
Hold WNS at FF                              +7.7 ps       +6.9 ps
Skew over core_clk registers, worst         47.1 ps       60.7 ps
Port register spread, functional, SS        17.0 ps       25.8 ps
Port register spread, shift, SS             n/a           35.0 ps
Hold buffers (make hold-buffers)            2,886         4,751
Power at the workload, TT                   58.06 mW      57.68 mW
Clock power                                 5.01 mW       4.88 mW
Static IR drop, VSS / VDD                   1.08 / 1.12%  1.10 / 0.99%
Placed cells                                131,352       133,445
Timed endpoints                             71,978        89,073
==========================================  ============  ============

Causes, as far as the reports show them:

* Slew. ``load_slew39517``, a BUFx2 that the ECO stage's repair put on a data input net of the
  ``dig_hi0`` macro, drove it at 320.6 ps against 320 ps once the net was detailed-routed. The
  repair had held it under the limit with its 20% margin on the global route. The flow's own report
  of the ECO stage (``reports/eco/electrical.txt``) showed the same pin at 320.63 ps, and nothing
  acted on it.
* Setup. The worst path is now ``drain_ready`` to ``drain_out[95]``. With the drain register's reset
  ahead of its load condition, synthesis put a reset gate after the enable multiplexer. A rebuild
  with the reset inside the load condition routed the structure SRAM 0's read nets badly, the known
  weakness of the west channel (-141.5 ps from ``u_str0`` read data to the walker), and was dropped.
  A rebuild with a setup margin of 11 ps in the ECO stage's repair downsized lane network cells and
  left the flow's WNS at +5.2 ps instead of +7.1 ps, and was dropped too.
* Port register spread. Timing ``scan_en`` in shift makes every scan flop a register on a port path,
  16,916 of them, so in shift mode the figure is the tree's own spread about its mean. The goal was
  set for the functional port registers, and those lie 25.8 ps from the mean at SS.
* Skew and hold buffers. This tree comes out 60.7 ps wide, with its mean later than r41's (478.7 ps
  at SS against 470.1), and the ECO stage put in 4,751 hold buffers: 1,673 at port inputs, 2,021 on
  functional paths, 831 at SRAM inputs, and 57 at the drain outputs, which now pass an AND gate with
  the reset.

The clock latency report of the ECO database at SS (``scripts/clock_latency.tcl`` and
``scripts/clock_groups.py``, the flow's extraction with its derate) reads the tree as 63.1 ps wide.
The late end is the context lane groups that hang at the leaf level, as in run r39::

    u_perm.g_context[0].u_context.g_lane[9]    31 registers  545.3 to 547.4 ps
    u_perm.g_context[1].u_context.g_lane[9]    31 registers  542.8 to 544.6 ps
    u_seq1.g_group[3]                         257 registers  512.5 to 543.8 ps
    ungated registers                       3,340 registers  484.3 to 538.9 ps (mean 509.4)

so the ungated registers alone span 54.6 ps, and the earliest of them set the early end.

The own checks passed except the target check, on the hold buffers (4,751 against 3,000). The
views and the view check passed (26 checks; timing models within -9.84 and +0.57 ps of the block).
``runs/signoff.csv`` holds r43's figures.
