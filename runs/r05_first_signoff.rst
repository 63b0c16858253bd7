r05: first whole sign-off run
=============================

This run is ``signoff run signoff/smu.toml -j 8 --record`` on the layout of run r04 (commit
299f976), in both modes and at every corner with extracted parasitics. It took 73 minutes and up
to about 30 GB, and ended::

    SIGNOFF FAIL smu (not signed off): 24 passed; failed: structure, crossings, ir, lvs

Its figures are recorded in ``runs/signoff.csv``.

These checks passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, placement,
macros, grid, routing, drc, power, parasitics, corners, slack and electrical. Setup slack at SS is
+29 ps and hold slack +1.9 ps (the worst over both modes and corners), and the slew, capacitance and
fanout limits hold, including the scan_en tree that had broken them on an earlier trial. Antenna is
N/A, since the kit has no antenna rules. The power of the workload is 98.5 mW; it rests on the SRAM
macros' typical-only views and the limits' fixed macro figures, so it is an estimate.

Three checks failed::

    FAIL  structure  constant_output: s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
                     unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0] and 32 more
    FAIL  crossings  reset/core_rst_n: stage 1 of 2 (u_core_rst_sync.stage) must feed one
                     flip-flop of its own clock and nothing else, and feeds u_core_rst_sync.rst,
                     u_core_rst_sync.rst_copy[0], u_core_rst_sync.rst_copy[1] and 2 more
    FAIL  lvs        wells: 1511 n-wells reach no tap (fill every row)

and the IR analysis read a worst-case drop of 17.23% on VDD (0.579 V at a 0.7 V supply, average drop
79 mV) and 16.86% on VSS against the limit of 3%, worst at the bank-1 SRAM macros::

    FAIL  ir  drop/VDD: 17.226 % (at most 3), 121 mV at u_dig_hi1.u_macro (38.04, 44.064)
              drop/VSS: 16.856 % (at most 3), 118 mV at u_dig_lo1.u_macro (10.52, 44.064)

The structure items are the register map's own choices: every response is OKAY, and protection,
address bits 1:0 and write data above bit 8 are unused. They are now listed under ``[[allow]]`` with
that reason, and ``--only structure`` passes on the rebuilt layout.

The n-wells without a tap sat in rows under the half-density blockages of the permutation region's
strap columns: the filler placement honoured the blockages and left those rows open. The finish
stage now removes the placement blockages before the fillers go in (commit 9193a42), which added
59,621 fillers, and ``--only lvs,drc,routing`` on that rebuilt layout passed all three (lvs 7 of 7,
routing 5 of 5). The routing result and timing of the rebuilt layout equal r04's exactly.

The crossing failure is a real weakness. The ready and valid outputs are gated by copies of the core
reset synchronizer's second stage, all fed from stage 1, so a metastable stage 1 can let a copy
leave reset a cycle apart from the logic. It stays open in ``signoff/pending``. The fix is one output
stage behind both synchronizer stages for the reset and all its copies, which moves the reset
timing in the specification, the bench's monitor and the unit benches from two edges to three.

The IR drop is far over its limit. With the average drop already at 11%, the resistance is spread
over the whole grid rather than near a few feeds, so the straps from M5 to M8, their via arrays and
the macros' M5 strapping are too sparse for about 140 mA. It stays open in ``signoff/pending`` until the grid is redesigned.
