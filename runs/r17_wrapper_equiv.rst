r17: SRAM wrappers of release 1.1 proved equal to release 1.0
==============================================================

Release 1.1 gates the clock of each SRAM macro in its wrapper with the macro's chip enable ``ce``,
through an ICGx1 cell whose test enable comes from ``scan_en``. The release's equivalence check
compared the macros as black boxes at their pins, and the clock pins differ by design, so the 1.1
RTL was never shown to do what the 1.0 RTL does (run record "r14: SRAM clock gates, clean build and
recorded figures", section "Equivalence with the 1.0 RTL", and the release notes, section "Release
1.1", "What was not run, or rests on estimates"). This run proves
each 1.1 wrapper equal to its 1.0 wrapper with the project's model of the macro in place of the
black box. The proof can then pass only if the gated clock works as the macro's enable.

What was run
------------

The run is ``make wrapper-equiv BUILD=/var/cache/smu/weq/smu THREADS=4`` on commit afb6a71, whose
RTL is that of release 1.1 (d74975c), with the new target. For each wrapper size the target takes
the 1.0 wrapper from commit a6dc53b, and the 1.1 wrapper and ``smu_clock_gate`` from ``rtl/``.
Both releases get the same model from ``rtl/models/``, which has not changed since 1.0, and a small
shim gives both wrappers the ports of 1.1. The macros' Liberty views are left out, so the models
are built as flops.

The equivalence checker takes only a gate netlist as the candidate. We therefore synthesize the
1.1 wrapper and prove that netlist against the RTL of 1.0 and against the RTL of 1.1, so the two
passes together make the two RTL versions equal. Each proof goes both ways (from any power-up of
one design the other can power up to match it), and the outputs count from the first clock edge.
Registers pair by behaviour, because no memory row has a reset. ``test_enable`` is held at 0 as in
functional mode. The clock gate is read as the library cell that it is, not taken on trust as an
enable.

Results
-------

Every proof passed, and the whole target took 120 s at 4 threads::

    wrapper-equiv 256x128: 1.1 netlist against release_1.0, exit 0 after 51 s
    wrapper-equiv 256x128: 1.1 netlist against release_1.1, exit 0 after 21 s
    wrapper-equiv 64x256: 1.1 netlist against release_1.0, exit 0 after 28 s
    wrapper-equiv 64x256: 1.1 netlist against release_1.1, exit 0 after 9 s

=========  ==============  ================  ==========================  ======
Wrapper    Proved against  Outputs compared  State bits, RTL / netlist   Result
=========  ==============  ================  ==========================  ======
256x128    1.0 RTL         128               32,896 / 32,897             equal
256x128    1.1 RTL         128               32,897 / 32,897             equal
64x256     1.0 RTL         256               16,640 / 16,641             equal
64x256     1.1 RTL         256               16,641 / 16,641             equal
=========  ==============  ================  ==========================  ======

The state bits are the memory rows and ``rd_out`` of the model, and in 1.1 also the gate's latch.
The netlists had 89,479 cells (256x128) and 45,151 cells (64x256).

Two more runs by hand on the 64x256 wrapper show what the proof rests on. A copy of the 1.1 wrapper
whose gate takes ``we`` in place of ``ce`` was found unequal to 1.0 in 38 s, on every bit of
``rdata`` and with the clock gate as the suspect, because a read then gets no clock edge. With
``test_enable`` left free instead of held at 0, the proof against 1.0 still passed (25 s). That is
expected, since the model ignores an edge with ``ce`` low, so a gate held open in test mode changes
nothing at the ports either.

RTL changes between the releases
--------------------------------

``git diff a6dc53b d74975c -- rtl`` lists three files, and the work tree's RTL is that of d74975c.

===========================  ===================================================================
File                         Change
===========================  ===================================================================
``rtl/smu.sv``               ``.test_enable (scan_en)`` on each of the eight wrappers
                             (``u_dig_lo0``, ``u_dig_hi0``, ``u_str0``, ``u_dig_lo1``,
                             ``u_dig_hi1``, ``u_str1``, ``u_stack0``, ``u_stack1``)
``rtl/smu_sram_256x128.sv``  input ``test_enable``, ``smu_clock_gate`` on ``ce``, macro clocked
                             by ``macro_clk``
``rtl/smu_sram_64x256.sv``   the same as the 256x128 wrapper
===========================  ===================================================================

The other changed lines of ``rtl/smu.sv`` only realign the existing connections. With white space
ignored its diff is the eight added lines and nothing else. ``rtl/smu_clock_gate.sv`` and both
models were already in release 1.0 and are unchanged.

What was not checked
--------------------

* The top level was compared as text only. Its layout netlist is proved against the 1.1 RTL by the
  block's own equivalence check.
* The proof holds for the project's model of each macro. That the macro keeps its memory and read
  data on an edge with ``ce`` low is what the model says, and this run does not check the model
  against the macro's views.
* The gate's timing and any pulse on the gated clock are left to the timing checks of sign-off.
  The checker's guard against such pulses is best effort.
* Test mode was covered only by the extra run on the 64x256 wrapper.
* The netlists were made for the proof and are not the block's netlist.
