Integration notes
=================

The SMU is delivered as a flat hard block in ASAP7, placed eight times on the
chip, each instance with the DMA engine abutting its east edge. Everything the
chip sees at the block's ports is specified in the Sweetgrass-SMU interface.
This page gives what the chip must provide and check, and how the delivered
views were made and checked. Figures name the run that made them (records in
``runs/``).


Outline and pins
----------------

The outline was fixed at RTL freeze.

========================  ====================================================
Item                      Value
========================  ====================================================
Die                       194.40 x 308.88 um (60,046 um^2), long edge east
Core                      190.08 x 304.56 um, 2.16 um inside the die on every
                          side
Signal pins, east         871 pins on M4 and M6, x = 194.304 um, from
                          y = 306.54 um (``upd_valid``) down to y = 2.32 um
                          (``drain_done``)
Signal pins, north        150 pins on M5 at a pitch of 0.384 um, from
                          x = 83.964 um (``scan_out[15]``) to x = 141.180 um
                          (``irq``), with the clocks and resets in the middle
Supply pins               ``VDD`` and ``VSS`` on M9 only
Routing layers            signals on M2 to M7 inside the block, M8 and M9
                          for power only
========================  ====================================================

The east order is the DMA engine's port order, interface by interface from
north to south (update, result, fill, drain), and is kept as a source file,
``flow/smu/east_pins.txt``, one pin a line from north to south. The flow
places the pins from it, and the view check holds the routed pins, the LEF
and ``pins.txt`` to it. ``pins.txt`` lists every signal pin with its edge,
its place along the edge (east from north to south, north from west to
east), layer, direction and centre.

The block uses every layer up to M9 over its whole area, so the chip can
route no signal across it. The LEF blocks M1 to M8 over the die, and M9
between the supply straps.


Power
-----

The block's M9 straps are its supply pins: 35 for ``VDD`` and 35 for
``VSS``, each 1.6 um wide and running the full height of the die, every
5.4 um for each net with the two nets interleaved. The LEF gives each strap
as a pin shape over its whole length, so the chip's grid can land on it
anywhere. Below M9 the block has its own grid (M1 and M2 rails, straps on M5
to M8, the SRAMs strapped on M5).

The block's static IR drop was computed with the supply fed from bumps on a
43.2 um array over the block, ``VDD`` and ``VSS`` alternating, each bump
joining the M9 straps of its net under a 16 um pad. **This feed is a
requirement on the chip**: the chip's bumps (or its grid above M9) must feed
every M9 strap at least as densely, with no point of a strap farther from a
feed than on that array. Fed from fewer points the drop inside the block
rises, and the figures below no longer hold.

Static drop adds across the levels of the hierarchy, so the chip's limit is
shared out between them. The block takes 3% of the supply on each rail from
its M9 pins down to the cells, and the chip's grid from the bumps to the M9
pins must fit in the chip's total less that 3%.

=====================================  ===================================
Figure (run r33, TT, workload)         Value
=====================================  ===================================
Block power at the sustained workload  63.3 mW
Worst static drop, VDD                 2.67% (18.7 mV)
Worst static drop, VSS                 2.79% (19.5 mV)
=====================================  ===================================

Power comes from the routed netlist with its parasitics, switched by the
bench's sustained workload run at the signed-off period. The SRAMs are
counted at 4 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeram7_64x256`` (30 mW a block), because their views are typical only.
Both figures are therefore estimates. Each macro's clock is gated inside
the block by its chip enable, so the macros draw clock power only in the
cycles of their reads and writes, under 1% of the workload's cycles. The IR
analysis still counts every SRAM at its full figure. The worst drop of 2.1
lies at a row of clock buffers near (128, 235) um, so a chip grid that is
weaker there than the bump array above leaves less margin than the figures
show.


Clocks
------

``core_clk`` runs at 833 ps and ``cfg_clk`` at 1666 ps. ``cfg_clk`` is
``core_clk`` divided by 2 on the chip, and the two must come from the same
source with their rising edges aligned. The block times paths between them as
ordinary single-cycle paths, and it builds its two trees to the same mean
insertion delay at SS. In scan shift both pins run at 200 MHz (5.0 ns).

The rising edges of the two clocks must reach the block's pins within 30 ps
of each other. The chip must check this itself, because the timing models
hold no register-to-register path inside the block, so the chip's timing run
will not see a transfer between the clocks fail because of skew at the pins.
The block's constraints add the 30 ps to the uncertainty of every path
between the two clocks (setup 57 ps, hold 38 ps), so the block closes with
it.

The chip balances its own clock tree against the latency that the block
presents from each clock pin to its registers. The port budgets count from
the mean of that latency.

=========  ===========  ===========  ===========
Clock      SS           TT           FF
=========  ===========  ===========  ===========
core_clk   479.5 ps     338.3 ps     258.1 ps
cfg_clk    484.1 ps     331.8 ps     243.6 ps
=========  ===========  ===========  ===========

These are the mean latencies from the clock pin to the registers of the
current layout (sign-off's port register check, run r48), which is not
released. The released 2.1 views (run r33) give 462.6, 330.5 and 255.1 ps
for ``core_clk`` and 440.9, 303.5 and 223.7 ps for ``cfg_clk``. In run r48
sign-off reads the skew over all ``core_clk`` registers as 55.5 ps, and the
functional port registers lie within 21.3 ps of the mean at SS, 24.9 ps at
TT and 26.3 ps at FF.

Both clocks must run while their resets are asserted, because every reset in
the block acts on clock edges.


Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may change at any time
relative to the clocks. Each goes through two flops in its own domain, so both
assertion and release take effect two rising edges of that domain's clock
after the pin changes.

==============  ================================  ==============
Pin             Minimum time low                  At 1.2 GHz
==============  ================================  ==============
``core_rst_n``  4 rising edges of ``core_clk``    3.3 ns
``cfg_rst_n``   4 rising edges of ``cfg_clk``     6.7 ns
==============  ================================  ==============

A chip reset that holds both pins low together for at least 8 ``core_clk``
cycles meets both. The two may also be pulsed alone, in any order. What each
one clears is in the interface (section Resets). A core reset alone loses the
batch in progress, so the DMA must then refill the working set. The tester
holds both pins inactive in shift mode.

Inside the block each reset pin is bounded to one ``core_clk`` period from the
pin to its first synchronizer flop, with the tree's latency left out. A
Liberty model cannot express that bound, so the setup arcs of the two reset
pins in ``smu_ss.lib`` and ``smu_ff.lib`` subtract the clock latency and read
slack that the block does not have (up to 365 ps at SS in the views of
release 1.0). The chip should treat both pins as asynchronous, as the
synchronizers do, and not time them against the clocks.


Port budgets
------------

The block is timed with a ``BUFx2_ASAP7_75t_R`` driving every input and a
3 fF load on every output. The chip's side of each path must fit the external
delays below, which count from the mean clock arrival at the block's
registers.

===================================  =========  =======  =====================================
Ports                                Clock      Mode     Input and output delay
===================================  =========  =======  =====================================
``upd_``, ``res_``, ``fill_``,       core_clk   func     360 ps, which leaves about 430 ps
``drain_`` (east)                                        inside, so every east port is
                                                         registered at the edge
``s_axi_``, ``irq`` (north)          cfg_clk    func     890 ps, about 750 ps inside
``scan_en``, ``scan_in``,            both       func     40% of the period of the
``scan_out``                                             chain's clock (333 ps on
                                                         ``core_clk``, 666 ps on
                                                         ``cfg_clk``)
Every port                           both       shift    2.0 ns
===================================  =========  =======  =====================================

The minimum input and output delay is 0 ps at every port, so the block holds
its inputs itself. In run r33, 1,072 of its hold buffers sit at the inputs for
this. The chip launches and captures the AXI ports and ``irq`` on
``cfg_clk``. The east ports have no combinational path through the block.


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
* Results return in update order with no fixed latency. ``upd_ready`` may
  fall in any cycle, and ``fill_ready`` is high throughout LOAD.


Scan
----

The block is full scan with 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted while ``scan_en`` is high with both clocks at
200 MHz. ``scan_en`` must be low in functional mode. The reset synchronizers
are off the chains, so both reset pins are held inactive during shift.

In shift mode ``scan_en`` is timed as an input with the 2.0 ns budget of
every scan port, counted from the mean clock arrival at the registers. It
must therefore settle within 2.0 ns after a ``core_clk`` edge, which is at
least 3.0 ns before the next edge, the capture edge included, and it may
change right at an edge (a minimum delay of 0). Its worst setup path inside
the block takes 1.73 ns at SS on the layout of run r48 (``make
scan-enable``).

=========  ========  =====================  ======================
Chains     Clock     Flops a chain (r33)    Inversion, in to out
=========  ========  =====================  ======================
0 to 14    core_clk  1,147 to 1,148         odd length inverts
15         cfg_clk   71                     inverts
=========  ========  =====================  ======================

The spare flops are on the chains, at their ends: those of cluster
``regs`` end chain 15, and all others end chain 14. A full load or unload takes 1,148 shift cycles.
ASAP7's scan flop has only a QN output, so every flop inverts the data that
passes it, and the patterns must account for it. The chains are stitched in the order of the clock trees
(the flops of one leaf buffer together), so neighbours on a chain are not
always neighbours in the layout. ``scan_chains.txt`` gives each chain's pins,
clock, length and the inversion from the scan-in pin, and every flop in
shift order with its instance name and the inversion before and after it.
It is traced from the delivered netlist.


Hand-off views
--------------

``make handoff`` builds the final layout from a clean checkout and writes
every view to ``build/smu/views/``, and ``make signoff`` checks them. Every
view comes from the signed-off layout.

=======================  ==================================================
File                     Contents
=======================  ==================================================
``smu.gds``              Final layout, merged with the cells' and SRAMs'
                         layouts
``smu.lef``              Abstract: outline, signal pins with their layers,
                         supply straps on M9 as pins, obstructions
``smu_ss.lib``           Timing model at SS, 0.63 V, 100 C, functional mode
``smu_ff.lib``           Timing model at FF, 0.77 V, 0 C, functional mode
``smu.v``                Routed netlist with the scan chains stitched
``smu_physical.v``       The same with every cell and its supply connections
``smu.spef``             Parasitics of the routed block
``smu_func.sdc``         Constraints of the functional mode
``smu_shift.sdc``        Constraints of the scan shift mode
``pins.txt``             Every signal pin by edge and order
``east_pins.txt``        East pin order, one pin a line from north to south
``scan_chains.txt``      Scan chains in shift order, with inversions
``spare_cells.txt``      Spare cells with their places and clocks
``index.txt``            What was written, from which stage
=======================  ==================================================

Each timing model was written in a session of its own, with only its corner
loaded, from the functional constraints without the input driving cells. The
view check (``make check-views``, ``scripts/check_views.py``) holds the views
to the layout they came from:

* the LEF's pins, layers, edges and positions to the final DEF, the east
  order to ``east_pins.txt``, and every supply shape to M9;
* each timing model to the block's own timing of ``smu.v`` with
  ``smu.spef`` under the same port constraints, port by port at SS and FF:
  setup and hold at every input, clock to output at every output, and every
  pin's capacitance;
* the scan chain description to the chains of the scan shift simulation;
* the spare cell inventory to the final DEF.

The tolerance on the timing models is per arc: a model may read at most 2 ps
more slack than the block (a quarter of the 8 ps hold uncertainty, since an
optimistic model can hide a miss at the chip) and at most 15 ps less (under
one hold buffer at SS, and under 2% of the ``core_clk`` period). Pin
capacitance must agree within 0.005 fF. The arcs are compared at the slew
and load that the constraints give, not over the rest of their tables. In
run r33 the models read at most 0.44 ps more and 12.74 ps less slack than
the block. The largest pessimism is on hold at ``drain_ready`` at SS, and
on AXI inputs into the register block (setup at ``s_axi_bready``, 11.40 ps). The reset pins are left out of the
slack comparison (section Resets).

The SRAM views of the platform are typical only (0.7 V, 25 C), so every path
through a macro carries a 10% derate on typical data at both corners. Treat
the models' arcs that end at or start from a macro, and the power and IR
figures, as estimates.


Spare cells and metal-only changes
----------------------------------

From release 1.2 the block carries clusters of spare cells, placed so that
every functional register has one within 25 um, for fixes made in the metal
layers alone (75 clusters of 19 cells in run r33). The specification
describes them in sections Spare cells and Metal-only changes.
``spare_cells.txt`` lists every spare on a line of its own after a header
line, sorted by cluster and type.

================  ==========================================================
Column            Contents
================  ==========================================================
instance          Instance name, ``spare_<cluster>_<type><n>``
                  (``spare_d8_aoi0``)
type              ``gate`` (the clock gate), ``flop``, ``tiehi``,
                  ``tielo``, ``inv``, ``buf``, ``nand``, ``nor``, ``aoi``,
                  ``oai``, ``xor`` or ``ao``
cluster           Grid cluster ``a1`` to ``f9``, unit cluster (``regs``,
                  ``intake`` and so on) or fill cluster (``fill1`` and so on)
x, y              Lower-left corner in um
orientation       Orientation as in the DEF
clock             Clock port of a clock gate or flop (``core_clk`` or
                  ``cfg_clk``), ``-`` for every other cell
use               ``free``, or ``used`` by a metal-only change (``-`` for a
                  tie cell, which serves its whole cluster)
================  ==========================================================

``make handoff`` writes the inventory from the final layout, and
``make check-views`` holds it to the final DEF. Every spare must be listed
once, with the type, cluster, orientation and clock of the layout, and with
its lower-left corner within 0.001 um of the layout's.

A metal-only change is made by a layout script on the released database. The
script moves pins of the chosen spares and of the functional cells concerned
from net to net and routes the changed nets again, on V1 and M2 to M7 with
the vias between them only. It places, moves and resizes nothing. The change
is signed off with its own sign-off configuration, which includes the same
limits as the release, adds the [frozen] table given in the specification
(section Metal-only changes) with start on the released final DEF, and gives
the change's own targets. The frozen check then holds the change to the
release's cells and places, ports, pins and their order, outline and clock
tree, and to its V7, M8, V8 and M9. The pins and outline are those of the
release, so the chip's floorplan and the LEF stay as they were, while the
netlist, parasitics, timing models and GDS are delivered again.


Release 2.2 (not yet released)
------------------------------

The current layout carries the tree of release 2.2 and two corrections in
the RTL. It is not released, and its record run (run r48) misses one goal.
The LEF and pin lists equal 2.1's. The chip would see these changes:

* While ``drain_valid`` is low, ``drain_addr``, ``drain_beat`` and
  ``drain_data`` keep the last beat taken, and they read zero from a core
  reset on. In 2.1 they changed between beats.
* A CLEAR_STATS that meets a walk step leaves MAX_WALK_STEP at 0 or 4.
* In scan shift ``scan_en`` is timed, and it must settle within 2.0 ns of a
  ``core_clk`` edge (section Scan).
* The netlist, parasitics, timing models and GDS are new, and so are the
  latencies (section Clocks).


Release 2.1
-----------

Release 2.1 is release 2.0 at less power at the sustained workload, with 31
more clock gates on register groups that load rarely. Its function, clocks,
modes, outline, pins, pin order, supply straps and macros are those of 2.0,
and the LEF and pin lists equal 2.0's.

The chip sees these changes:

* The block draws 63.3 mW at the workload instead of 78.0 mW, and its worst
  static drop is 2.79% instead of 2.16% (section Power and IR drop).
* The netlist, parasitics, timing models and GDS are new, because the layout,
  its clock trees and its hold buffers were built again. Latencies and port
  timing must be taken from the 2.1 views (section Clocks).
* The spare cells are placed again, so a metal-only change made for 2.0
  does not apply to 2.1.
* A testbench that changes the block's inputs on the rising clock edge can
  race the new gated clocks in a two-state simulator (seen with the RTL in
  run r31). Stimulus should change away from that edge, as the block's own
  bench does.

The power, drop, latency, hold buffer, model and chain figures in these
notes come from run r33, the record sign-off of the 2.1 layout. Figures that
name an earlier run come from the layouts of releases 1.0 to 2.0.


Release 2.0
-----------

Release 2.0 is the block at the 1.2 GHz grade. ``core_clk`` runs at 833 ps
and ``cfg_clk`` at 1666 ps, still ``core_clk`` divided by 2 outside the
block with rising edges aligned, and the 30 ps limit on the skew between the
two pins stays. The block is closed at SS, 0.63 V, 100 C as before. Its
function is that of 1.3.

The chip sees these changes:

* ``smu_ss.lib`` and ``smu_ff.lib`` are timed at 833 ps, and the chip must
  time the block with these views, not with those of 1.3.
* Hold at the ports must be read from the new views, because the layout,
  its clock trees and its input hold buffers were built again.
* The outline, the pins, their layers and order, the supply straps and the
  eight macros are those of 1.3, so the chip keeps its floorplan. The LEF
  is unchanged up to the 0.001 um by which the view check lets a pin shape
  differ from the layout.
* IRQ_ENABLE and IRQ_STATUS bit 2 (FULL) is now ordinary logic, with the
  behaviour it had in 1.3 (Interface, section Interrupt).
* The spare cells are placed again by the rules of 1.2, so the 2.0 spares
  may stand in other places than those of 1.3. A metal-only change made for
  1.3 does not apply to 2.0.

Its figures came from run r28, the record sign-off of the 2.0 layout.

As in every earlier release, a read of IRQ_ENABLE or IRQ_STATUS taken before
a write's B response may return the value from before the write (Interface,
section Requests that meet).


Release 1.3
-----------

Release 1.3 was release 1.2 with FULL made as a metal-only change on 32 of
the 1.2 spare cells, which rewired 56 nets on V1 and M2 to M7 and kept the
LEF, the pins and the clock trees of 1.2. It builds from commit def0555. Its
release commit f09c491 runs the two sign-offs side by side, which ran out of
memory in run r25.
