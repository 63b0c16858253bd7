Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Every finding below was fixed in
the plan, and the specification (Sweetgrass-SMU specification and
Sweetgrass-SMU interface) carries each fix. The last column names the test or
run that shows the case is covered. Bench tests are selected with
``+test=NAME``, and the directed cases run under ``+test=directed``.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Every path holds the root. If each slot waited on the other's pending
       mask, both root writes would wait forever and no result would leave.
     - serious
     - Age order. Each commit sets its own slot's mask, only the younger
       slot waits on the older one, and the older never waits.
     - Murphi models (messages and pipeline), deadlock check. Directed case
       ``dr1``, back-to-back updates with a shared prefix.
   * - DR2
     - A flagged sibling was reread from the SRAM after the older slot had
       moved on. U1 (left, depth 14), then U2 (right, depth 16, flags X),
       then U3 in U1's old slot, which marks X again. U2 then waits for U3 and
       hashes U3's X. A later writer can also overwrite X before U2 reads
       it. About one update in five gets a wrong root.
     - serious
     - A flagged digest is captured from the older slot's write as it
       happens, into a forward buffer keyed by node index, and never reread.
     - Directed case ``dr2`` with unequal depths. Murphi pipeline model with
       three updates.
   * - DR3
     - Only siblings were looked up. An insert that splits an extension
       over a branch, while the older update changes a leaf under that
       branch, hashed the branch's old digest. The same held for the leaf at
       the end of an insert's walk and for the child of a fused extension.
     - serious
     - Every digest that the younger update reads during its walk or commit
       is looked up in the older slot's mask and forwarded.
     - Directed cases ``dr3_split``, ``dr3_fuse`` and ``dr3_leaf``. Murphi
       pipeline model.
   * - DR4
     - The older sequencer reread a structure record that the younger commit
       had rewritten. A changes a leaf under a 10-bit extension, B splits
       the extension to 4 bits, and A then hashes it with 4 bits.
     - serious
     - The walker copies every path record it needs (sibling digest and
       side, or extension bits and length) into the path stack, and the
       sequencer never reads the structure SRAM.
     - Directed case ``dr4``. Murphi pipeline model.
   * - DR5
     - A delete beside a stub could not be fused, because the result depends
       on whether the stub hides a leaf, a branch or an extension. The
       workload puts stubs at every level.
     - serious
     - Fill contract. A stub always stands for a branch-topped subtree, and
       leaf and extension siblings are filled as real nodes. The interface
       states it and the generated working sets follow it.
     - Directed case ``dr5`` (beside a stub, a leaf sibling, an extension
       sibling over a stub). ``+test=workload`` and ``+test=random``.
   * - DR6
     - A synchronous reset does not reach flops behind a closed clock gate.
       IRQ_ENABLE kept its value through a cfg reset and started unknown at
       power-up.
     - serious
     - Every clock gate ORs its domain's reset into its enable. The minimum
       reset length covers the synchronizer, the gate's latch and one edge.
     - ``+test=core_reset``, ``+test=cfg_reset`` and ``+test=both_resets``
       at the minimum length, with gated units idle. The four-state reset
       simulation, with no unknown control output after reset.
   * - DR7
     - One-cycle events between the clocks were lost or doubled. A core
       pulse at an odd core edge was never sampled by ``cfg_clk``, a cfg
       write strobe acted twice in the core, and a cfg reset alone returned
       the root index to its reset value.
     - serious
     - A cfg phase bit in the core. Core events are held until a cfg edge
       takes them, cfg strobes act once, and the root index lives in the
       core.
     - ``+test=regs``, every crossing event on both phases of ``cfg_clk``.
       ``+test=cfg_reset`` in mid-traffic.
   * - DR8
     - With one arbiter a bank, a sequencer's write could delay the walker's
       read, so about one walk step in 500 took 5 cycles and the largest
       step missed the limit of 4.
     - serious
     - One arbiter a macro, in which the walker's structure read always
       wins. Digest writes go through a one-entry write buffer for each slot.
     - The workload's ``walk_step_cycles`` figure (largest seen) against the
       goal of 4.
   * - DR9
     - A partial round waited behind the other context's full-round issue.
       Lane 0 ready one cycle after the other context starts its 8-cycle
       issue gives 9 + 7 = 16 cycles against the limit of 11, in every
       compression.
     - serious
     - A partial round's lane 0 has priority at S-box issue, and a full
       round's issue may be split.
     - The workload's ``partial_round_cycles`` figure (largest seen)
       against the goal of 11.
   * - DR10
     - With the path stacks one above the other the west strip was too
       short. A column of 84 + 46.8 + 46.8 + 84 = 261.6 of 267 um left halos
       under 2 um, and less if the cells come out smaller.
     - serious
     - The stacks stand side by side between the banks across one shared
       channel. The column is 214.8 um plus halos, and the strip about 77 um
       wide.
     - The floorplan check in CI (macro fit, halos, orientation) and the
       first placement run.
   * - DR11
     - With one S-box unit both contexts' full rounds cannot share it, so a
       compression takes about 190 cycles, not the 165 that halving one
       context's time suggests.
     - minor
     - The specification gives about 190 for N = 1, and the sizing decision
       uses it.
     - The cycles per compression of the trial run.
   * - DR12
     - The plan said the platform had no view of the 64x256 macro, but its
       LEF and Liberty exist and only its simulation model is an empty stub.
       The Liberty also shows that an SRAM input needs one or two hold
       buffers at the fast corner, not five.
     - minor
     - Both macros use the platform's LEF and Liberty with the 10% derate,
       and the project writes only their simulation models.
     - The sign-off macro check (LEF, Liberty and model agree).


Second review
-------------

A second review worked further cases through the plan and the requirements
without running anything. Each case below held for the plan, and each is
fixed in the specification. They are numbered SR1 to SR5.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - A batch ends with nodes 10 and 300 dirty. The block sends node 10 and
       then drops ``drain_valid`` while it searches the dirty mask. With no
       end signal the DMA can read the gap as the end and start the next
       fill, which the plan allowed because no update was in flight. Node
       300 is overwritten before it is drained, and its change is lost. The
       plan also left open what starts a drain and whether an update is
       accepted during a fill.
     - serious
     - Explicit batch phases LOAD, RUN and DRAIN, moved by CTRL.START_RUN
       and CTRL.START_DRAIN. ``fill_ready`` is high only in LOAD,
       ``upd_ready`` only in RUN, and the ``drain_done`` output marks the
       end of the drain.
     - ``+test=fill_drain`` (gaps and back-pressure in the drain, a fill
       offered during the drain, an update offered during the fill).
   * - SR2
     - The DMA has sent beat 0 of node 20 and offers beat 1 when the core
       alone is reset. The block then expects beat 0, stores beat 1 as
       digest lanes 0 to 3, and every later record is shifted by one beat.
       The drain has the same fault in reverse, and neither port could
       recover without a beat number.
     - serious
     - ``fill_beat`` and ``drain_beat`` (4 pins, 871 on the east edge).
       After a reset the block drops fill beats until a beat 0, a beat out
       of sequence discards the partial record, and the DMA drops a partial
       drain record.
     - ``+test=core_reset`` with the reset between the beats of a fill
       record and of a drain record. ``+test=errors`` (beats out of
       sequence, ``fill_addr`` 0).
   * - SR3
     - With the core in reset and the cfg domain running, software writes
       ROOT_INDEX or CTRL. The register block answers OKAY, its two-cycle
       strobe falls inside the core reset, and the write is lost, so the
       next batch runs from the reset value. A write just before a short
       core reset is lost the same way.
     - serious
     - A write to CTRL or ROOT_INDEX is held until the core takes it, and its
       response is sent only then. A cfg reset drops a write that the core
       has not taken.
     - ``+test=core_reset`` with a register write during the reset,
       ``+test=both_resets`` and ``+test=regs``.
   * - SR4
     - ``cfg_rst_n`` falls just before the ``cfg_clk`` edge that registers
       a ROOT_INDEX write. With asynchronous assertion the reset reaches
       different flops at different times, so the data flops clear while
       the strobe flop still captures 1, and the running core loads root
       index 0.
     - serious
     - Both assertion and release pass through two plain flops in the pin's
       domain, so every flop sees the reset on the same edge. The minimum
       length of 4 edges includes these cycles.
     - ``+test=cfg_reset`` with the reset asserted in each cycle of a
       register write crossing, and ``+test=both_resets``, at the minimum
       length and from a random start state.
   * - SR5
     - Both clocks are created at their pins with the same origin and a hold
       uncertainty of 8 ps. On the chip ``cfg_clk`` comes from a divider on
       its own branch. Arriving 30 ps after ``core_clk``, it makes a
       core-to-cfg path with zero hold slack fail by 22 ps, and the phase bit
       and event transfers capture the wrong cycle. The chip's timing run
       reads the Liberty views, which hold none of these paths.
     - serious
     - A limit of 30 ps on the skew between the two clock pins, stated in
       the integration notes for the chip to check, and added to the setup
       and hold uncertainty of every path between the clocks in the
       functional constraints.
     - Setup and hold between the clocks in the timing sign-off at both
       corners (not run yet), and the early constraint check in CI.

Changes after the first layouts
-------------------------------

The first layouts changed three parts of the floorplan and the reset
synchronizer, and later work changed the assertions' start, the scan
chain order and the SRAM clocks. Each change was worked through the same way as the plan, with
the case that failed and the run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LC1
     - Only the lane network had a placement region, so the two contexts,
       which exchange a 496-bit bus with it in each direction every round,
       were placed apart from it and from the S-box units. The loop crossed
       the block and the placed design missed 889 ps by 188.7 ps.
     - serious
     - One exclusive region holds the whole permutation core at about 48%
       fill, created after the scan swap, which rebuilds every flop.
     - Runs r02 and r03 (placed setup from -188.7 to +26.4 ps); the floorplan
       check holds every permutation cell inside its region.
   * - LC2
     - The two path stacks stood side by side, facing each other across a
       10.8 um channel. Their 1,042 signal pins could leave only through the
       channel's two ends, and global routing left gcells over capacity at
       its south mouth. The side-by-side stacks answered DR10, which assumed
       a core 267 um tall.
     - serious
     - The measured cells give a core 304.56 um tall, so the stacks stand one
       above the other between the banks (84 + 46.8 + 46.8 + 84 = 261.6 um,
       about 43 um left for halos), both with their pins facing east toward
       the sequencers.
     - The floorplan check in CI; global route with no overflow in the routed
       run.
   * - LC3
     - The first whole sign-off run (r05) read a static drop of 17.2% on VDD
       against 3%, with an average drop of 11% over the whole block. Fed
       from bumps 43.2 um apart, the current spread over M8 and M9 straps
       that were also 43.2 um apart, so the top two layers alone took more
       than the budget, and the SRAMs, each drawing 3 to 4 mW through three
       M5 straps, were worst.
     - serious
     - M8 and M9 carry only power, so their straps are 1.6 um wide every
       5.4 um. M7 straps go every 10.8 um, and the SRAMs are strapped on M5
       every 2.7 um. Each bump feeds the M9 straps under its 16 um pad.
     - Sign-off's IR check on the routed layout of run r06 (1.93% on VDD,
       1.81% on VSS), and its grid, DRC and LVS checks on the same layout.
   * - LC4
     - The core reset synchronizer had four copies of its second flop to
       gate the ready and valid outputs near their ports, so the first flop
       fed five flops. A metastable first flop can then let a port gate
       leave reset one cycle apart from the logic, and a ready could rise
       while the unit behind it was still in reset. The crossing check
       rejected it in run r05.
     - serious
     - One second flop drives the domain's reset and every port gate. The
       first flop feeds only the second, and the reset timing at the pins
       stays at two edges.
     - Sign-off's crossing check; ``+test=core_reset`` and
       ``+test=both_resets``; the port paths meet timing in run r06.
   * - LC5
     - The assertions in the sequencers, the scoreboard, the intake, the
       node port, the walker and the permutation core were judged whenever
       the synchronized reset was low. From a random start, as gate-level and
       random-start runs begin, the state before the first reset is
       arbitrary, and in test ``regs`` three of eight seeds fired (a
       sequencer's "permutation finished twice" and the scoreboard's
       forward buffer overflow).
     - minor
     - Each assertion block judges nothing until its domain's reset has been
       seen once. The blocks are simulation code, so the netlist is
       unchanged.
     - ``make random-start`` (``regs``, ``crossing`` and ``core_reset``
       from four random starts each), which failed on the earlier RTL at
       the first seed; a forced overflow after reset still fires.
   * - LC6
     - The scan chains were stitched by location after global placement,
       before the clock trees existed, so about every other shift link
       joined flops on different clock gate branches. The derate on their
       unshared clock paths took 4,770 of the 6,491 hold buffers in run
       r07.
     - minor
     - Once the trees are built, the chains are stitched again in the order
       of a depth-first walk of each tree, so the flops of one leaf buffer
       follow each other, cut into 15 equal core chains and the cfg chain.
     - Run r08 (44 hold buffers left on shift paths); the scan shift through
       all 16 chains and the floorplan and scan check on the final layout.
   * - LC7
     - Release 1.0 drew 102.0 mW at the workload, and 25.3 mW of the 72.0 mW
       that the instances draw was the eight macros' clock pins, which take
       about 1.35 pJ an edge whether the macro is enabled or not. The
       workload reads or writes each macro in under 1% of its cycles (run
       r13).
     - minor
     - Each SRAM wrapper gates its macro's clock with the chip enable, through
       a clock gate placed beside the macro's clock pin. The macro keeps its
       read data in idle cycles, so the ports see no change.
     - The bench, gate-level simulation and equivalence in sign-off; the
       clock gate check, which fails on a gate held open; runs r14 and r16
       (power at the workload 78.5 mW, against 102.0 mW in 1.0).


Spare cell review
-----------------

Release 1.2 adds spare cells to the layout of 1.1 for metal-only changes.
Their plan was reviewed once, from the requirements, the plan and the
released design, and the specification (sections Spare cells and Metal-only
changes) and the flow carry each fix. SR1 to SR5 come from that review. SR6
was not found by the review but by the flow's constraint check, in the first
placement run of 1.2, and SR7 by sign-off's equivalence check in run r18.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - With every spare set dont_touch when it is made, the flow stops. The
       scan stitch refuses to connect a scan input on a dont_touch instance,
       the tree builder cannot move a dont_touch clock pin onto a new leaf
       buffer, and the supplies of instances made before the global connect
       stay open.
     - serious
     - Only the logic gates and tie cells are set dont_touch, after the
       global connect. The flops and their clock gates are placed fixed
       without it.
     - The clean build to GDS in run r18 and in the release run. The target
       check's spare gate and spare flop rules, each seen to fail once on an
       edited layout (one spare NAND output joined to a functional net, one
       flop's D moved to the high net).
   * - SR2
     - A spare clock gate that is joined to its clock only at the clock
       stage leaves its flops on no clock when the chains are stitched at
       placement.
     - serious
     - Each spare clock gate is made with CLK on its clock and SE on
       ``scan_en``, before the stitch.
     - The CI flow through placement (the constraint check, and the
       floorplan and scan check).
   * - SR3
     - Allow entries for the spares' tied inputs and open outputs fail
       sign-off. The structure check judges ports, so these entries match
       nothing, and an entry that matches nothing fails.
     - serious
     - No allow entry for spares.
     - The release run's sign-off.
   * - SR4
     - A [frozen] table for a metal-only change that lists the signal metals
       under ``layers`` fails at the first rewired spare input, because
       ``layers`` names what must stay unchanged.
     - serious
     - ``layers`` holds only V7, M8, V8 and M9, and ``keep`` holds
       ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
       ``clock_tree``. The specification (section Metal-only changes) gives
       the table.
     - The first metal-only change, in a later release.
   * - SR5
     - With every spare flop on ``core_clk``, the register block on
       ``cfg_clk`` has no spare flop it can use. AXI inputs arrive 890 ps
       after the cfg edge, so a ``core_clk`` spare capturing one misses by
       about 58 ps before any logic.
     - minor
     - The cluster at the register block (``regs``) has its clock gate on
       ``cfg_clk`` and its flops on the cfg chain.
     - The floorplan and scan check, whose spare chains rule holds the
       ``regs`` flops on chain 15. Timing in both modes in sign-off.
   * - SR6
     - A spare clock gate has ENA tied low, so with ``scan_en`` low its
       clock is constant, and its flops and the scan links through them go
       unclocked and untimed. The flow's constraint check failed the first
       placement run of 1.2 on 346 unconstrained endpoints.
     - serious
     - The functional constraints set ENA of every spare clock gate to 1 by
       case analysis, so timing takes the gates as open. This adds checks
       and removes none.
     - The flow's constraint check at placement, and sign-off's constrained
       check.
   * - SR7
     - The chains were stitched again in the order of the clock trees, with
       each cluster's four flops among the functional flops of its tree
       net, so the last flop of 44 clusters fed a functional flop's scan
       input. Sign-off's equivalence check left 43 of those 44 spare flops'
       next states undecided (run r18), whether or not repair had buffered
       the link, while every spare flop that fed another spare flop or a
       scan output was decided.
     - serious
     - The spare flops go at the end of the shift order, cluster after
       cluster along a short path, so no functional flop takes its scan
       input from a spare flop. The target check fails a spare flop that
       feeds anything but another spare flop or a scan output. Putting each
       cluster next to a functional flop of its own tree net, with its links
       set dont_touch, left the clock stage with two hold misses and did not
       touch the cause (run r21).
     - Sign-off's equivalence check in the release run; the target check,
       which fails on the layout of run r18.


Metal-only change review
------------------------

Release 1.3 adds the FULL interrupt to the routed 1.2 layout as a metal-only
change on the spare cells (specification, section Metal-only changes). Its
plan was reviewed once before the change was made, and the specification,
the interface, the change's script and its sign-off configuration carry each
fix. The runs are recorded in ``runs/``. The change's files (``eco/`` and its
sign-off configuration) left main with release 2.0, and 1.3 builds from
commit def0555.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC1
     - The 1.2 target check holds every spare to its tie-off, so it fails
       each spare that the change uses. Dropping those rules for the change
       would also pass a spare rewired by mistake, or one that the change
       forgot to wire.
     - serious
     - ``eco/spares_used.txt`` lists each used spare with every signal pin
       and its net. The target check holds a listed spare to the list and
       every other spare to the 1.2 rules, so a rewired spare that is not
       listed fails on its tie-off.
     - The target check on the change's layout in run r23 and in the
       release run. It failed in r23 with ``spare_d9_ao0`` left out of the
       list, and with one listed net of ``spare_regs_nor0`` changed.
   * - EC2
     - A used spare flop that takes its scan input from an unused spare flop
       leaves sign-off's equivalence check undecided, as 43 of 44 such flops
       were in run r18. The core chains end with all the core spare flops,
       so most clusters' flops follow an unused spare.
     - serious
     - The used flops are chosen by their place on the chains: flops 0 and
       1 of cluster ``hazard``, the first spares of core chain 14 after a
       functional flop, and flops 0 and 1 of cluster ``regs``, the first
       spares of the cfg chain. Each used flop then follows a functional or
       a used flop, and no scan net is relinked.
     - Sign-off's equivalence check on the rewired netlist before routing
       and on the routed change (run r23), and in the release run. The scan
       shift simulation on the change's netlist.
   * - EC3
     - An incremental route of the whole database also moves neighbours and
       clock trunks. Release 1.2 has +8.9 ps of hold at FF, and the change
       may add no cell to repair a detour.
     - serious
     - Only the changed nets are routed, in a session of their own in which
       every other net is held as special wiring, shape for shape. Their
       wiring is then spliced into the rewired DEF, whose other lines stay
       byte for byte. No clock net is among the changed nets.
     - Sign-off's frozen check and the goal on rerouted nets (56 of 56
       changed), and hold at every corner in the change's sign-off (run r23
       and the release run).
   * - EC4
     - The interface's row on a write and a read arriving in the same cycle
       promised that the read returns the value that the write leaves. The
       RTL of every release takes the read at once while the write waits a
       cycle in its buffer, so the read returns the old value.
     - minor
     - The row is corrected to what the hardware does, with no RTL change,
       and the release notes list it as a documentation fix for every
       release.
     - The change's bench case for the same-cycle write and read of
       IRQ_ENABLE.
   * - EC5
     - The spare gates and tie cells are dont_touch. A change that clears it
       on all of them leaves the rest open to later repair, and one that
       forgets to set it again leaves the used gates open.
     - minor
     - The change's script clears dont_touch on the gates it uses, and only
       those, before rewiring, sets it again after, and stops if any spare
       gate or tie cell is left without it. A DEF carries no dont_touch, so
       the change's database sets it again on every spare gate and tie cell.
     - The change's script and database step in run r23 and in the release
       run (952 gates and tie cells dont_touch, as in 1.2).


Speed-grade review for release 2.0
----------------------------------

Release 2.0 moves the block to ``core_clk`` 833 ps and ``cfg_clk`` 1666 ps
and makes FULL ordinary RTL. Its plan was reviewed once, by one reviewer who
had the requirements, the plan and the released design. The reviewer did not
judge the AXI and crossing budgets, because no record gave their slack. The
specification (section Timing budgets at 833 ps), the RTL, the bench and the
sign-off configuration carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG1
     - The lock holds the 1.2 bench, which expects IRQ_ENABLE written with all
       ones to read back 0x3. On the FULL RTL it reads 0x7, so the unchanged
       bench fails. Folding the 1.3 bench into ``tb/`` fixes that but then
       fails the lock check instead.
     - serious
     - The lock holds the 1.3 bench, and the FULL RTL and the folded bench
       land together in commit 13f6cf8.
     - Sign-off's lock, design and bench checks on commit 13f6cf8, with the
       register test and its FULL case passing.
   * - SG2
     - At 833 ps the lane sum fails in its stage from ``rest_pair`` into
       ``rest_sum``, which holds one add_mod and nothing else. The two
       remedies offered earlier, a fourth stage split off the carry-save
       pair and a select between two precomputed sums, are already in the
       RTL. The
       partial-round loop ends each stage in the same add_mod and stood at
       +17.5 ps in run r18, about -38 ps at 833 ps, and it has no cycle to
       give.
     - serious
     - One faster add_mod serves both, a prefix adder with the end-around
       carry inside its tree. The loop gets no stage, and the lane sum is
       split only if it still fails.
     - Trial run r26 (lane sum -30.0 ps at global placement with the former
       adder), the adder's equivalence proof (``make add-mod-proof``, in CI),
       run r27 (lane sum +108.8 ps against +42.3 ps in r26), and the bench's
       partial round of 9 cycles.
   * - SG3
     - Both remedies that the plan gave for ``drain_ready`` change the port.
       A registered ready sends a beat twice when the DMA raises ready and
       drops one when it lowers it. Sending a beat every other cycle doubles
       the drain time. A mux driven from the pin after the output flops
       breaks the rule that every east output comes from a flop.
     - serious
     - ``drain_ready`` stays a same-cycle ready. ``drain_skid`` loads on
       every push, ``drain_out`` is placed at its pins and the ready's tree
       is sized. ``res_ready`` and ``upd_ready`` were read the same way.
     - ``drain_ready`` slack in runs r26 and r27 (+20.4 ps and +76.5 ps on
       the ECO database at SS), and the bench's
       ``fill_drain`` run with back-pressure.
   * - SG4
     - Changing only the clocks leaves two 889 ps figures behind. One is the
       reset pins' ``set_max_delay`` of one core period. The other is
       ``period_ns`` and ``target_ns`` in ``design.json``, which set the
       bench's clock and the target of the sdc check.
     - minor
     - Every period figure moves. The locked limits only bound the periods
       from above, so the sign-off configuration adds goals beside them that
       hold ``core_clk`` at most 0.833 ns, ``cfg_clk`` at most 1.666 ns and
       the reset bound (``max_delays_ns``) at most 0.833 ns.
     - The three goals, which passed in the record sign-off (run r28), and
       ``max_delays_ns`` 0.833 in ``runs/signoff.csv``.

Area-recovery review for release 2.1 (plan not taken)
-----------------------------------------------------

The first plan for release 2.1 recovered standard-cell area at 833 ps and
then took the smaller outline that the outline rule gives, a die of at most
57,000 um2 against 2.0's 60,046 um2. It was reviewed once, by one reviewer
who had the requirements, the plan and the released design. The findings
below showed that a die 5% smaller costs more than it gains, so the plan was
not taken and release 2.1 recovers power instead. The outline of 2.0 stays,
so none of these findings needs a fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - AR1
     - The chip's 43.2 um bump array over a 189.5 x 300.6 um die gives 6
       rows instead of 7, and its fifth column no longer lies over a VDD
       strap, so the IR source script stops. Trimmed to the die it leaves
       12 VSS bumps instead of 17, and the VSS drop scales to about
       2.16 x 17 / 12 = 3.06% against 3%.
     - serious
     - None, since the outline stays. A later outline change must derive
       the feed array from the die edges with the chip's bump plan and run
       the IR check on a trial grid before the outline is fixed.
     - None (plan not taken)
   * - AR2
     - The outline rule is measured on the synthesized netlist before the
       scan swap (plain flops at 0.2916 um2), where 2.0 has 15,148.5 um2. A
       die of 57,000 um2 then needs about 1,450 um2 (9.6%) less, about 29%
       of all registers if taken in flops, and the largest register groups
       show little that can go.
     - serious
     - None, since the outline stays.
     - None (plan not taken)
   * - AR3
     - Judging area trades at global placement cannot see 2.0's +9.3 ps
       margin. The trial at 833 ps had 2,149 endpoints below zero there,
       which repair closed, and sign-off read 5.5 ps worse than the flow.
     - serious
     - None, since the outline stays. A later trade is judged on sign-off's
       slack of a routed trial.
     - None (plan not taken)
   * - AR4
     - Every east pin moves under the DMA engine (up to 8.26 um at
       ``upd_valid``), and keeping 2.0's east edge breaks the 1.6:1 aspect
       (1.69).
     - minor
     - None, since the outline and the pins stay.
     - None (plan not taken)

Power-recovery review for release 2.1
-------------------------------------

Release 2.1 is release 2.0 at less power at the sustained workload, with
clock gates on register groups that load rarely and finer gates inside the
sequencers. Function, clocks, outline, pins and macros are unchanged. The
plan was reviewed once, by one reviewer who had the requirements, the plan
and the released design. The reviewer found both reset rules sound, alone
and together, no enable on the walk step or the partial-round loop, no load
condition that uses ``res_ready``, every gate opened by ``scan_en`` in shift,
and room for the gates under the utilization bound. The specification
(section Register group gates), the RTL, the flow and the sign-off
configuration carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PR1
     - The stage power script applies the 2.0 workload's activity to every
       pin, clock pins included, and a user activity wins over what a new
       gate would propagate. A register moved behind a gate keeps its name,
       so its clock pin is still charged at the full rate, and the new gates
       come on top: every candidate reads as a loss.
     - serious
     - Each candidate is judged by sign-off's power check on its own
       netlist, whose workload run gives its own activity. The 2.0 activity
       serves only the 2.0 baseline.
     - Run r30 (2.0 at its own activity, 78.01 mW) and run r31 (the first
       gated netlist at its own activity, 63.66 mW).
   * - PR2
     - About 1,100 of the 7,467 registers that rarely change load in every
       cycle by design, so a gate on their load condition never closes. The
       first group then gives at most about 9.0 mW less the gates' cost,
       short of the 10.01 mW that a 68.0 mW goal would need.
     - serious
     - The budget is rebuilt from a 2.0 breakdown at 833 ps by load
       condition. Registers that load in every cycle by design and
       ``drain_out`` keep their clocks, the dirty group summaries and the
       free counts take a registered copy of their source's load condition,
       and the goal is 70.0 mW.
     - Run r30 (6,444 registers on a rare condition, 1,024 in every cycle
       by design, 2,289 often) and sign-off's power with the 70.0 mW goal
       (63.26 mW, run r33).
   * - PR3
     - Placing the spares again under the 1.2 rules repeats the lane
       density failure on record (trials r19 and r20 at 87.1% and 75.0%).
       2.0 passed at 74.5%, and one cluster in a 5.4 um bin adds about 10
       points.
     - serious
     - The room search rejects every block in a bin of the target check
       that holds lane network cells, and in the bins next to them, and
       keeps a bin's width between clusters. Only a unit or fill cluster
       without other room within reach may stand in a lane bin, in the
       emptiest place. No new gate goes inside the permutation core's fence.
     - The spare step's log, which rejects blocks in lane bins on every
       layout since run r32, and the target check's lane peak on the 2.1
       layout (68.0%, no gcell over capacity, run r33).
   * - PR4
     - A gate check rule of "open exactly when its group loads" either
       fails the correct design (a delete writes zeros over zeros, and a
       dirty merge changes only some words) or, if "loads" means the enable
       itself, compares the enable with itself and passes an enable tied
       high.
     - minor
     - Each new gate is held to a one-sided rule: a gated edge only in a
       cycle in which the group's hold multiplexer select from the RTL, the
       reset or ``scan_en`` is high.
     - The clock gate check (``make gate-check``), seen to fail on the
       node port's valid-mask gate with its enable tied high (run r31).
   * - PR5
     - Enable setup is invisible at placement. The gate's clock pin leads
       its flops by the gate and the buffer behind it (about 56 to 61 ps at
       SS), and its enable setup is 64 to 71 ps against 35 to 50 ps for a
       flop, so an enable at +40 ps at placement lands near -16 ps after the
       clock tree.
     - minor
     - Enables are judged at the clock stage. Each enable is the RTL's
       select, a few gates from flops, and wider registered enables were
       not needed.
     - The gate enable report at the clock stage (run r31, worst new gate
       +44.2 ps at SS) and on the released ECO database (run r33, +29.2
       ps), and sign-off's setup, which times every enable (+7.4 ps at SS
       over all endpoints, run r33).

Clock tree review for release 2.2
---------------------------------

Release 2.2 is release 2.1 with a core_clk tree planned from the data flow
and the gated groups. Function, gates and their enables, clocks, outline,
pins and macros are unchanged. The plan was reviewed once, by one reviewer
who had the requirements, the plan, the released design and its run
records. The specification (section Clock tree), the flow and the sign-off
configuration carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CT1
     - Delay can only be added, so a target at the latest groups' latency
       puts the delay on the ungated registers, which come early and toggle
       in every cycle. About 600 buffers would cost some 3 mW, past a 64.0
       mW goal, and a higher latency raised hold buffers before (r09).
     - serious
     - The target is the ungated registers' mean. Late groups come earlier
       through the tree's structure (fence lifted for the build, the
       double-width rule), and delay goes only above the gates of early
       groups, in the ECO stage. The power goal is 64.0 mW, set after run
       r35 had counted the delay (nine cells, about 0.02 mW).
     - Clock stage power of 2.1 and 2.2 at the r33 activity (10.27 and 5.13
       mW of clock, runs r35 and r38); delay cells on gated and ungated
       branches (10 and 5, the five on early ungated leaves for the port
       register spread, run r41); mean latency at SS, TT and FF and hold
       buffers by class (runs r35 and r39); sign-off's power goal, 58.06 mW
       against 64.0 (run r40).
   * - CT2
     - Delay on leaf nets below a gate moves flops that launch other gates'
       enables but not the gate's clock pin. The worst enable (+29.2 ps on
       the 2.1 ECO database) fails with 30 ps on its launching flops, and a
       moved or copied gate lengthens its enable net.
     - serious
     - Delay goes only in front of a gate's clock pin, which helps its own
       enable, and a group gets at most the lead it had on the ungated
       mean. Gates of other units stay where placement put them, by their
       enable logic. Every enable keeps at least +15 ps at SS at the clock
       stage and on the ECO database.
     - ``make gate-enables`` at the clock stage and on the ECO database:
       2.1 +44.2 and +29.2 ps (runs r31 and r33), 2.2 +31.7 and +42.2 ps
       (run r39; the ECO database of run r38 had +15.4 ps).
   * - CT3
     - A port register spread target in the own target check copies
       sign-off's port skew check, and at SS alone it misses the binding
       corner (37.6 ps at TT, 35.9 ps at SS in r33).
     - serious
     - The spread is a goal on sign-off's ``port_skew_ns`` (at most 0.025
       ns) in ``signoff/smu.toml``. No own script measures it.
     - Sign-off's timing check and goals on the 2.1 build, where the goal
       fails at 37.6 ps (run r36), and on the 2.2 layouts, where it failed
       at 29.2 ps (run r40) and passed at 17.5 ps once five early ungated
       leaves had a delay cell (run r41, clocks and slack only).
   * - CT4
     - Balancing group means does not bound latest minus earliest, 2.0 had
       55.7 ps without the new gates, the spare flops are in no group, and
       cfg_clk's delay buffers drift with corner. Hold is fixed at FF, where
       nothing bounded skew.
     - serious
     - The balance works on each group's registers at SS and FF, the spare
       gates included, with the cell count taken at both corners. The
       cfg_clk registers are held to the core mean again after the core
       delay. Skew is a goal on sign-off's ``clock_skew_ns`` (at most 0.060
       ns), which is the worst over every mode and corner.
     - Sign-off's goal on the 2.1 build, where it fails at 97.8 ps (run
       r36), and on the 2.2 layouts, where it passed at 55.6 ps (run r40)
       and at 47.1 ps (run r41);
       the flow's skew at SS, TT and FF on each trial's ECO database (runs
       r37 to r39).
   * - CT5
     - Copies of a gate exist only in the layout, but the clock gate check
       binds into the RTL's gates and equivalence runs before the tree, so a
       copy on a wrong enable is checked by nothing.
     - serious
     - No gate is copied. The clock stage counts the gates before and after
       the tree build and stops if the number changes.
     - The clock stage run with one gate added after the tree build, which
       stopped with "the tree build changed the number of clock gates from
       153 to 154"; the count is unchanged on the 2.2 layout (runs r38 and
       r39).

Also noted: the setup floor is +5 ps at SS, reported beside 2.1's +7.4 ps,
and the IR rule is sign-off's figure with the worst window of clock tree
cells reported beside it.
