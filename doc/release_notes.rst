Release notes
=============

Release 1.1
-----------

Sweetgrass-SMU 1.1 is release 1.0 with the clock of every SRAM macro gated
by the macro's chip enable. Function, clock, outline, pins and targets are
those of 1.0, and the bench, its cases and the workload are unchanged. Power
at the sustained workload falls from 102.0 mW to 78.6 mW at TT, against the
goal of at most 88.0 mW. The release is the commit that sets ``VERSION`` to
1.1. Its figures come from run r14, ``make signoff SIGNOFF_ARGS=--record``
on a clean checkout of commit f28293b with an empty build folder, and the
release run is r15. Release 1.0 (commit a6dc53b) still builds from its own
checkout.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Run r13 shared out 1.0's power by kind of cell and by unit. Sign-off's
102.0 mW is the instances' 72.0 mW plus the 30 mW that the limits give the
eight SRAMs for IR analysis, which no change in the block moves. Of the
72.0 mW, the macros drew 25.3 mW, nearly all of it their clock pins' internal
power, which the Liberty views charge on every edge whether the macro is
enabled or not. The workload reads or writes each macro in under 1% of its
cycles.

Each SRAM wrapper now clocks its macro through a ``smu_clock_gate`` whose
enable is the macro's chip enable, with the test enable on ``scan_en``. The
macro keeps its memory and read data through the idle cycles, so nothing
changes at the ports or in any register. Placement puts each gate beside its
macro's clock pin, and the tree builder joins the gate's input early by the
delay behind it, so the macros are clocked within 16 ps of the registers'
mean latency (12 ps early to 16 ps late at the clock stage, against 2 to 15
ps late in 1.0). The clock gate check now also holds every SRAM gate closed
in each cycle without a read or write, and it failed on a copy of the RTL
with one stack gate held open. The review table's later changes list this as
LC7.

The SRAM gates alone bring the block under the goal, so the other items of
the breakdown were not taken in 1.1. They stay the next steps, in the order
the breakdown gives: the registers that load in under 5% of cycles and have
no gate (7,467 registers, 9.9 mW, plus their share of the tree's 15.7 mW),
the sequencer gates, which stand open in 95% of cycles while their registers
load in under 1%, datapath isolation in the S-box units and the lane network
(12.1 mW of logic in all), and the threshold flavours (1.3 mW of leakage at
TT in all).

Release 1.0
-----------

Sweetgrass-SMU 1.0 is the signed-off sparse Merkle state updater, a flat
ASAP7 block of 127,203 placed cells and eight SRAM macros on a
194.40 x 308.88 um die, closed at core_clk 1.125 GHz (889 ps) at SS,
0.63 V, 100 C. The release is the commit that sets ``VERSION`` to 1.0. Its
figures come from run r11, a clean checkout of commit 379ea06 built with an
empty build folder and eight threads by ``make signoff``. The release commit
changes only documents and the recorded figures, and the release run
(``make signoff SIGNOFF_ARGS=--release`` on a clean build of the release
commit a6dc53b) is run r12. It ended in SIGNOFF PASS with the release bars,
the lock and the record check passing, and it gave the same final layout as
run r11, byte for byte.

What is delivered
~~~~~~~~~~~~~~~~~

* The RTL (``rtl/``), frozen since run r07, with the specification, the
  interface, the review table and the integration notes (``doc/``).
* The reference model, the bench cases it writes and the self-checking
  testbench (``model/``, ``tests/``, ``tb/``).
* Constraints for the functional and scan shift modes (``constraints/``).
* The flow from synthesis to the merged GDS, with the routed ECO stage
  (``flow/``, ``tools/``), and the sign-off configuration (``signoff/``).
* The hand-off views, built by ``make handoff`` from the final layout and
  checked by ``make check-views``: GDS, LEF, the routed netlist with and
  without supplies, SPEF, timing models at SS and FF, the SDC of both modes,
  the pin lists and the scan chain description. The integration notes give
  each file.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ===================  ===============================
Item                                Target               Run r11
==================================  ===================  ===============================
Setup at SS, both modes, extracted  889 ps period        +21.8 ps, TNS 0
Hold, every corner, both modes      met                  +10.9 ps at FF
Starting utilization                46%                  45.9%, die 60,046 um^2
SLVT                                at most 28%          16.2% of placed cells
Lane network region                 75% peak, no         64.8% peak, no gcell over
                                    overflow
Static IR drop                      3% per rail          1.96% VSS, 1.82% VDD (estimate)
DRC and LVS                         clean                0 violations, 0 shorts, 0 opens
Walk step                           at most 4 cycles     4
Partial round                       at most 11 cycles    9
Cycles per node compression         at most 140          135.06
East pin order                      matches the list     matches (871 pins)
Coverage                            90%                  99.6% lines, 99.2% branches
Mutants                             26 of 30, 14 of 20   29 of 30, 20 of 20
Power at the workload               none                 102.0 mW at TT (estimate)
==================================  ===================  ===============================

What was run
~~~~~~~~~~~~

In run r11, ``make signoff`` rebuilt every stage from the committed files
and ran the whole sign-off in both modes at SS, TT and FF with extracted
parasitics, then the project's own checks on the same layout: the
four-state reset check on the RTL and the routed netlist, the random-start
runs of the bench, the clock gate check, the scan shift through all 16
chains, the floorplan, pin order and scan check, the target check, and the
check of the hand-off views. Sign-off ended in SIGNOFF PASS with 27 checks
passed. Its lock check had nothing to compare in that checkout, and the
record check was not applicable, since the run wrote the figures. The
release run r12 ran the same with the release bars and passed 29 checks,
the lock and the record check among them, and the own checks and the view
check passed again.

What was not run, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The platform's SRAM views are typical only. Timing through the macros
  carries a 10% derate on typical data, and the power and IR figures count
  the SRAMs at fixed figures (30 mW a block), so they are estimates.
* The IR figure rests on an assumed feed of the M9 straps from a 43.2 um bump
  array with 16 um pads, which the integration notes state as a requirement
  on the chip.
* Sign-off's DRC deck ran on 124 of the die's windows, and its
  comparison of the final netlist with the RTL rests 32 of 52,748 compare
  points on random cycles instead of a proof.
* The timing models were compared with the block at the slew and load of the
  constraints only, not over the rest of their tables.
* The chip-level timing, IR and DRC runs belong to chip integration.

Known weaknesses
~~~~~~~~~~~~~~~~

* An S-box unit's clock gate held open changes power only. Sign-off's
  mutant runs see only the ports, so they count it as a survivor, and the
  clock gate check catches it.
* Earlier revisions of the bench gave 135.0 to 136.8 cycles per compression
  in Verilator with unrelated edits to the bench text. This revision gives
  135.06 in every build tried, and the cause was not found.
* Of the 1,906 hold buffers, 1,165 sit at inputs whose minimum delay is 0 ps
  at the mean clock arrival; 45 are on scan shift paths.
* Setup at SS keeps 21.8 ps on the partial-round loop, which only another
  pipeline stage in the frozen RTL would deepen.
* The timing models read up to 9.4 ps less slack than the block on some
  AXI inputs, and the reset pins' arcs cannot carry the block's bound
  without clock latency.
