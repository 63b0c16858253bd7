Integration notes
=================

The SMU is delivered as a flat hard block in ASAP7, placed eight times on the
chip, each instance with the DMA engine abutting its east edge. The planned
outline is about 167 um wide and 267 um tall (Sweetgrass-SMU specification,
section Floorplan), and it is fixed at RTL freeze. Everything the chip sees at
the block's ports is specified in `Sweetgrass-SMU interface <interface.rst>`_.
This page lists what the chip must provide and check.


Hand-off views
--------------

``make views`` builds every view from a clean checkout and writes it to
``build/smu/views/``. The east pin order is a source file,
``flow/smu/east_pins.txt``, written from the module header by
``scripts/pin_order.py``, and the flow places the pins from it.

====================  ==================================================
File                  Contents
====================  ==================================================
``smu.gds``           Final layout
``smu.lef``           Abstract with outline, pins and routing obstructions
``smu_ss.lib``        Timing model at SS, 0.63 V, 100 C
``smu_ff.lib``        Timing model at FF, 0.77 V, 0 C
``smu.v``             Routed netlist with the scan chains stitched
``smu.spef``          Parasitics of the routed block
``smu_func.sdc``      Constraints of the functional mode
``smu_shift.sdc``     Constraints of the scan shift mode
``east_pins.txt``     East pin order, one pin a line from north to south
====================  ==================================================

The platform's SRAM Liberty views are typical only, so the block's timing
through its macros carries a 10% derate on typical data at both corners.
Treat the block's Liberty arcs that end at or start from a macro as
estimates in the same way.


Clocks
------

``core_clk`` runs at 889 ps and ``cfg_clk`` at 1778 ps. ``cfg_clk`` is
``core_clk`` divided by 2 on the chip, and the two must come from the same
source with their rising edges aligned. The block times paths between them as
ordinary single-cycle paths, and it builds its two trees to the same insertion
delay. In scan shift both pins run at 200 MHz (5.0 ns).

The rising edges of the two clocks must reach the block's pins within 30 ps
of each other. This is a limit that the chip must check, because the Liberty
views hold no register-to-register path inside the block, so the chip's timing
run will not see a transfer between the clocks fail because of skew at the
pins. The block's constraints add the 30 ps to the uncertainty of every path
between the two clocks (setup 57 ps, hold 38 ps), so the block closes with it.

Both clocks must run while their resets are asserted, because every reset in
the block acts on clock edges.


Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may be driven
asynchronously. Each goes through two flops in its own domain, so both
assertion and release take effect two rising edges of that domain's clock
after the pin changes.

==============  ================================  ==============
Pin             Minimum time low                  At 1.125 GHz
==============  ================================  ==============
``core_rst_n``  4 rising edges of ``core_clk``    3.6 ns
``cfg_rst_n``   4 rising edges of ``cfg_clk``     7.1 ns
==============  ================================  ==============

A chip reset that holds both pins low together for at least 8 ``core_clk``
cycles meets both. The two may also be pulsed alone, in any order. What each
one clears is in the interface (section Resets). A core reset alone loses the
batch in progress, so the DMA must then refill the working set. The tester
holds both pins inactive in shift mode.


Port budgets
------------

The block is timed with a ``BUFx2_ASAP7_75t_R`` driving every input and a
3 fF load on every output. The chip's side of each path must fit the external
delays below.

===================================  =========  =======  =====================================
Ports                                Clock      Mode     Input and output delay
===================================  =========  =======  =====================================
``upd_``, ``res_``, ``fill_``,       core_clk   func     360 ps, which leaves about 500 ps
``drain_`` (east)                                        inside, so every east port is
                                                         registered at the edge
``s_axi_``, ``irq`` (north)          cfg_clk    func     890 ps, about 860 ps inside
``scan_en``, ``scan_in``,            both       func     40% of the period
``scan_out``
Every port                           both       shift    2.0 ns
===================================  =========  =======  =====================================

The chip launches and captures the AXI ports and ``irq`` on ``cfg_clk``. The
east ports have no combinational path through the block.


DMA contract
------------

The DMA engine and the block share one protocol, given in the interface
(sections Stream transfers, Fill, Fill contract, Drain and Batch phases).
The points below matter most for the DMA design.

* The batch runs in phases that software starts through CTRL. Fill beats are
  accepted only in LOAD, updates only in RUN, and drain beats are sent only
  in DRAIN.
* ``drain_done`` is the only end-of-drain signal. ``drain_valid`` can be low
  between records while the block searches for the next dirty node, and such
  a gap is not the end. ``fill_ready`` rises only with ``drain_done``.
* Every fill and drain beat carries its beat number (0, 1, 2). After a core
  reset the block expects beat 0 and drops other beats, and the DMA must
  drop a drain record that did not reach beat 2.
* A stub in the working set always stands for a subtree whose top node is a
  branch. A sibling that is a leaf or an extension is filled as a real node.
  The block cannot check this, and a working set that breaks it gives wrong
  roots without an error.
* Results return in update order with no fixed latency, and every ready may
  fall at any cycle.

The east pin order follows the DMA engine's port list, interface by
interface from north to south (update, result, fill, drain), as written in
``east_pins.txt``. Pins are on M4 and M6.


Power
-----

VDD and VSS pins are on M9. The block's grid uses M1 and M2 rails and straps
on M5 to M9, and M8 and M9 carry only power, so no layer is left for chip
signals to cross the block. The chip's power grid must connect to the M9
pins with feed points at the chip's bump pitch, which is also where the
block's own IR analysis places its sources. The chip integration sets that
pitch. Until it does, the analysis assumes a 43.2 um array with VDD and VSS
bumps alternating, each with a 16 um pad that joins the M9 straps of its net
below it. The M9 straps are 1.6 um wide, every 5.4 um for each net.

Static IR drop adds across the levels of the hierarchy, so the chip's limit
is shared out between them. The block takes 3% of the supply on each rail
from its M9 pins down to the cells. The chip's grid, from the bumps to the
block's M9 pins, must stay within the chip's total limit less that 3%. For
IR the SRAMs are counted at 4 mW for each ``fakeram_256x128`` and 3 mW for
each ``fakeram7_64x256``, 30 mW a block. The block's total power at the
sustained workload is 101.6 mW at TT (run r07), with a worst static drop of
1.98% on VSS and 1.81% on VDD. Like every figure that rests on the
typical-only SRAM views, these are estimates.


Scan
----

The block is full scan with 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted while ``scan_en`` is high with both clocks at
200 MHz. Chains 0 to 14 hold ``core_clk`` flops and chain 15 the
``cfg_clk`` flops. The reset synchronizers are off the chains, so both reset
pins are held inactive during shift. ASAP7's scan flop has only a QN output,
so every chain inverts its data at each flop, and the patterns must account
for it. Chains 0 to 14 hold 1,127 or 1,128 flops and chain 15 holds 65, and
a shift takes 1,128 cycles. The order follows the clock trees (flops on one
leaf buffer together), so it is not a geometric order. The chain order and
lengths are those of the stitched netlist in the hand-off.
