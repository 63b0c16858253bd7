r48: the tree balanced by gate moves and leaf sizes
===================================================

On the layout of run r47 the skew over the core_clk registers was 72.0 ps at SS against the 60 ps
goal. The flow's own extraction of that layout (``make clock-latency``) read 73.4 ps and showed what
set it. The early end was the walker's ungated registers on leaves near the root, and the late end
a few groups whose gates the builder had hung a level too deep::

    u_seq1.g_group[2]        253 sinks  mean 548.9 ps  latest 558.9 ps  (SS)
    g_context[0] lanes 2/4/5  31 sinks  mean 547.7 to 550.2 ps
    spare gates              276 sinks  latest 558.6 ps
    core_clk ungated        3340 sinks  mean 510.6 ps  earliest 485.5 ps

The ungated tree alone spread from 485.5 to 539.2 ps, with leaves near the root about 20 ps early
and leaves at the far corners 25 ps late. The clock stage's estimate had the same late groups but a
spread of only 48.4 ps, so whatever balancing is done there must be checked on the routed wires.

Trials, each a flow run to the ECO stage on the sources of the run before:

=====  ===========================================================  =====  =====  ======
Trial  Change                                                       SS     FF     Setup
=====  ===========================================================  =====  =====  ======
r47    none                                                          73.4   58.8   +3.7
1      late gates raised a level while nearer the mean                66.0   55.4   +2.6
3      as 1, a raise kept only if the spread grows by 2 ps at most    72.6   57.4   +2.2
4      as 3, and every leaf sized towards the mean                    71.6   45.2  -14.8
5      as 3, gates' single buffers dropped, leaves outside 10 ps      58.6   56.0   +3.4
       sized with a setup check, sizing again in the ECO stage
6      as 5, SRAM gates keep their buffer                             61.4   56.9   +1.0
=====  ===========================================================  =====  =====  ======

Skew is the flow's figure in ps over all core_clk registers, setup its worst slack at SS in ps.
Trial 1 raised three spare gates onto the input net of one leaf, which made that leaf's other
branches 18 ps later. Trial 2 kept a raise only if the spread did not grow at all and rejected most
of them at the clock stage, since several groups end within a picosecond of the latest and one move
alone seldom lowers the spread. It was not taken further. Trial 4 sized the lane network's late
capture leaves to the mean and took the margin of its worst path. Trial 5's register skew excludes
the three SRAMs of bank 1, whose gates had lost their buffer and whose clock pins came 110 ps late
on the extracted wires. Trial 6 became commit 69255e9.

The record run, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of a commit on
top of 4333681 with the RTL, constraints and scripts of 69255e9, rebuilt trial 6 exactly (the same
clock and ECO log lines). Sign-off took 115 minutes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  goals        12 of 14 items passed
            fail pending/clock_skew_ns: nothing fails under the pending row smu:goals:clock_skew_ns: remove the row
            fail port_skew_ns: 0.031746 (at most 0.025)
    SIGNOFF FAIL smu (not signed off): 26 passed; failed: goals

The skew goal passed, at 55.5 ps, and the only failure besides the port register spread was its
own pending row, which is removed with this record. Every other check passed.

================================  ==============  ==============
Figure                            r47             r48
================================  ==============  ==============
Clock skew, worst corner          72.0 ps         55.5 ps
Port register spread, shift SS    44.4 ps         31.7 ps
Port register spread, functional  28.1 ps (FF)    26.3 ps (FF)
Setup WNS at SS, functional       +10.8 ps        +8.1 ps
Hold WNS at FF / TT / SS          +10.6 / +15.9   +5.2 / +12.5
                                  / +32.1 ps      / +27.4 ps
Clock pin slew at TT              31.8 ps         59.7 ps
Power at the workload (TT)        57.94 mW        57.82 mW
Clock power                       4.86 mW         4.71 mW
Static IR drop, VDD / VSS         1.11 / 1.02%    1.10 / 1.04%
Cells placed                      133,928         133,555
Hold buffers                      4,138           4,033
================================  ==============  ==============

The clock pins' slew at TT rose from 31.8 to 59.7 ps against sign-off's 60 ps, because leaves that
came early now drive their registers from BUFx3 where they had larger buffers. The check passes
with 0.3 ps to spare. The SRAM clock pins of bank 1 still come 40 to 42 ps after the registers'
mean at SS, since nothing brings a late SRAM gate earlier. The earliest port register in functional
mode is still ``u_batch.load_copy``, 26.3 ps before the mean at FF.
