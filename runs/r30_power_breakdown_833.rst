r30: where release 2.0's power goes at 833 ps
=============================================

This run is the baseline of release 2.1. It rebuilt the 2.0 layout from a clean checkout of commit
1f74e78, whose sources are those of the release commit b11e67e (the commits between them change
documents only), with ``make final THREADS=8``, and ran sign-off's power check on it alone
(``signoff run signoff/smu.toml --only power``). The check gave 78.014 mW, the figure of the record
run r28, so the rebuilt layout and its workload activity are those of 2.0. The tables come from
``scripts/power_breakdown.py`` on that check's instance table, its activity file and the final
netlist::

    python3 scripts/power_breakdown.py --instances OUT/power/instances.tsv \
        --activity OUT/activity/activity.tcl --netlist build/smu/final/smu.v --report OUT/report.json

The script now also sorts the registers without a clock gate by how they load. A register whose
own output reaches its D input within eight levels of logic (a hold multiplexer or a counter's
feedback) loads on a condition, and one without that path loads in every cycle by design. Either
counts as loading often where its output changes in 5% of cycles or more.

By kind of cell
---------------

Sign-off's 78.0 mW is the instances' 48.0 mW plus the 30.0 mW that the limits give the eight SRAMs.

======================  =======  ========  =======
Group                     Cells  Total mW    Share
======================  =======  ========  =======
SRAM macros                   8       1.2    2.6 %
registers                17,274      20.9   43.6 %
clock tree                1,683      13.4   27.8 %
clock gates                 120       0.1    0.3 %
hold buffers              2,797      0.04    0.1 %
other logic             107,931      12.3   25.7 %
======================  =======  ========  =======

By load condition
-----------------

9,757 of the 17,274 registers take their clock through buffers alone.

=====================  =====  ======  =========  ==================================================
Load condition         Count      mW  Mean load  Largest groups
=====================  =====  ======  =========  ==================================================
rare condition         6,444     9.1     0.02 %  ``u_hazard.pending`` 1,024,
                                                 ``u_hazard.forward_digest`` 992,
                                                 ``u_intake.queue_data`` 640,
                                                 ``u_nodeport.alloc_work`` 512
every cycle by design  1,024     1.5      0.1 %  ``u_intake.in_data`` 320,
                                                 ``u_nodeport.free_word_count`` 160,
                                                 ``fill_in_data`` and ``fill_write_str`` 128 each
often                  2,289     4.4     10.9 %  ``u_perm.u_lanes.ext_group`` 992,
                                                 ``int_diagonal`` 496, ``rest_rows`` 310
=====================  =====  ======  =========  ==================================================

The masks (``valid_mask``, ``dirty_mask``), the drained record, the result register, the fill
halves and the intake's slots are in the first group as well. ``drain_out`` counts there too,
because its load condition holds ``drain_ready``, while ``dirty_group_*``, ``free_*_count``,
``free_nodes`` and ``blocked_word`` are in the second. Among the registers behind a gate, the
sequencers' gates stood open in 95.3% and 98.1% of cycles while their 1,142 registers each changed
in under 1%, and drew 1.5 mW each for their registers.

A closed gate draws 0.41 uW (the spare clusters' ``ICGx1``, enable tied low), against about 1.4 uW
for the clock pin of a quiet register, so the gates' own cost does not limit the budget.

What was decided
----------------

The budget of release 2.1 rests on the first group: 9.1 mW of register power, with part of the
13.4 mW tree above it. The sequencers' inner groups come on top as margin. The lane network's
registers load often and lie inside the permutation core's fence, and keep their clocks.

Not checked
-----------

Load rates rest on per-pin activity, so they are a lower bound on the share of cycles in which a
group's select is high. Glitch power is not in sign-off's figures, and the SRAM figures rest on
typical-only views, so they are estimates.
