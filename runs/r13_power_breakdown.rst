r13: where release 1.0's power goes
===================================

This record reads the power of release 1.0 the way sign-off computed it, to decide what release 1.1
changes. ``scripts/power_breakdown.py`` groups the per-instance table that sign-off's power check
wrote in run r12 (``power/instances.tsv``, TT, extracted parasitics, the workload's activity) and
joins it with that check's activity file and the final netlist. It sums sign-off's own figures and
computes no power of its own::

    python3 scripts/power_breakdown.py --instances build/signoff/smu/power/instances.tsv \
        --activity build/signoff/smu/activity/activity.tcl --netlist build/smu/final/smu.v \
        --report build/signoff/smu/report.json

Sign-off's 102.0 mW is the instances' 72.0 mW plus the 30.0 mW that the limits give the eight
SRAMs for IR analysis (4 mW per 256x128, 3 mW per 64x256). No change in the block moves that part,
so the tables share out the 72.0 mW. The instances' internal, switching and leakage figures add up
to sign-off's own, and every instance maps to a group and a unit.

By kind of cell
---------------

======================  =======  ========  =======
Group                     Cells  Total mW    Share
======================  =======  ========  =======
SRAM macros                   8      25.3   35.1 %
registers                 16978      19.5   27.1 %
clock tree                 1748      14.8   20.5 %
clock gates                  39       0.1    0.2 %
hold buffers               1906      0.01   0.02 %
other logic              106506      12.3   17.1 %
of which leakage                      1.3    1.8 %
======================  =======  ========  =======

Most of the block's own power is clock. Each macro draws 3.2 mW, nearly all of it the internal
power of its clock pin (about 1.35 pJ an edge, enabled or not), and an ungated register draws about
1.36 uW from its clock pin alone.

By unit
-------

==================================  =========  ===========  =============  ========  ========
Unit                                Registers  Register mW  Clock tree mW  Logic mW  Total mW
==================================  =========  ===========  =============  ========  ========
lane network (``u_perm.u_lanes``)        2051          3.8            5.7       0.9      10.4
S-box unit 0                              582          1.2            0.8       2.4       4.4
S-box unit 1                              582          0.9            0.4       2.0       3.3
contexts, each                            496          0.2            0.2       0.2       0.6
rest of the permutation core              289          0.5            0.3       3.2       4.0
node port                                3195          4.4            2.2       0.0       6.6
hazard scoreboard                        2129          2.8            1.5       0.0       4.4
update intake                            1615          2.0            1.2       0.0       3.2
sequencer 0 / 1                          1143          1.4        0.8/0.9       0.0   2.2/2.3
result, batch counters                    442          0.5            0.2       0.0       0.8
walker                                   2728          0.2            0.1       0.0       0.2
SRAMs, each of eight                        0          0.0            0.0       0.0       3.2
repair buffers and gates                    0          0.0            0.0       3.3       3.3
==================================  =========  ===========  =============  ========  ========

A clock tree buffer counts with the unit that holds most of the sinks below it. 341 buffers (3.7
mW) serve more than one unit, and the root buffers go to the unit with the most sinks.

SRAM duty
---------

==========  ===============  =======  =====  =====  ==========  ===
Macro       Cell             Enabled   Read  Write  Clock runs   mW
==========  ===============  =======  =====  =====  ==========  ===
u_dig_lo0   fakeram_256x128    0.8 %  0.4 %  0.4 %     100.0 %  3.2
u_dig_hi0   fakeram_256x128    0.8 %  0.4 %  0.4 %     100.0 %  3.2
u_dig_lo1   fakeram_256x128    0.8 %  0.3 %  0.5 %     100.0 %  3.2
u_dig_hi1   fakeram_256x128    0.8 %  0.3 %  0.5 %     100.0 %  3.2
u_str0      fakeram_256x128    0.5 %  0.4 %  0.1 %     100.0 %  3.2
u_str1      fakeram_256x128    0.6 %  0.5 %  0.1 %     100.0 %  3.2
u_stack0    fakeram7_64x256    0.7 %  0.3 %  0.3 %     100.0 %  3.2
u_stack1    fakeram7_64x256    0.7 %  0.4 %  0.4 %     100.0 %  3.2
==========  ===============  =======  =====  =====  ==========  ===

Enabled is the duty of ``ce_in``, write that of ``we_in``, and read their difference, since the node
port and the stack select drive ``we`` only together with ``ce``.

Clock gates
-----------

Open is the share of cycles in which a gate passes the clock. A register loads in a cycle when its
output changes, so a register that takes the value it already holds counts no load, and the largest
load rate of a gate's registers is only a lower bound on the share of cycles in which any of them
loads. Efficiency is that rate over the open share.

=======================  =========  ==========  ============  ==========  ===========
Gate                     Registers  Open        Largest load  Efficiency  Register mW
=======================  =========  ==========  ============  ==========  ===========
sequencer 0              1142       95.3 %      0.7 %         0.8 %       1.4
sequencer 1              1142       98.1 %      0.8 %         0.8 %       1.4
S-box unit 0             582        97.5 %      46.8 %        48.0 %      1.2
S-box unit 1             582        66.4 %      46.8 %        70.5 %      0.9
context lanes, 32 gates  31 each    11 to 12 %  5.7 to 6.1 %  about 50 %  0.0 each
register block           64         0.1 %       0.04 %        54.3 %      0.0
walker                   2702       3.3 %       3.3 %         99.1 %      0.1
=======================  =========  ==========  ============  ==========  ===========

The sequencer gates are open whenever a sequencer is outside IDLE, which is nearly all of the
workload, while their registers load in under 1% of cycles.

Registers without a clock gate
------------------------------

9,756 of the 16,978 registers take their clock through buffers only. They draw 14.1 mW without
their share of the tree, and 7,467 of them load in fewer than 5% of cycles and draw 9.9 mW. The
largest groups:

===============================  =====  ===  =========
Register                         Count   mW  Mean load
===============================  =====  ===  =========
``u_perm.u_lanes.ext_group``       992  2.0      6.5 %
``u_hazard.pending``              1024  1.4     0.00 %
``u_hazard.forward_digest``        992  1.3     0.00 %
``u_perm.u_lanes.int_diagonal``    496  0.8     14.4 %
``u_intake.queue_data``            640  0.8     0.02 %
``u_nodeport.alloc_work``          512  0.7     0.00 %
``u_nodeport.valid_mask``          512  0.7     0.00 %
``u_nodeport.dirty_mask``          512  0.7     0.00 %
``u_intake.slot_value``            496  0.6     0.01 %
``u_nodeport.drain_record``        384  0.5     0.03 %
===============================  =====  ===  =========

Order of the work
-----------------

The SRAM clocks come first. Their 25.3 mW is a third of what the block draws, and the macros are
used in under 1% of the cycles, so a clock gate at each macro takes nearly all of it away, about 24
mW, with no change to any register, and that alone brings the block under the 88.0 mW goal. The
registers come second: the masks, staging and forward buffers that load in under 5% of cycles draw
9.9 mW, plus much of the tree's 14.8 mW above them, and the sequencer gates stand open 95% of the
time. Datapath isolation comes third, since the other logic draws 12.3 mW and the S-box units, the
busiest part of it, work in most cycles of this workload. A change of threshold flavour comes last,
since leakage is 1.3 mW of the total at TT.

Not checked
-----------

The load rates rest on per-pin activity, so how the loads of one gate's registers overlap is not
known. Glitch power is not in sign-off's figures (its activity comes from a simulation without cell
delays), and the SRAM figures rest on typical-only Liberty views, so they are estimates.
