Sweetgrass-SMU specification
============================

The SMU is one slice of the prover's state engine. The chip carries eight of
them, and each owns one key-range shard of the rollup state tree. A slice
keeps a batch's working set of trie nodes in eight SRAM macros, applies a
stream of key and value updates to it strictly in arrival order, and returns
the new root digest after every update. The DMA engine that abuts the east
edge fills the working set before a batch and drains the changed nodes after
it. The trie stores leaves and branches only and collapses single-child runs
into extension records. An insert splits a record, and a delete (all-zero
value) fuses one.

The block is hardened flat in ASAP7 and closed at ``core_clk`` = 833 ps
(1.2 GHz) at SS, 0.63 V, 100 C. We plan for about 50,000 placed cells plus
the eight macros. The ports, registers, update outcomes and reset behaviour
are specified in `Sweetgrass-SMU interface <interface.rst>`_. Chip-level
requirements are in `Integration notes <integration.rst>`_.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 44

   * - Unit
     - Module
     - Instance
     - Work
   * - Update intake
     - ``smu_intake``
     - ``u_intake``
     - East input registers, a two-entry skid buffer, hands updates to the
       two slots in arrival order, checks value lanes for 0x7fffffff
   * - Trie walker
     - ``smu_walker``
     - ``u_walker``
     - One walker for both slots, walking in arrival order. Four cycles a
       node: structure read, capture and hazard lookup, prefix compare, next
       index. Pushes one path stack entry for every node it passes, keeps the
       path's node indices in flops (65 x 9 bits a slot) and ends each walk
       with the structural commit (allocations, pointer changes, frees)
   * - Hazard scoreboard
     - ``smu_hazard``
     - ``u_hazard``
     - Pending mask of 512 bits for each slot, an age bit, and a small
       forward buffer for each slot
   * - Permutation core
     - ``smu_perm``, ``smu_sbox``, ``smu_mulmod``, ``smu_lanes``,
       ``smu_rc_rom``
     - ``u_perm``
     - Two contexts of 16 x 31-bit state, the issue arbiter, ``SBOX_UNITS``
       x^5 units, the shared lane network and the round-constant ROM
   * - Rehash and write-back sequencer
     - ``smu_seq``
     - ``u_seq0``, ``u_seq1``
     - One for each slot. Pops the path stack bottom-up, forms each 16-lane
       input, runs it on its slot's context, writes the digest back, and
       hands the root to the result stream in order
   * - Node port
     - ``smu_nodeport``
     - ``u_nodeport``
     - Fill and drain streams, batch phase, valid and dirty masks (512 bits
       each), free-node allocator. The drain output register has a
       one-entry skid (``drain_skid``) that loads on every push
   * - Registers
     - ``smu_regs``, ``smu_cfg_bridge``
     - ``u_regs``, ``u_bridge``
     - AXI4-Lite register block on ``cfg_clk`` and its core-side bridge
   * - Wrappers
     - ``smu_sram_256x128``, ``smu_sram_64x256``, ``smu_clock_gate``,
       ``smu_rst_sync``
     - one for each macro, gate and synchronizer
     - Every macro, clock gate and reset synchronizer stands behind one

An update goes through the block like this. The intake takes it from the east
port and gives it to a free slot. The walker reads the structure SRAM from the
root down, pushing each branch's sibling digest and side, or each
extension's bits and length, onto the slot's path stack. At the end of the
walk it commits the structural change and marks the nodes to be rehashed as
pending. The slot's sequencer then pops the stack, runs one permutation for
every node to be rehashed, writes each digest back, and passes the final root
digest to the result port. Two updates are in flight at once, one in each
slot, and their permutations interleave on the two contexts.


Data and hashing
----------------

A node record is 384 bits and moves on the east ports as three 128-bit beats:
digest lanes 0 to 3, digest lanes 4 to 7, and a structure word with type,
path length, path bits or key, and two child indices. The exact layout, the
key bit order and the 16 input lanes of each node type are in the interface
(sections Node records and beats, Keys and path bits, Hash inputs).

Hashing is Poseidon2 (Grassi, Khovratovich and Schofnegger, "Poseidon2: A
Faster Version of the Poseidon Hash Function") over the Mersenne-31 field.

=========================  ==========================================================
Parameter                  Value
=========================  ==========================================================
Field                      p = 2^31 - 1, canonical values 0 to p - 1 at every port
                           and in storage
Width                      16 lanes
S-box                      x^5
Rounds                     4 external, 14 internal, 4 external
External matrix M_E        circ(2 M4, M4, M4, M4) with
                           M4 = [[5,7,1,3],[4,6,1,1],[1,3,5,7],[1,1,4,6]]
                           as in the Poseidon2 paper
Internal matrix M_I        1 + diag(mu), so y_i = (sum of all x_j) + mu_i x_i
Digest                     Output lanes 0 to 7, no feed-forward
=========================  ==========================================================

The permutation applies M_E to the input, then 4 full rounds (round constant
added to every lane, x^5 on every lane, M_E), then 14 partial rounds (round
constant added to lane 0, x^5 on lane 0, M_I), then 4 more full rounds.

The round constants (``RC_FULL``, 8 x 16, and ``RC_PART``, 14) and the
diagonal ``mu`` come from the reference model. ``model/constants.py`` draws
them from SHAKE-128 over a fixed seed string and documents the procedure and
the checks. Every ``mu_i`` is +2^k or -2^k with k in 0 to 30, chosen so that
M_I is invertible and meets Poseidon2's conditions on the internal matrix.
This makes the internal layer rotations and additions. A multiplication by
2^k mod p is a 31-bit rotation, and a negation is a bitwise NOT, with 0
kept as 0 because NOT 0 is p, which is not canonical. ``model/write_consts.py``
writes the package ``rtl/smu_consts_pkg.sv`` (``P``, ``RC_FULL``,
``RC_PART``, ``MU_SHIFT``, ``MU_NEG``), which is committed with its generator
and never edited by hand.

In the permutation core every addition whose result must be canonical goes
through one function, ``add_mod`` in ``rtl/smu_perm_pkg.sv``. It is a
parallel-prefix adder modulo 2^31 - 1 with the end-around carry folded into
a cyclic Kogge-Stone tree. At each of the five levels bit i combines with the
group 1, 2, 4, 8 or 16 places below it, wrapping from bit 0 round to bit 30,
so after the last level every bit has its carry-in, including the carry that
leaves bit 30 and comes round again. No carry is fed back through a second
adder. The last level also adds one when the sum is 2^31 - 1 or more, which
maps a sum of exactly p to 0, and two all-ones inputs are caught separately
and give 0 as well. The result is therefore always canonical. For example,
add_mod(p - 1, 2) is 1 and add_mod(p - 1, 1) is 0. The carry-save trees
(``add3``) keep their values as redundant pairs, and add_mod resolves them at
the end of a stage.

The former add_mod was a carry-select adder (two 31-bit sums, a + b and
a + b + 1, and a select on the carry of the second). Synthesis built it as a
ripple chain of AOI21 and OAI21 cells, which was too slow at 833 ps
(section Timing budgets at 833 ps). ``tests/unit/run_add_mod.sh`` proves the
two forms equal for all 2^62 input pairs with SymbiYosys (abc pdr, and
smtbmc with z3), and the proof was seen to fail on a wrong adder.

A leaf hashes its full key, so its digest does not depend on its depth, and
a leaf moves up or down on an insert or delete without being rehashed. This
is also why extensions only ever sit above branches.


Update ordering and hazards
---------------------------

Two updates are in flight, and the younger one may read digests that the
older one has not written yet. The rules that keep every root bit-exact with
applying the updates one at a time form part of this specification and are
given in `Update ordering and hazards <ordering.rst>`__. In short, walks are
serial, so the younger update always walks the structure that the older one
has committed, and only the younger one ever waits. Every digest it reads
during its walk or commit is looked up in the older slot's pending mask, and
a pending one is taken from the older slot's write as it happens, never
reread from the SRAM. The sequencer never reads the structure SRAM, because
its path stack holds a copy of every record it needs. Roots leave in arrival
order. The Murphi models in ``model/murphi`` check these rules.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 20 16 36

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_dig_lo0``, ``u_dig_lo1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Node digest lanes 0 to 3, banks 0 and 1
   * - ``u_dig_hi0``, ``u_dig_hi1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Node digest lanes 4 to 7, banks 0 and 1
   * - ``u_str0``, ``u_str1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Node structure words, banks 0 and 1
   * - ``u_stack0``, ``u_stack1``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - Path stack of slot 0 and slot 1

The bank is node index bit 0 and the address inside a bank is index
[8:1], so the two slots' paths spread over both banks. A path stack entry is
a sibling digest and its side (249 bits) or an extension's bits and length
(71 bits). Every branch or extension on a path uses at least one of the 64
key bits, so a path has at most 64 entries and fits the 64-word stack.

Each macro is single-ported and has its own arbiter. During updates the
walker's structure read always wins, so a walk step never stretches. Each
sequencer writes its digests through a one-entry write buffer, which has a
whole compression of slack. Fill and drain use the macros only in LOAD and
DRAIN, when no update is in flight. A full working set is 1,533 beats, so a
fill or drain takes at least 1.3 us.

The platform ships LEF and Liberty views for both macros. The Liberty views
are typical only (0.7 V, 25 C, clock to output 218 ps, setup and hold
50 ps), so timing applies a 10% derate to the macros, and every power or IR
figure that rests on them is an estimate. For IR analysis each
``fakeram_256x128`` is taken as 4 mW and each ``fakeram7_64x256`` as 3 mW,
30 mW in all. The platform's simulation model of ``fakeram7_64x256`` is an
empty stub and that of ``fakeram_256x128`` ORs writes into the array, so
``rtl/models`` holds our own models of both. Every macro is instantiated as
``u_macro`` inside its wrapper.


Throughput and latency
----------------------

With N S-box units a full round takes ceil(16/N) issue cycles, 6 cycles in the
S-box (three chained two-stage multipliers) and 2 in the external layer. At
N = 2 that is 8 + 6 + 2 = 16 cycles, and the two contexts interleave exactly,
one issuing while the other's lanes are in flight. A partial round is bound by
lane 0 alone, which takes 1 cycle for the constant, 6 in the S-box and 2 in
the internal layer, 9 cycles in all, while the sum of lanes 1 to 15 is formed
during lane 0's S-box. One compression therefore takes

   2 (load) + 2 (initial M_E) + 8 x 16 + 14 x 9 + 2 (output) = 260 cycles,

and with both contexts busy the block completes one every 130 cycles.

A partial round's lane 0 has priority at S-box issue, and a full round's
issue may be split around it. Without that, lane 0 of one context could wait
up to 7 cycles behind the other context's 8-cycle issue, and the partial
round would take 16 cycles against its limit of 11.

A walk of D levels costs 4D cycles plus the commit, during which its slot's
context idles. At D = 16 an update runs 17 compressions, 4,420 context
cycles, so the walk costs about 2% and the rate becomes about 133 cycles. The
other context's full round can also stretch by a cycle when a lane 0 cuts
into its issue, and updates wait near the root, where their paths meet. We
expect 133 to 137 cycles a compression against the goal of 140. At D = 16
that is about 2,300 cycles (1.9 us) between results in steady state, and the
latency of one update without waits is about 4,500 cycles (3.7 us).

=====  ============  ==================  ===========================================
N      Full round    Compression alone   Per compression, two contexts
=====  ============  ==================  ===========================================
1      24            324                 about 190 (172 to 194 before walk overhead)
2      16            260                 about 133 (130 before walk overhead)
3      14            244                 about 125 (122 before walk overhead)
=====  ============  ==================  ===========================================

N = 1 does not halve to 162, because one unit cannot serve both contexts'
full rounds at once. While both contexts are in full rounds, each round takes
32 cycles instead of 24. If the contexts stay half a compression apart, each
one's partial rounds hide inside the other's full rounds and a compression
pair takes 344 cycles (172 each). In step, every full round is shared and the
pair takes 388 (194 each). Nothing holds the contexts apart, so we plan with
about 190.

The workload that measures the rate uses working sets of realistic depth
(paths of at least 14 levels, stubs as siblings), a mix of changes, inserts
and deletes, and no back-pressure from the east. The figure is the cycles
from the first accepted update to the last result, divided by the
compressions run.


Clocks, resets and scan
-----------------------

``core_clk`` (833 ps) and ``cfg_clk`` (1666 ps) enter at the centre of the
north edge. ``cfg_clk`` is ``core_clk`` divided by 2 outside the block, with
rising edges aligned. Both are created at their ports with the same origin,
so paths between them are timed as ordinary single-cycle paths at the
``core_clk`` period, and the two trees are built to the same insertion delay.
Setup uncertainty is 27 ps and hold uncertainty 8 ps. The SRAM clock pins
hang on the core register tree, not on a separate macro tree. The modes are
functional and scan shift, in which both clock pins run at 200 MHz (5.0 ns).
In shift mode every scan port, ``scan_en`` included, is timed with 2.0 ns
outside the block, and only the two resets are held by case analysis.

Timing alone does not make a transfer between the clocks safe. The core keeps
a cfg phase bit, sampled from a toggle flop in the cfg domain, so that it
holds an event (drain done, error) until a ``cfg_clk`` edge
has taken it, and acts once on a cfg strobe, which lasts two core cycles.
The core-side bridge (``u_bridge``) turns every AXI write to CTRL or
ROOT_INDEX into exactly one pulse in the core and tells the register block
when the core has taken it. The root index lives in the core, and the
register block only reads it, so a cfg reset cannot change it.

Each reset pin goes through ``smu_rst_sync``, two plain flops without
asynchronous clear, in its own domain (``u_core_rst_sync``,
``u_cfg_rst_sync``). Assertion and release are both synchronous, so an
assertion at any time reaches every flop of the domain on the same edge. All
other logic resets synchronously from the active-high output, so every
functional flop maps to a scan flop (no ASAP7 scan flop has an asynchronous
reset). Every ready and valid output is forced low while its domain's reset is
high, from the same second flop that resets the logic: the first flop feeds
only the second, so no flop of a domain can leave reset on another edge than
the rest. Every clock gate in front of flops ORs its domain's reset into its
enable, so that the reset reaches flops behind a closed gate. The minimum reset length of 4 rising
edges of the pin's own clock covers the two synchronizer stages, the gate's
latch opening in the low phase, and one clocked edge with reset high behind
every gate. The behaviour at the ports is in the interface (section Resets).

Clock gates are ``smu_clock_gate`` around ``ICGx1_ASAP7_75t_R``, with the
test enable on ``scan_en``. They cover each context's state, each sequencer,
the walker, each S-box unit, the register block, the clock pin of every
SRAM macro and, since release 2.1, 31 register groups that load rarely
(section Register group gates below).

A macro draws its clock pin's power on every edge, whether it is enabled or
not, and the macros are read or written in under 1% of the workload's cycles.
So each SRAM wrapper gates its macro's clock with the macro's chip enable, and
the macro sees an edge only in the cycles of its reads and writes. The read
data stays on the macro's outputs through the idle cycles, as before. These
gates take no reset, since a macro holds no state that a reset clears. The
flow places each one beside its macro's clock pin.

With ``scan_en`` low, an S-box unit's gate is open in a cycle exactly when a
lane is issued to the unit in that cycle or in one of the six cycles before,
or the core reset is high. A context lane's gate opens only for a load, a
write of the external or internal layer, an S-box result for that lane, or
reset. A sequencer's gate opens only outside IDLE, for a program or early
start, or for reset. So once every accepted update's result has been taken
and 64 core cycles have passed with no update accepted and no core reset,
every S-box, context and sequencer gate is closed. With ``scan_en`` low, an
SRAM gate is open in a cycle exactly when its macro's chip enable is high. The
clock gate check (``make gate-check``) holds the design to these two rules. A gate that stays
open changes power only, so no port shows it.

The design is full scan with 16 chains, declared in the RTL with
``scan_out`` tied low until stitching. Each chain stays inside one clock
domain, with the core flops on chains 0 to 14 and the cfg flops on chain 15.
The reset synchronizer flops are off the chains, and the tester holds both
reset pins inactive in shift mode. Flops are swapped to scan flops after the
floorplan and stitched by location after global placement, and ``scan_en``
gets its own buffer tree. ASAP7's scan flop has only a QN output, so every
chain inverts its data at each flop, and the test patterns must account for
it.

Once the clock trees are built, the chains are stitched again in the order of
the trees. We walk each clock tree depth first from its port, so all flops on
one leaf buffer follow each other, and at each fork the branch with the later
mean arrival comes first. The core flops in that order are cut into 15 chains
of equal length (1,145 or 1,146 flops in run r22, spare flops included), and
no chain ends on a flop that samples the other clock. A shift link then
shares its clock path with its neighbour up to the leaf buffer, except at the
few places where the walk moves from one branch to the next. Stitched by
location, neighbouring flops often hung on different clock gates, and the
skew and derate of the clock paths that they did not share took about 4,700
hold buffers (run r07, sorted in run r08).

Register group gates
~~~~~~~~~~~~~~~~~~~~

In release 2.0 about a third of the block's own power went into the clock
pins of registers that hold their value in nearly every cycle. Run r30 took
the 2.0 layout at its workload and sorted the 9,757 registers that had no
clock gate by how they load. A register whose output feeds back to its D
input through a hold multiplexer loads on a condition. One without that path
loads in every cycle by design and changes only when its source does.

=========================  =========  =======  ==========================
Load condition             Registers  mW       Largest groups
=========================  =========  =======  ==========================
rare condition (under 5%)  6,444      9.1      ``pending``,
                                               ``forward_digest``,
                                               ``queue_data``,
                                               ``alloc_work``
every cycle by design      1,024      1.5      ``in_data``,
                                               ``free_word_count``,
                                               ``fill_in_data``
often (5% or more)         2,289      4.4      the lane network's stages
=========================  =========  =======  ==========================

The figures are the registers' own power at TT. The clock tree above them
drew another 13.4 mW in all. A closed gate costs the internal power of its
clock pin, 0.41 uW for an ``ICGx1`` at 833 ps, so a gate pays for itself
with one register behind it. The cost that matters is timing: the gate's
enable must arrive a gate delay and a buffer ahead of the flops' clock, and
its setup is 64 to 71 ps at SS against 35 to 50 ps for a flop.

The budget of release 2.1 is 70.0 mW at the workload, 8.0 mW under 2.0's
78.0 mW. Gating the first group alone takes up to about 9 mW of register
power and part of the tree, so the goal rests on it, and the sequencers'
inner groups are margin. In the second group, the east input registers
(``in_data``, ``fill_in_*``) and ``fill_write_*`` load in every cycle so
that the port's valid stays off their enables, and they keep their clocks.
``drain_out`` keeps its own too, since ``drain_ready`` enters its load and
no same-cycle east ready may enter an enable. The
dirty group summaries and the free counts take a registered copy of their
source's load condition. ``blocked_word`` (64 registers) and the lane
network's stages keep their clocks. No gate goes inside the permutation
core's fence, and no enable takes a same-cycle east ready or lies on the
walk step or the partial-round loop.

Every gate follows three rules:

* The enable is the group's load condition, the select of its hold
  multiplexer in the RTL, ORed with the core reset, so a reset reaches
  registers behind a closed gate.
* ``scan_en`` opens the gate in shift.
* With ``scan_en`` low, the gate passes an edge only in a cycle in which the
  load condition or the core reset is high. The clock gate check
  (``make gate-check``) holds every gate below to this rule on the bench's
  runs, and also requires every gate to pass an edge in each cycle of a
  reset. The rule is one-sided, because a group can load without changing
  (a delete writes zeros over zeros), and a gate that misses a load changes
  values, which the bench sees.

A register behind a gate still has its hold multiplexer, so it holds and
loads exactly as in 2.0 in every cycle. Only the registered copies have a
new select in the RTL. The dirty group summaries and each stage of the free
counts now load only in the cycle after the stage before them has loaded,
which gives the same values from the end of the reset on, because the reset
opens every stage for at least four edges.

=====================================  =========  ====================================================
Gate (instance)                        Registers  Load condition
=====================================  =========  ====================================================
``u_hazard.g_pending[s]``              512 each   a write grant of slot s, or a mark or clear of slot s
``u_hazard.g_forward_slot[s]``         248 each   the older slot writes the node that entry e of slot
``.g_forward_entry[e]``                           s waits for
``u_intake.g_queue[0]``                322        a pop, or a push into the head entry
``u_intake.g_queue[1]``                322        a push into the second entry
``u_intake.g_slot[s]``                 322 each   slot s takes the head of the queue
``u_nodeport.g_fill_half[h]``          137, 128   a fill beat 0 (h = 0) or 1 (h = 1)
``u_nodeport.u_valid_gate``            512        a fill write, a node operation or the drain's clear
``u_nodeport.u_dirty_gate``            512        a free, a dirty merge, a drain read or the clear
``u_nodeport.u_dirty_group_gate``      96         the dirty mask loaded in the cycle before
``u_nodeport.u_alloc_gate``            644        a valid-mask change or an allocator step 0 to 2
``u_nodeport.u_drain_record_gate``     384        a drain capture, or a drain read of a node that is
                                                  not valid
``u_nodeport.u_drain_skid_gate``       139        a drain push
``u_nodeport.g_free_stage[n]``         160, 32,   the stage before loaded in the cycle before (the
                                       10         valid mask for n = 0)
``u_seq*.g_group[0]``                  350 each   a program taken, or the extension's digest taken
``u_seq*.g_group[1]``                  248 each   the running digest cleared, resolved or replaced
``u_seq*.g_group[2]``                  253 each   a path stack record arrives
``u_seq*.g_group[3]``                  257 each   a digest enters the write buffer
``u_result.u_clock_gate``              264        a result taken into the output register
``u_batch.u_result_count_gate``        96         a result sent, or the statistics cleared
=====================================  =========  ====================================================

The 31 gates hold 8,634 registers. The sequencer groups sit below the
sequencer's own gate, which stays open through an update while they load a
few times in it. Enable setup was judged at the clock stage (run r31), where
the worst new gate had +44.2 ps at SS. On the released layout's ECO database
with extracted wires the worst is the running digest gate of sequencer 1, at
+29.2 ps (run r33, ``make gate-enables GATES_STAGE=eco``), and sign-off
times every gate's enable with the rest.

Clock tree
~~~~~~~~~~

The core_clk tree has three kinds of sinks. The 3,340 ungated registers,
2,289 of them in the lane network, take an edge in every cycle, so any
buffer in front of them costs power all the time. Of the 77 functional gates
on core_clk, 69 hold 13,577 registers and eight the SRAM clock pins, and 75
spare gates hold 296 spare flops. The target latency is the ungated
registers' mean, and delay goes only onto gated branches that come early,
above their gate, where one cell serves the whole group.

The release 2.1 tree missed that in two ways (run r35). The permutation
core's fence is exclusive, and the tree's cells join no group, so every leaf
buffer of a register inside the fence was legalized to the fence's edge.
That made a row of leaves along its top edge, the worst IR node of 2.1, and
nets of up to 105 um from gates on its west edge to leaves by the east edge.
Those nets routed 40 to 50 ps later than the tree builder had estimated, so
the groups that spread over the block (sequencer groups, forward entries,
intake slots) came out late, and they take most of the hold buffers.

The tree is therefore built like this (``flow/smu/clock.tcl`` and
``flow/smu/eco.tcl``):

* Gates outside the fence stay where placement put them, by their enable
  logic. The fence is lifted for the build, so leaf buffers stand among
  their registers, and made again afterwards, when the tree's cells inside
  it join its group. No gate is copied, and the clock stage stops if the
  number of gates changes.
* Every level above the registers gets the double-width rule. The long nets
  of the gated branches then route closer to their estimate.
* The builder gets no skew bound and no sink cluster diameter. A 30 ps
  bound made a tree of 22 levels and 758 to 803 ps, and 15 um clusters gave
  more buffers and no gain once the gates were held (run r37).
* After the build, a gate whose group comes later than the ungated mean
  takes its clock from the input of the buffer above it, a level up in the
  same branch, while that brings the group nearer the mean at SS and at FF.
  The new load makes that buffer's other branches later, so a move stays
  only if the spread of all register arrivals grows by 2 ps at most. On the
  2.2 layout this lifted lanes 2 and 5 of both contexts, sequencer 1's
  group 2 and three spare gates (run r48).
* A spare gate drives its four flops itself, without the one buffer that
  the builder puts below it, when that brings the group nearer the mean.
  SRAM gates keep theirs: the estimate does not see the wire to the
  macro's clock pin, and without the buffer that pin came 110 ps late on
  the extracted wires (run r48).
* A leaf buffer whose registers lie more than 10 ps from the ungated mean
  at SS takes the size, from BUFx3 to BUFx12, that brings them nearest the
  mean at SS and FF together. This is done on the estimate in the clock
  stage and again on the extracted wires in the ECO stage, where a new size
  keeps the wires and their extraction. A size stays only if the setup
  slack at the leaf's registers stays above the stage's margin, or no worse
  than before. Without that check the lane network's capture leaves, which
  come late, were sized to the mean, and its worst path went from +2.6 to
  -14.8 ps in the flow (run r48).
* In the ECO stage, on the extracted wires, each gate's group is measured at
  SS and FF. A group that comes earlier than the ungated mean gets BUFx2
  cells in front of its gate, as many as keep it no later than that mean at
  either corner. An SRAM gate is treated the same way, so no macro clock
  pin comes early by half a cell or more. Nothing brings a late one
  earlier: on the layout of run r48 the three SRAMs of bank 1 are clocked
  40 to 42 ps after the registers' mean at SS (the flow's extraction,
  ``make clock-latency``), against the 16 ps held since 1.1.
  Ungated leaves a whole cell early get one cell too (below).

A BUFx2 cell in the cfg_clk loop takes 25.1 ps at SS and 10.9 ps at FF, a
ratio of 0.43, where the tree's mean latency scales by 0.54. For the one
cell that a group gets, that is under 3 ps at FF. On the layout of run r48
four gates get one cell each: the free list's stage 1 and three spare gates.
These groups move later by at most the lead they had, and every gate enable
keeps more than +15 ps at SS (+34.6 ps at the worst, ``make gate-enables
GATES_STAGE=eco``).

The earliest registers of all were on five ungated leaves, and east input
registers among them came 30 ps before the mean at SS, over the 25 ps that
port registers may lie from it (run r40). So the ECO stage also gives an
ungated leaf one cell in front of its buffer when the leaf is a whole cell
ahead of the ungated mean at both corners. This departs from delay on gated
branches alone. Five leaves qualified in run r41, where their five cells
drew about 0.01 mW. Since the leaves are sized first, none qualifies on the
layout of run r48.

The cfg_clk loop runs in the clock stage after the tree, and the ECO stage
adds cells at the head of its chain if the core delay has left the cfg_clk
registers a step or more ahead. On the layout of run r48 they lead by
16.3 ps at SS, so one is added.

Hold is repaired with 5 ps in hand at the clock stage and in the ECO stage,
on the extracted wires. On the global routes in between, the margin is just
under 0 (-0.5 ps). At exactly 0 the repair also pads every end that meets
hold narrowly, for coupling that sign-off does not model, which cost 2,211
buffers in release 2.1.

On the layout of run r48 the registers that set the skew (55.5 ps at SS)
are the walker's ungated registers near the root, 23.7 ps before the mean,
and the late leaves of intake slot 0, 31.7 ps after it, with the context
group of lane 4 close behind. Because ``scan_en`` is timed in shift mode,
every scan flop counts as a port register there, and that 31.7 ps is the
port register spread of shift mode.


Floorplan
---------

The plan's estimate was 50,000 cells with a quarter of them flops, or about
9,000 um^2 of cells. Trial synthesis gave about 110,000 cells (17,000
registers) and about 15,000 um^2 once the flops are swapped for scan flops
(run r03). The macros add 6 x 16.72 x 84.0 + 2 x 33.25 x 46.8 = 11,539 um^2.
At the starting utilization of 46% (cells and macros over the core) the core
is then about 26,600 / 0.46 = 57,900 um^2, which at 1.6:1 with the long edge
east is about 190 um wide and 305 um tall. At RTL freeze the outline was
fixed at 190.08 x 304.56 um from the frozen netlist's 15,011.3 um^2 of cells
and 11,539.1 um^2 of macros, 45.9% (run r07), and the die adds 2.16 um on
each side (194.40 x 308.88 um).

::

               north edge, M5: clocks, resets, s_axi_, irq, scan_
   +---------------------+--------------------------+---------------+
   | bank 0              | walker, hazard           | intake        |  upd_
   | dig_lo0 dig_hi0     |                          |               |
   | str0                |                          |               |  res_
   +---------------------+  permutation core region | result buffer |
   | stack0 (pins east)  |  (contexts, S-box units, |               |
   | stack1 (pins east)  |   lane network)          | node port     |  fill_
   +---------------------+                          |               |
   | bank 1              |  sequencers              |               |
   | dig_lo1 dig_hi1     |                          |               |  drain_
   | str1                |                          |               |
   +---------------------+--------------------------+---------------+
        about 77 um              about 113 um for centre and east column

All eight macros stand in a strip along the west edge, flush with the core
edge, which leaves the centre to the lane network. Bank 0 is at the north end
of the strip, bank 1 at the south end, and the two path stacks stand one
above the other between them. The column is then 84 + 46.8 + 46.8 + 84 =
261.6 um of the 305 um height, which leaves about 43 um for the halos between
the macros and at the ends. The plan's 267 um core would have left under 2 um
a halo in this arrangement, so the plan put the stacks side by side, facing
each other across a 10.8 um channel. With the measured core that channel was
the worse choice: its two ends were the only way out for the stacks' 1,042
signal pins, and global routing overflowed at its mouth (see the review
table, LC2). Both stacks now face their pins east toward the sequencers. In a
bank the two digest macros face each other across their own 10.8 um channel,
and the structure macro stands back to back with the upper-lane digest macro,
its pins facing east toward the logic. The strip is about 77 um wide.

Every macro pin lies on the macro's west edge, on M4, so each macro is either
unflipped or mirrored about the vertical axis, never rotated. A macro faces
its pins toward the logic or toward a channel it shares with a facing macro,
with room beside its pins for the one or two hold buffers that an input
needs at the fast corner.

The whole permutation core (both contexts, the S-box units and the lane
network) gets an exclusive placement region in the centre, because every
linear-layer output depends on all 16 lanes and two 496-bit state buses pass
between the contexts and the lane network every round. With the contexts
outside the region that loop crossed the block and missed the period by
about 190 ps (run r02). The region is sized for the core's own cells at
about 45% fill and must be created after the scan swap, since the swap
rebuilds every flop. Inside it every lane network cell keeps one free site on
each side, and the M5 power-strap columns carry half-density placement
blockages, because the grid's via stacks there take M2 and M4 tracks and the
packed lane network overflowed M2 on those columns in global routing. One
free site was not enough in the middle of the lane network, where 1 to 4
gcells stayed a track over after the repairs (runs r04 and r06), so each lane
network cell now keeps two. The
walker and scoreboard sit to the north of it and the sequencers beside it.
The east column holds the intake, the result buffer and the node port, and
every east port register sits within a few microns of its pin.

The 871 east pins (update, result, fill and drain streams) are placed on M4
and M6 in the DMA neighbour's port order, from north to south in the order of
the interface's port table, from a written pin list. They stand 0.35 um
apart and alternate between the layers, so each layer has one pin every
0.70 um, far coarser than the 0.048 um (M4) and 0.064 um (M6) track pitches.
The 150 north pins (AXI4-Lite, interrupt, scan, clocks and resets) are on M5
at a 0.384 um pitch near the centre of the edge, with the clocks and resets
in the middle.

The power grid has rails on M1 and M2 and straps on M5 to M9, joined by via
arrays whose cut pitches pass the design rules. The core's straps are 0.12 um
wide every 10.8 um on M5, 0.288 um every 10.8 um on M6 and 0.544 um every
10.8 um on M7. M8 and M9 carry only power, so their straps are 1.6 um wide
every 5.4 um for each net, which covers 59% of both layers. The macros are
strapped over on M5 every 2.7 um, down to their M4 supply shapes. The VDD and
VSS pins are on M9.

Static IR drop is computed with feeds on M9 at the chip's bump pitch, not
along every strap, because that is where the chip's grid delivers current.
The chip integration sets that pitch. Until it does, we assume a square bump
array of 43.2 um pitch over the block, with VDD and VSS bumps alternating, so
each rail is fed about every 61 um, and a pad 16 um wide under each bump
that joins every M9 strap of its net below it. The feed points are spaced
3.2 um apart along those straps, and every IR result rests on this
assumption. The first grid had M8 and M9 straps only every 43.2 um, and the
spread of each bump's current over them alone cost more than the 3% budget
(17.2% in run r05, see the review table, LC3). Signals route on M2 to M7.


Spare cells
~~~~~~~~~~~

The layout carries clusters of spare cells, first added in release 1.2. A
fault found after the base layers are made can often be fixed with a few
gates, and with spares already placed near every register such a fix needs
new masks for the metal layers only (section Metal-only changes). The flow
makes the clusters after global placement, by the rules below, in every
build.

A cluster takes two rows and is 6.37 um wide. The flop row holds one clock
gate and the four scan flops behind it, and the gate row holds the tie cells
and the logic gates. That is 19 cells and about 3.0 um^2.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 40

   * - Type
     - Cell
     - Count
     - Inputs as made
   * - ``gate``
     - ``ICGx1_ASAP7_75t_R``
     - 1
     - CLK on ``core_clk`` (``cfg_clk`` in cluster ``regs``), ENA on the
       low net, SE on ``scan_en``
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 4
     - CLK on the clock gate's output, D on the low net, SE on ``scan_en``,
       SI and QN on a scan chain
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - None. They drive the cluster's high and low nets.
   * - ``inv``, ``buf``
     - ``INVx2_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - 2 each
     - Low
   * - ``nand``, ``nor``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - NAND low, NOR high
   * - ``aoi``, ``oai``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - AOI low, OAI high
   * - ``xor``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - Low
   * - ``ao``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - Low

The mix follows the fixes we expect to need late: a missing or wrong term in
an enable, a ready or a select, a flipped polarity, and now and then a state
bit or a one-cycle delay. NAND, NOR, AOI22 and OAI22 build most small terms,
the inverters and buffers fix polarity and drive, and the XOR serves a
compare or a toggle. The AO22, with one of the inverters on its select, is a
2:1 select. The four flops behind their own clock gate give a few bits of
state, with an enable if needed. All spares are RVT, the flavour with the
lowest leakage of the three, so the spares do not add to the SLVT share
either. They are x1 and x2 because the kit's fractional drives are kept out
of the design.

A spare helps only if it stands near the logic to be fixed, so every
functional register must have a cluster centre within 25 um. A point is at
most half the diagonal away from the centre of the rectangle it lies in, so
a grid cell of up to 25 x sqrt 2 = 35.4 um on a side is covered by a cluster
at its centre. The core then takes ceil(190.08 / 35.4) = 6 columns and
ceil(304.56 / 35.4) = 9 rows, a pitch of 31.68 x 33.84 um, and every point
of a grid cell is within 23.2 um of its centre. The grid sites are named a1
to f9, with the column letter from west to east and the row number from
south to north.

We expect most late fixes in control logic, so each control unit gets one
more cluster at the centroid of its registers. The intake and the node port
spread over the block, and their control logic lies by the east edge, so
since release 2.1 their clusters take the centroid of their registers east
of the permutation core's fence.

======================  ===========================================  ============
Cluster                 Registers of                                 Clock
======================  ===========================================  ============
``regs``                register block (``u_regs``)                  ``cfg_clk``
``intake``              update intake (``u_intake``)                 ``core_clk``
``nodeport``            node port, fill and drain (``u_nodeport``)   ``core_clk``
``walker``              trie walker (``u_walker``)                   ``core_clk``
``hazard``              hazard scoreboard (``u_hazard``)             ``core_clk``
``seq0``, ``seq1``      sequencers (``u_seq0``, ``u_seq1``)          ``core_clk``
``context``             context control (``u_perm.g_context*``)      ``core_clk``
======================  ===========================================  ============

For each site the flow looks for a free block of two rows on the row grid.
The block must be clear of fixed cells (taps, and the macros with their
1.08 um halos) and of placement blockages (the soft blockages on the macros'
pin sides and the half-density strap columns in the lane region), and it
must stand wholly inside or wholly outside the permutation core's fence.
Within 8 um of the site in each direction, or 16 um if that finds nothing,
the block goes where the placed cells within 2.7 um around it take the least
area, with a price on the distance from the site. The cells it covers move
aside at the next legalization. The nine grid sites a1, a2, a5, a8, a9, b1,
b2, b8 and b9 lie in the macro strip and find no room.

A cluster adds about 10 points to the 5.4 um bin it stands in, and the lane
network's peak bin has little room under its 75% limit (74.5% in release
2.0). So the search rejects every block that overlaps a bin of the target
check's four grids that holds a lane network cell, and, since lane cells
still move after this step, the bins next to such a bin as well. It also
keeps each block a bin's width (5.4 um) from every cluster placed before it,
and counts the area of each cluster placed, so that two clusters never share
a bin. If a site finds nothing that way, the search tries again with only
the lane bins themselves rejected. A grid site that still finds no room is
left to the fill clusters, while a unit or fill cluster then takes the
emptiest place within 16 um, lane bins included. Registers deep in the lane
network are farther than 25 um from any place off its bins (79 of them on
the 2.0 placement, run r32), so without that last step the reach could not
be met. In run r33 the grid sites d5 and e4, in the middle of the lane
network, found no room, and six clusters stand in lane bins.

Once every site has been tried, each functional register farther than 23 um
from every cluster centre gets a fill cluster at its own place (``fill1``,
``fill2`` and so on), one at a time, until no register is left that far
away. The 2 um under the reach leave room for registers that move in
legalization and repair, and the target check holds the final layout to
25 um.

============================================  ==========================================
Figure (run r33)                              Value
============================================  ==========================================
Clusters                                      75 (43 grid, 8 unit, 24 fill)
Clusters in a lane bin                        6 (``context``, ``seq0``, ``seq1``, 3 fill)
Spare cells                                   1,425 (226.4 um^2)
Share of the standard-cell area               1.21%
Largest distance, register to cluster centre  22.7 um (``u_nodeport.drain_record[229]`` to ``a4``)
============================================  ==========================================

A spare is named ``spare_<cluster>_<type><n>`` with n counted from 0
(``spare_d8_flop3``), and the nets of a cluster are
``spare_<cluster>_high``, ``spare_<cluster>_low`` and
``spare_<cluster>_clock`` (the gated clock).

The logic gates have their inputs tied and their outputs open. NOR and OAI
inputs are on the cluster's high net and all other inputs on its low net, so
that the series transistors of each gate are off. Each cluster has its own tie
cells, and they drive that cluster's spares and nothing else.

The clock gate is made with CLK already on its clock, so the tree builder
builds it into the tree like any other gate. With ENA on the low net it
stays closed in functional mode, and ``scan_en`` opens it in shift. The flops
are stitched into the chains by location at placement. When the chains are
stitched again in the order of the clock trees, the spare flops go at the end
of the order, cluster after cluster along a short path from the last
functional flop, so that they fill the end of the last core chain and of the
cfg chain. No functional flop then takes its scan input from a spare flop.
Sign-off's equivalence check cannot decide a spare flop that feeds a
functional flop's scan input, and it left 43 of the 44 such flops of run r18
undecided, while every spare flop that fed another spare flop or a scan
output was decided (Design review, section Spare cell review, SR7). The four flops of cluster
``regs`` are on the cfg chain (chain 15), since a ``core_clk`` flop cannot
capture an AXI input in time (Design review, section Spare cell review,
SR5). All other spare flops are on the core chains, which the stitch keeps
equal. The cfg chain holds 69 flops.

All spares are placed fixed. The logic gates and tie cells are also set
dont_touch, after the global connect has joined their supplies, so repair,
the threshold swap and the hold ECO never move, resize or use them. The
flops and clock gates are not dont_touch, because the stitch connects their
scan inputs and the tree builder their clock pins (Design review, section
Spare cell review, SR1). The ECO stage locks, and
later releases, only the cells whose status is placed, so the spares keep
their fixed status through it.

With ENA tied low and ``scan_en`` low, a spare clock gate's output is
constant, so its flops and the scan links through them would be unclocked
and untimed. The first placement run of 1.2 stopped at the flow's constraint
check on 346 unconstrained endpoints for this reason. The functional
constraints therefore set ENA of every spare clock gate to 1 by case
analysis, and timing takes the gates as open, as a metal-only change that
uses a spare flop will leave them. This adds checks and removes none. In
shift mode ``scan_en`` opens the gates anyway (Design review, section Spare
cell review, SR6).


Metal-only changes
------------------

A metal-only change rewires the block with the cells it already has, so the
masks of the base layers are kept and only metal masks are made again. In
this kit the cells' pins are on M1 inside the cells, signals route on M2 to
M7 through V1 to V6, and V7, M8, V8 and M9 carry only power.
A change may therefore rewire on V1 and M2 to M7 with the vias between them.
It keeps every cell and its place, the cells' own layers, the power grid, the
pins and the outline, and the clock trees.

The change carries this table in its own sign-off configuration. The start is
the final DEF of the release, which make rebuilds from the released RTL and
scripts, since these stay as they are::

   [frozen]
   start = "build/smu/final/smu.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["V7", "M8", "V8", "M9"]

Sign-off's frozen check then compares the change's final layout with the
release. ``base_layers`` asks for the same cells in the same places, fillers
included, and ``clock_tree`` for the same tree cells, places and sinks. The
netlist and logic kinds are left out, because the change alters connections
on purpose. ``layers`` names the layers whose wires and vias must stay as
they were, so it can hold only the power layers that no signal uses. With M2
to M7 listed there, the first rewired spare input would fail the check
(Design review, section Spare cell review, SR4). The
straps on M5 to M7 share their layers with signals, so the table cannot hold
them, and the change must leave them as they are.

A spare flop is put to use by moving its clock gate's ENA from the low net to
the wanted enable (or to the high net for a flop that loads every cycle) and
its D to the new logic. Its clock pin, its place on the chain and the clock
tree stay as they are. The four flops of a cluster share one clock gate, and
so one enable. The flop has only a QN output, which also feeds the next scan
input, so the new load takes QN as it is or through one of the cluster's
inverters. The functional constraints hold the ENA pins of all spare clock
gates at 1, so a change that puts ENA on a real enable must take that gate
out of the case analysis, or the path into ENA is not timed.

A spare gate is put to use by moving its inputs from the tie nets to the
signals it needs and its output to the new load. An input that the new
function does not need stays tied. Say a ready signal, driven as r, must
also be high when c and d are both high. The nearest cluster's AOI22 takes
A1 from the net of r, A2 from the cluster's high net, and B1 and B2 from c
and d. Its output goes to one of the cluster's INVx2, and the inverter's
output takes over the loads of r. The ready is then r | (c & d), made from
two spare cells and new wires on M2 to M7, and no cell has moved.

The change is then signed off on its own, with the specification's limits,
the table above and its own targets (Integration notes, section Spare cells
and metal-only changes).

Release 1.3 was made this way. It added the FULL interrupt to the 1.2 layout
on 32 spare cells, and its patches and scripts build from commit def0555
(the release commit f09c491 runs its two sign-offs side by side, which ran
out of memory in run r25). Release 2.0 has FULL in its RTL, and its spares
are placed again by the rules of section Spare cells, so the next change
starts from the 2.0 layout and uses none of the 1.3 wiring.


Timing budgets at 833 ps
------------------------

Release 2.0 runs the block at ``core_clk`` 833 ps and ``cfg_clk`` 1666 ps
with the function, outline, pins and macros of 1.3. The constraints are in
``constraints/func.sdc``. Setup and hold uncertainty are 27 ps and 8 ps, and
cells and nets carry a 5% derate for on-chip variation (10% on the SRAM
macros, whose Liberty is typical only).

A register-to-register stage on ``core_clk`` starts with about 85 ps of
clock to output and ends with 35 to 50 ps of setup at SS (trial run r26).
With the 27 ps of uncertainty that leaves about 680 ps, and after the 5%
derate about 650 ps of logic as the Liberty gives it. At 889 ps the same
stage held about 700 ps.

Slew and capacitance are repaired on the global routes with a 20% margin
against the library's limits, 320 ps of slew among them. A detailed route
can still run a net past a limit, as one SRAM data input net did at 320.6 ps
(run r43). A last stage after the ECO route therefore sizes up the driver of
every net that misses on the extracted wires, moves only that cell, and
routes only its nets again (``flow/smu/slew.tcl``). It stops the flow if a
pin is still over. The same stage puts a delay cell in front of every hold
end that the ECO stage's own route left under its 5 ps margin at FF, as it
did for one scan link between spare clusters (run r46).

The detailed router sometimes takes a long net in short pieces with a via
about every micron, most often the structure SRAM 0's read data on its
200 um run to the walker. After each detailed route the flow therefore
rips up every net of at most four sinks over 100 um long with more than
three times the median vias per micron of such nets, and routes it again
on the finished design (run r45: 52 nets, and setup at SS from -88.9 ps in
the flow to a met layout in run r46).

Partial-round loop
~~~~~~~~~~~~~~~~~~

Lane 0 of a partial round runs round a loop of 9 registered stages, and each
stage ends in exactly one add_mod:

* 1 stage for the round constant (``x <= add_mod(in_x, in_rc)`` in
  ``u_sbox``).
* 6 stages in the three ``smu_mulmod`` multipliers of the S-box, two each.
  The second stage of each is a carry-save level (``add3``) and add_mod.
* 2 stages in the internal layer. ``int_sum = add_mod(int_lane0, int_rest)``
  is registered, and then ``int_result = add_mod(int_sum,
  int_diagonal[i])`` goes into the lane flops.

The limit is 11 cycles, but the loop gets no further stage. One more cycle a
round is 14 more cycles a compression, or 7 with both contexts busy, and the
workload's 135.06 cycles (112.5 ns at 833 ps, 120.1 ns at 889 ps) would
become about 142 against the goal of 140. The loop had +17.5 ps at 889 ps in
run r18, which is about -38 ps at 833 ps with the carry-select add_mod. We
rely on the prefix adder (section Data and hashing) to bring every stage of
the loop back inside the 650 ps.

The sum of lanes 1 to 15 runs beside lane 0's S-box. It reaches
``rest_rows`` at t+1, ``rest_pair`` at t+2 and ``rest_sum`` at t+3, and
``int_rest`` loads it at t+6, so it has three stages to spare. Its last stage,
``rest_pair`` into ``rest_sum``, is one add_mod alone. If that stage still
fails with the prefix adder, the lane sum is split further out of its spare
cycles, which leaves the loop as it is.

East ports
~~~~~~~~~~

The east streams have 360 ps of input and output delay on ``core_clk``,
counted from the mean clock arrival at the registers. 833 - 360 - 27 leaves
about 446 ps inside, and the derate and the spread of the port registers'
clock arrival about the mean bring that to about 430 ps. Every east port is
therefore registered at the edge, every east output comes from a flop, and
an input pin must reach few flops. The ready inputs stay same-cycle readies,
because a registered ready would break the handshake (Design review, section
Speed-grade review for release 2.0, SG3).

===============  ==========================================================
Input            Flops it reaches in the same cycle
===============  ==========================================================
``drain_ready``  ``drain_out``'s 139 load enables, ``drain_out_valid`` and
                 ``drain_skid_valid`` (141 flops)
``res_ready``    the result register's ``out_valid`` and its sent flag
``fill_valid``   one flop
``upd_valid``    the intake's valid flops and the batch unit's
                 ``run_started`` flag and elapsed counter (35 flops)
===============  ==========================================================

The drain output keeps ``drain_ready`` off the skid's data. ``drain_skid``
loads on every ``drain_push``, whatever ``drain_ready`` is, since a push only
comes while the skid entry is empty, so the entry always holds the latest
beat pushed. ``drain_out`` loads a push, or else the skid entry, which then
holds either the waiting beat or the beat that ``drain_out`` already has. The
port thus keeps the last beat taken without a hold from the register's own
output, which synthesis would fold into the enable behind ``drain_ready``.
The skid entry is cleared in reset, but ``drain_out`` has no reset term,
because one would put a gate after its load enables. In reset the register
is empty and nothing is pushed, so it reloads the cleared skid entry and holds
zero from edge 4 of a core reset (edges counted at the pin). The three beat
outputs are gated with the domain's reset like ``drain_valid``.
``drain_out`` must still be placed at its pins and the ready's buffer tree
sized by the flow.

Register port, crossings, scan and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite ports and ``irq`` have 890 ps of input and output delay on
``cfg_clk``. 1666 - 890 - 27 leaves about 749 ps inside, more than a core
stage has.

Paths between the two clocks are timed as single-cycle paths at the core
period, 833 ps. The chip keeps the two clock pins within 30 ps of each other,
and the block's own trees cannot see that skew, so these paths carry 57 ps of
setup and 38 ps of hold uncertainty. A crossing stage then holds about
620 ps of logic.

In functional mode the scan pins have 40% of their chain's clock period as
input and output delay (333 ps on ``core_clk``, 666 ps on ``cfg_clk``). Scan
shift stays at 200 MHz (5 ns). Each reset pin is bounded by a
``set_max_delay`` of one core period (833 ps) to its first synchronizer
flop.

Trial at 833 ps
~~~~~~~~~~~~~~~

Before any of the fixes above, the RTL of 1.3 with FULL in it was placed at
833 ps with the 1.3 flow settings (run r26). At global placement, before any
repair, 2,149 setup endpoints were below zero at SS, most of them on the
partial-round loop, and the lane sum's worst path ran through a ripple chain
inside add_mod. No east-port, clock-crossing or clock-gate enable endpoint was
below zero there. The run record gives the classes and their worst paths.


Budgets
-------

The Measured column comes from the runs named in it.

.. list-table::
   :header-rows: 1
   :widths: 26 18 36 20

   * - Item
     - Target
     - Plan
     - Measured
   * - ``core_clk`` at SS, 0.63 V, 100 C
     - 833 ps
     - Pipelined for it throughout, one add_mod a stage on the partial-round
       loop
     - setup +7.4 ps, hold +11.0 ps at sign-off, routed and extracted (r33)
   * - East ports, input and output delay
     - 360 ps
     - 833 - 360 - 27 leaves about 446 ps inside, about 430 ps after the
       derate and the clock spread, so every east port is registered at the
       edge
     - met at every corner in sign-off (r33), ``drain_ready`` +76.5 ps in
       the flow's timing of 2.0 (r27)
   * - AXI4-Lite and ``irq``, input and output delay on ``cfg_clk``
     - 890 ps
     - 1666 - 890 - 27 leaves about 749 ps inside
     - met at every corner in sign-off (r33)
   * - Cycles per compression, sustained workload
     - at most 140
     - 133 to 137
     - 135.06, 112.5 ns at 833 ps (bench, workload run)
   * - Walk step, node index to next node index
     - at most 4 cycles
     - 4
     - 4 (bench)
   * - Partial round, lane 0 to lane 0
     - at most 11 cycles
     - 9
     - 9 (bench)
   * - SLVT cells
     - at most 28%
     - Flops and clock tree on RVT
     - 16.7% of the routed cells (r33)
   * - Lane network region
     - Peak density 75%, no global-routing overflow
     - Own placement region in the centre
     - 68.0% peak in 5.4 um bins, no gcell over capacity (r33)
   * - Static IR drop
     - 3% of the supply on each rail
     - Straps M5 to M9, feeds at the chip's bump pitch
     - 2.79% on VSS and 2.67% on VDD at 63.3 mW (r33)
   * - Power at the sustained workload, TT
     - at most 70.0 mW (goal of release 2.1)
     - Clock gates on the register groups that load rarely (section Register
       group gates)
     - 63.3 mW, of it 30.0 mW for the SRAMs (r33)
   * - East pin order
     - Routed order matches the written list
     - Pins placed from the list
     - routed DEF in the listed order (r33)
   * - Spare cells
     - A cluster centre within 25 um of every functional register
     - Grid of 6 x 9 sites, one cluster for each control unit, fill
       clusters at 23 um, placed again in every build
     - 22.7 um, 75 clusters (r33)

The workload run reports the cycles per compression, the largest walk step
(``walk_step_cycles``) and the largest partial round
(``partial_round_cycles``). The same maxima can be read from MAX_WALK_STEP
and MAX_PARTIAL_ROUND.


Sizing
------

``SBOX_UNITS`` stays at 2. Trial synthesis of the permutation core alone
(run r01) gave 35,624 cells at one unit, 46,554 at two and 54,599 at three,
all meeting the 889 ps period of releases 1.0 to 1.3, and the rates with both
contexts busy were 188.0, 128.9 and 120.8 cycles a permutation. One unit
cannot meet the goal of 140 cycles a compression, because it cannot serve
both contexts' full rounds at once. Of
the two sizes that meet it, two units come nearest the planned cell count.
The whole block at two units is about 110,000 cells, more than twice the
plan's estimate. The permutation core is about 49,000 of them, and the node
port and scoreboard another 29,000, because the valid, dirty and two pending
masks of 512 bits are kept in flops with their decoders and the allocator's
search.


Coverage
--------

The bench's twelve runs reach 99.56% of the RTL's lines (1,600 of 1,607) and
98.33% of its branches (647 of 658) in sign-off's coverage check, against 90%
for each (commit f441ea6). The directed run includes a full store (no free
node for an insert into the empty tree), inserts that meet the allocator
while it is still searching, and 80 error results in a row, which saturate
the walk step counter. Eleven branch points stay unreached. No input
sequence reaches them, so we list them here instead of excluding them, since
an exclusion matches by the line's text and would also hide arms that the
bench does reach.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Why no input reaches it
   * - ``smu_nodeport.sv`` drain state ``default``
     - Seven named states in 3 bits, and no assignment gives the eighth code.
       Reset clears any power-up value first.
   * - ``smu_seq.sv`` state ``default``
     - Nine named states in 4 bits, as above.
   * - ``smu_walker.sv`` state ``default``
     - 43 named states in 6 bits, as above.
   * - ``smu_seq.sv``, IDLE with neither ``early_start`` nor ``prog_valid``
     - In IDLE the sequencer's clock gate opens only for those two or for
       reset, so this arm runs only while ``scan_en`` holds the gate open.
   * - ``smu_perm.sv``, a context in PARTIAL without the grant
     - Both contexts would have to be in PARTIAL at once. Unit 0 issues the
       last lane of every full round, so two layers never end in the same
       cycle, and an assertion on ``partial_request`` checks it in every run.
   * - ``smu_nodeport.sv`` allocator step ``default``
     - Steps 0 to 2 have arms. Step 3, the search's end, closes the
       allocator's clock gate until a change of the valid mask, which sets
       step 0 first, so the default runs only while ``scan_en`` holds the
       gate open.
   * - Hold arms behind register group gates: ``smu_batch.sv`` counters
       without ``result_sent``, ``smu_hazard.sv`` pending mask without
       ``pending_load``, and in ``smu_nodeport.sv`` the valid mask without
       ``valid_load``, the dirty mask without ``dirty_load`` and the drain
       skid entry without ``drain_push``
     - Each group's clock gate opens only for its load condition or for
       reset, so the hold arm runs only while ``scan_en`` holds the gate
       open. The clock gate check holds every such gate to that rule.


Status
------

RTL freeze is declared from commit 91235fc on. The core outline is fixed at
190.08 x 304.56 um (Floorplan), and the floorplan check holds the layout to
it. After freeze an RTL change needs a reason from a report, a review or a
failing test, and CI runs the coverage check on every landing. Release
2.0 changes the RTL in three places, FULL as ordinary logic, the prefix
add_mod and the drain skid's load rule (Design review, section Speed-grade
review for release 2.0). Release 2.1 adds the register group gates, with a
reason from the power breakdown of run r30 (Design review, section
Power-recovery review for release 2.1).
