r14: SRAM clock gates, clean build and recorded figures
=======================================================

Run r13 showed that the eight macros drew 25.3 mW of the instances' 72.0 mW in release 1.0, nearly
all of it on their clock pins, while the workload reads or writes each macro in under 1% of its
cycles. Commit 9f298c3 gates each macro's clock in its wrapper with the chip enable, and placement
puts the gate beside the macro's clock pin. This run is ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from a clean checkout of commit f28293b with an empty build folder, in a
folder beside the locked limits. The flow took 5 minutes and sign-off 92, and sign-off ended::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same layout had been built in a trial build from the same files, and its final DEF was the
same byte for byte.

Judged at the clock trees
-------------------------

``make stage-power STAGE=clock`` reads a clock-stage database at TT with the activity of a sign-off
run's workload. On release 1.0's clock stage it gave 72.2 mW for the instances (sign-off on the
final layout: 72.0 mW), and on this run's 48.7 mW (sign-off: 48.6 mW)::

    stage_power: clock.odb, 502511 pins annotated from activity.tcl
    Clock                6.94091e-03 8.84322e-03 6.90270e-07 1.57848e-02  32.4%
    Macro                1.75348e-04 8.62461e-06 1.03120e-03 1.21517e-03   2.5%
    Total                3.04939e-02 1.69750e-02 1.23992e-03 4.87089e-02 100.0%

At the clock stage the registers' mean arrival at SS (late, derated) was 453.3 ps, and the macros'
clock pins arrived between 441.3 and 469.2 ps, 12 ps early to 16 ps late. Release 1.0's clock
stage had them 2 to 15 ps late. The tree builder joins each gate's input early by the gate and the
buffer that it puts behind the gate.

Before and after
----------------

From sign-off (runs r12 and r14), ``scripts/power_breakdown.py`` and ``make hold-buffers``:

=====================================  ===============  ===============
Figure                                 1.0 (r12)        1.1 (r14)
=====================================  ===============  ===============
Power at the workload, TT              102.0 mW         78.6 mW
Instances (without the 30 mW for IR)   72.0 mW          48.6 mW
SRAM macros                            25.3 mW          1.2 mW
Registers                              19.5 mW          19.5 mW
Clock tree (buffers and wires)         14.8 mW          15.6 mW
Other logic                            12.3 mW          12.1 mW
Leakage                                1.3 mW           1.3 mW
SRAM clock runs, share of cycles       100%             0.5 to 0.8%
Workload energy                        15,588 nJ        12,007 nJ
Setup WNS at SS, both modes            +21.8 ps         +13.5 ps
Setup WNS at TT / FF                   +200.0/+267.2    +177.3/+235.6
Hold WNS at FF / TT / SS               +10.9/+16.7/     +10.9/+16.0/
                                       +29.8 ps         +31.3 ps
Clock latency at SS, core_clk          411.6 ps         428.9 ps
Clock skew at SS / clock-pin slew TT   53.4 / 29.2 ps   51.9 / 31.8 ps
Synthesized / placed cells             109,986/127,203  110,167/128,646
Cell area                              18,089 um^2      18,046 um^2
Clock tree buffers                     1,748            1,958
Hold buffers                           1,906            2,144
Wire length                            1,562,804 um     1,607,831 um
SLVT share                             16.2%            14.8%
Lane network peak density              64.8%            66.9%
Static drop, VSS / VDD                 1.96/1.82%       2.24/2.07%
=====================================  ===============  ===============

Hold buffers by class (r11 against r14): shift links 45 and 30, port inputs 1,165 and 1,239,
functional paths in one clock 418 and 635, across the clocks 153 and 142, SRAM inputs 125 and 98.

Only the SRAM figures moved by design. The RTL change touches only the wrappers, but the block is
synthesized flat, and the new netlist (181 cells more, eight of them the gates) places a little
differently. The clock tree builder then cut the leaves finer (1,740 leaf buffers against 1,564),
which costs 0.8 mW of tree power and moved hold buffers between classes. The worst setup path is
the same loop as in 1.0, from the lane network's external layer into a context lane, with its
capture clock 50 ps before its launch clock.

The worst static drop rose although the block draws less. The SRAMs' share of the IR analysis is
the fixed 30 mW, so the gates cannot lower it, and the worst point lies at a clock leaf buffer of
S-box unit 0 at (129.0, 232.2), where the cells within 10 um now draw 0.86 mW against 0.74 mW in
1.0. The drop there rose by the same share, and stays under the 3% limit.

The own checks failed
---------------------

The project's own checks stopped at the clock gate check::

    ERROR: tests/unit/gate_check.sv:57: clock gate smu_tb.dut.u_stack0.sram_gate_check passed an
    edge in a cycle without a read or write
           Time: 889  Scope: smu_tb.dut.u_stack0.sram_gate_check

The new SRAM gate check judged the first edge, before the core reset had set the chip enables.
The four-state simulator gives the gate's latch an unknown value there and lets the edge pass,
while the Verilator build, on which the check had been tried, has no unknown value. Commit b4e2616 judges only a
known low enable, and the check then passed on the RTL and still failed on a copy with both stack
gates held open (at the second clock edge, the first after reset). The checks after it (the four-state check
of the routed netlist, the scan shift, the floorplan and target checks) did not run in ``make
signoff``. Run by hand on the same layout, the target check failed::

    global-route overflow: 1 of 1 gcell markers in the lane network (76.2, 77.1) - (178.7, 201.0)
    FAIL lane overflow: 1 gcells over capacity, the first at (138.51, 151.05)

The repaired global route left one M2 gcell of the lane network a track over, and 1.0 had none.
Commit 19e2a13 spreads the cells within 2.7 um of such a gcell by a site more padding than the
lane network's and routes again. In a trial build of that commit, one round left no gcell over
capacity, and the routed ECO stage kept +8.3 ps of setup and +11.1 ps of hold at FF on the flow's
extraction. The trial also showed that a route that overflows nowhere writes the markers kept from
an earlier route into its report, so the flow now clears them first. The four-state check of the
routed netlist and the floorplan and scan check passed on this run's layout.

Equivalence with the 1.0 RTL
----------------------------

The change keeps every register of 1.0, but the new RTL cannot be proved equal to the 1.0 RTL by
the equivalence tool. It compares the macros at their pins as black boxes, and the macros' clock
pins differ between the two by design (a gated clock against core_clk). The two behave alike only
because a macro does nothing on an edge with its chip enable low and keeps its read data, which is
the macro's own behaviour, given by its model, not logic that the tool can see. The bench, the
gate-level simulations in sign-off and the sign-off equivalence of the netlist with the new RTL
cover it instead.
