r31: first gated netlist
========================

This trial took the RTL of commit d502846, with its 31 register group gates, through the whole flow
(``make final THREADS=8``) with the spare and flow settings of release 2.0, and judged it as the
review of the plan asks: power first, by sign-off's power check on its own netlist, whose workload
run gives its own activity (``signoff run signoff/smu.toml --only power``), then the setup of the new
enables at the clock stage (``make gate-enables GATES_STAGE=clock``, with ``scripts/gate_enable_slack.tcl``).

Power
-----

::

    figures: power_mw=63.656

========================  =========  =========
Figure (TT, workload)     r30 (2.0)  r31
========================  =========  =========
power_mw                  78.01      63.66
Instances                 48.0 mW    33.7 mW
Registers                 20.9 mW    9.1 mW
Clock tree                13.4 mW    10.5 mW
Clock gates               0.1 mW     0.2 mW
Other logic               12.3 mW    12.7 mW
========================  =========  =========

Every new gate stood open in under 1% of the workload's cycles. The busiest were the allocator's
(0.7%), the pending masks' (0.8% each) and the sequencers' inner groups (0.4% each, below the
sequencer gates that stand open in 95 and 98%). The other logic rose 0.4 mW, from the enable logic
and the gates' own trees. The goal of 70.0 mW is met with 6.3 mW to spare.

Enables and timing
------------------

At the clock stage the worst setup was +13.4 ps (2.0's trial layout had -30.5 ps there before
repair), and the worst new enable +44.2 ps at SS, on the forward digest gate of slot 1, entry 0.
On the ECO database with extracted wires the worst new enable had +41.4 ps. The flow's ECO stage
ended at +0.8 ps setup and +7.6 ps hold at FF, with the worst paths in the lane network's external
layer into the context lanes, as in 2.0.

Checks
------

Sign-off's lock, design and bench checks passed on the RTL, at 135.06 cycles a compression. The
clock gate check (``make gate-check``) passed on its four runs. With the node port's valid-mask
gate enable tied high in a copy of the RTL it failed on the workload run::

    %Error: gate_check.sv:94: Assertion failed in smu_tb.dut.u_nodeport.mask_gate_check.g_gate[5]:
      clock gate smu_tb.dut.u_nodeport.mask_gate_check.g_gate[5] passed an edge without a load of
      its register group

We also tried to prove the 2.0 netlist after global placement equal to this RTL, which would have
shown that every gated register loads as before. The equivalence run ended inconclusive after 2,506
s, with 772 registers that it could not pair, and the make target for it was taken out again. The
bench, the random starts and the clock gate check stand for that claim instead.

The node port's unit bench had not compiled since release 1.1 (the SRAM wrappers' clock gate was
missing from its file list). Once it compiled, it failed in the two-state simulator and passed in
the four-state one: its stimulus changed inputs on the rising edge, which raced the gated clocks of
the masks. The bench now drives on the falling edge and passes in both (commit a7d9016).

What failed
-----------

The target check failed on global-route overflow in the lane network::

    lane network peak density 66.4% in 5.4 um bins at (146.23, 122.58) (at most 75%)
    global-route overflow: 3 of 3 gcell markers in the lane network (76.3, 74.1) - (166.7, 206.4) (at most 0)

The three gcells lie at x = 104.9 um, y = 152.8 to 166.4 um, beside the grid spare cluster d5,
whose clock nets are among the overflowing nets. The spare clusters had not been placed again
under the new room search yet; that is the next run.
