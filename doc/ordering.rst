Update ordering and hazards
===========================

Two updates are in flight at once, one in each slot. The walker serves the
slots one at a time in arrival order, so the younger update always walks the
structure that the older one has already committed. Its digests are another
matter: the older sequencer is still rehashing its path bottom-up, so some of
the digests the younger update needs are not in the SRAM yet. The scoreboard
tracks those digests with one 512-bit pending mask a slot, and the younger
slot takes each one from the older slot's write as it goes past. Only the
younger update ever waits, and the older one never depends on the younger.
This page gives the rules as the RTL must implement them, the choices we made
where the plan left room, and what the two Murphi models in ``model/murphi``
show about them.


Normal operation
----------------

An update goes through the slot in this order.

1. The intake hands the update to an idle slot. If both slots are idle it
   goes to slot 0. The age bit then marks the other slot, if it is busy, as
   the older one.
2. The walker walks from the root. At every branch it reads the sibling's
   digest, and at every node it passes it writes a path stack record (sibling
   digest and side, or extension bits and length).
3. The walk ends with the structural commit: allocations, pointer changes,
   frees, and any digest the commit needs (the leaf at the end of an insert's
   walk, the child of a split or fused extension, the root digest for an
   unchanged result). The commit sets the slot's pending mask.
4. The sequencer pops the path stack, runs one compression per node on its
   own context, and writes each digest through the slot's one-entry write
   buffer. Each write clears that node's pending bit.
5. When the root digest is ready and the slot holds the older update (or the
   other slot is idle), the result leaves.
6. The slot is released once its result has left and its write buffer is
   empty. By then its pending mask is clear.

As an example, take working set W1 from the bench cases (keys 000, 001 and
100 by their top three bits). U1 changes 100 and U2 then changes 100 again.
Both paths are the root and leaf 3, so after U2's commit both slots hold both
nodes pending. U2's leaf digest may be ready first, but its write buffer holds
it until U1 has written leaf 3, and the same happens at the root. U1 waits for
nothing, so both updates complete and U2's digests are the ones left in the
SRAM. If each slot waited on the other's mask, neither would ever write
(DR1).


Rules
-----

These are the rules the walker, scoreboard and sequencers implement. The
models pass with exactly these.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Statement
   * - R1
     - One walker, walks strictly in arrival order. A walk and its commit
       finish before the next walk starts.
   * - R2
     - At its commit a slot sets its pending bit on every node its sequencer
       will write: every new node, every node rewritten in place, and every
       ancestor up to and including the root. A node that the commit frees is
       never set.
   * - R3
     - A pending bit clears in the cycle that the slot's write buffer issues
       the write to the digest macros.
   * - R4
     - Every digest the younger update reads, during its walk or its commit,
       is looked up in the older slot's mask in the cycle the SRAM read is
       issued. A hit allocates a forward buffer entry (node index, captured
       flag, digest) and the path stack record points at the entry instead of
       holding a digest. A miss uses the SRAM data.
   * - R5
     - Every write issued by a slot's write buffer is compared with the other
       slot's forward entries. An entry with the same node index that has not
       captured yet takes the written digest. A flagged digest is never read
       from the SRAM again.
   * - R6
     - A compression whose input is a forward entry waits until the entry has
       captured.
   * - R7
     - The younger slot's write buffer holds its write while the older slot
       has that node pending. The older slot's writes never wait on the
       younger mask.
   * - R8
     - The sequencer forms every compression input from its path stack, its
       own earlier digests and its forward entries. It never reads the
       structure SRAM.
   * - R9
     - The commit waits while any node it is about to allocate is pending in
       either slot (see allocation below).
   * - R10
     - Results leave in arrival order. A slot's result waits until the other
       slot's update, if older, has sent its result.
   * - R11
     - A slot is released when its result has left, every job is done and its
       write buffer is empty. The age bit then passes to the other slot.


Decisions
---------

**Forward buffer size.** Each slot has two entries, freed at slot release.
Two is enough for any trie, not only for the model's. The younger path shares
a prefix with the older path, and the older slot holds pending only that path
plus, for an insert that splits an extension, the new lower extension beside
the new leaf. Along the shared prefix every sibling lies off the older path,
so at most one walk read hits: the sibling at the point where the two paths
part, or that lower extension when the younger walk ends at the older's new
leaf. Each update kind makes at most one commit read (the end leaf, the child
of a split or fused extension, or the root for an unchanged result). So an
update flags at most two digests. The pipeline model reaches two entries in
use, and with one entry it finds an overflow (case ``ordering_forward_two``
below). A third request is a design error and is caught by an assertion, so
there is no full-buffer behaviour to define.

**Lookup timing.** The lookup and the digest read happen in the same cycle,
and the pending bit clears in the cycle the write is issued. Each macro has
one port, so the read and the write are ordered by the arbiter, and the mask
state in the read cycle always matches the data that the read returns. A
design that looks up one cycle after the read would miss a write that lands
in between.

**Unchanged results.** An absent delete and every error status return the
current root digest, and that root may itself be pending in the older slot.
The commit reads the root digest with a lookup like any other read. The model
found this case (``UNCHECKED_ROOT_READ`` below) in addition to the three
kinds of commit read that the design review lists.

**Allocation waits, it does not skip.** The plan says the allocator never
hands out a node that either slot holds pending. This is not free: a younger
commit can free a node on the older path (U2 deletes beside U1's rewritten
root), U2 can finish first because its result does not wait for U1's writes,
and U3 can then take slot 1 while U1's root write is still in the buffer.
U3's lowest free node is then pending. If the allocator skipped it, U3 would
get different node indices than sequential application and the drain would
differ. So the commit waits until the older write lands, which it will
because the older slot never waits. This is rule R9.

**Writes to freed nodes.** The older slot's write to a node that the younger
commit freed is still issued and lands in the SRAM. It is harmless because
the node cannot be reallocated before the write (R9), and the drain sends
zero digest beats for a free node from the valid mask, not from the SRAM.

**Result hand-off.** The root digest goes to the result stream when it is
computed, before its write to the SRAM has landed. The slot stays busy until
the write buffer is empty.

**Arbitration.** The walker's reads always win a macro, and a sequencer's
write waits in its buffer. The models let the arbiters pick any order, so the
rules hold for every arbitration, not only for this priority. The four-cycle
walk step itself is a timing goal and is measured by the workload, not here.


What the models check
---------------------

``messages.m`` models the intake, walker, scoreboard and two sequencers as
state machines that exchange messages over one-place links (START, LOOKUP,
HIT, MISS, COMMIT, GO, WRITE, WRITTEN, FORWARD_REQUEST, FORWARD_DATA, ROOT,
ROOT_TAKEN, RELEASE, RELEASED). A message that the receiver's state does not
expect is an error. The trie is fixed at two levels with four leaves, and a
digest is reduced to the number of the update that last wrote it.

``pipeline.m`` models the walker step by step, the commit with every case of
the update semantics (change, insert into an empty tree, beside a leaf, into
an extension with and without a lower extension, delete at the root, beside a
leaf, branch or extension sibling, absent delete), the pending masks, forward
buffers, path stacks, write buffers and the node store. A digest is the key
and value map of its subtree plus the depth its top node starts at. A hash of
an input that no well-formed subtree gives (wrong extension length, a child
at the wrong depth, a freed record) yields BAD, so any stale or misread
digest shows in the root.

Both models start from one working set, take three freely chosen updates and
explore every interleaving. In the pipeline model an update is a three-bit
key with either a delete or the value i + 1 for update i. In the message
model it is a change of one of the four leaves or an absent delete.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Property
     - messages.m
     - pipeline.m
   * - Ownership
     - A write comes only from a slot that holds the node pending. No older
       digest overwrites a newer one.
     - A write comes only from a slot that holds the node pending. A write to
       a node freed since its commit finds the node still free. The allocator
       never hands out a pending node.
   * - Data
     - Every digest a sequencer uses was written by the update that
       sequential application names. The store holds the last writer of
       every node at the end.
     - Every root equals the root of sequential application. At the end
       every stored digest matches its record and children, and the root
       matches the sequential map.
   * - Order
     - Results in arrival order.
     - Results in arrival order.
   * - Deadlock
     - No state without an enabled rule before all results have left.
     - The same.
   * - Protocol
     - No unexpected message, no commit into a live slot, no release with a
       pending node.
     - No release with a pending node, no forward buffer overflow, no job
       list overflow.

The passing pipeline run also reaches every hazard that the rules exist for.
Its cover counts:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Hits
   * - Sibling taken from a forward entry
     - 11380
   * - End leaf of an insert taken from a forward entry
     - 434
   * - Child of a split extension taken from a forward entry
     - 728
   * - Child of a fused extension taken from a forward entry
     - 120
   * - Unchanged root taken from a forward entry
     - 11974
   * - Both forward entries in use
     - 5614
   * - Younger write held by the older mask
     - 33244
   * - Younger commit frees a node the older holds pending
     - 5520
   * - Write to a freed node
     - 7290
   * - Commit held by a pending free node
     - 62
   * - Younger rewrites a node the older holds pending
     - 25850


What the models leave out
-------------------------

The models do not check timing. A walk step is one rule, a compression is one
rule, and the arbiters are free interleaving without fairness. Only one
working set is used in each model, with three-bit keys, so extensions are at
most two bits long. Stubs, a full node store and a value lane equal to p are
not modelled; they end an update with an unchanged root, which follows the
same path as an absent delete. Fill, drain, reset and the register interface
are not modelled, and neither is the permutation core. The message model has
no frees or extensions; the pipeline model covers those. Neither model needed
to be cut down to stay under five minutes.


Runs
----

``make model`` compiles and runs both models (Rumur 2025.02.02, two threads,
C compiled with ``-O2 -mcx16``). Most of the time goes into compiling the
generated C, about 90 s for the pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Check time
     - Result
   * - messages.m
     - 207,306
     - 419,414
     - 1 s
     - no error
   * - pipeline.m
     - 689,860
     - 1,378,574
     - 7 s
     - no error

``make model-variants`` switches on each seeded mis-design and expects a
counterexample. Every one gives one.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Model
     - Setting
     - Counterexample
   * - messages
     - ``DR1_SYMMETRIC_WAIT``
     - Deadlock. U1 and U2 change leaf A0, both slots hold root, A and A0
       pending, and each write waits for the other slot.
   * - messages
     - ``DR2_REREAD_FLAGGED``
     - Read of a digest other than the sequential one. U1 changes B1, U2
       changes B0 and flags B1, U3 reuses slot 0 and changes B1 again, and
       U2 rereads B1 from U3.
   * - messages
     - ``DR3_SIBLINGS_ONLY``
     - Read of a digest other than the sequential one. U1 changes B0, U2 is
       an absent delete and reads the root before U1 has written it.
   * - pipeline
     - ``DR1_SYMMETRIC_WAIT``
     - Deadlock. U1 and U2 change 100.
   * - pipeline
     - ``DR2_REREAD_FLAGGED``
     - Wrong root for U2. U2 flags extension 9 as its root sibling, and U3
       frees node 9 in a fuse before U2 rereads it.
   * - pipeline
     - ``DR3_SIBLINGS_ONLY``
     - Wrong root for U2. U2 splits extension 9 and reads its child, branch
       8, before U1 has written it.
   * - pipeline
     - ``DR4_REREAD_STRUCTURE``
     - Wrong root for U1. U1 fuses the root into a two-bit extension, U2
       splits it to one bit, and U1 hashes the one-bit record.
   * - pipeline
     - ``UNCHECKED_ROOT_READ``
     - Wrong root for U3, an absent delete that reads the root before U2 has
       written it.
   * - pipeline
     - ``ALLOCATOR_NO_WAIT``
     - U3 is handed node 1 while U1's write to node 1 is still buffered.
   * - pipeline
     - ``FORWARDS`` = 1
     - Forward buffer overflow. U2 flags the root sibling and the root.


Bench cases
-----------

Every counterexample above is a directed case. A key is written as its
64-bit value, whose top three bits are the model's key and whose other bits
are zero. A value of 0 is a delete. Any other value is the model's value
number, and the case writes a random canonical value digest in its place,
drawn from the generator's fixed seed and different for every write.

The pipeline cases start from working set W1. Node 1 is a branch (left 2,
right 3), node 2 a one-bit extension at depth 1 (path bits zero) over node 4,
node 3 the leaf 0x8000000000000000, node 4 a branch (left 5, right 6), node 5
the leaf 0x0000000000000000 and node 6 the leaf 0x2000000000000000. Every
leaf holds a random value and the root index is 1. The message cases start
from W2: node 1 a branch over branches 2 and 3, node 2 over the leaves
0x0000000000000000 and 0x4000000000000000 (nodes 4 and 5), node 3 over
0x8000000000000000 and 0xC000000000000000 (nodes 6 and 7), every leaf with a
random value.

The updates are sent back to back, and the bench checks every result and the
drain against the reference model. Sent this way, each case opens its hazard
window, because an older compression takes about 260 cycles while a walk
step takes four. Orders that the top-level bench cannot force, such as a
write that lands in the lookup cycle, belong in the scoreboard's unit bench.

.. list-table::
   :header-rows: 1
   :widths: 24 6 46 24

   * - Case
     - Set
     - Updates
     - Hazard
   * - ``ordering_dr1_same_leaf``
     - W1
     - 0x8000000000000000 = 2, 0x8000000000000000 = 3
     - Root and leaf pending in both slots
   * - ``ordering_dr1_same_leaf_w2``
     - W2
     - 0x0000000000000000 = 2, 0x0000000000000000 = 3
     - The same on a two-level tree
   * - ``ordering_dr2_reuse``
     - W2
     - 0xC000000000000000 = 2, 0x8000000000000000 = 3, 0xC000000000000000 = 4
     - Flagged sibling set again by the reused slot
   * - ``ordering_dr2_freed``
     - W1
     - 0xA000000000000000 = 2, 0x0000000000000000 = 0, 0x2000000000000000 = 0
     - Flagged root sibling freed by U3
   * - ``ordering_dr3_split``
     - W1
     - 0xA000000000000000 = 2, 0xC000000000000000 = 3
     - Split of a new extension over a pending branch
   * - ``ordering_dr3_root_w2``
     - W2
     - 0x8000000000000000 = 2, 0x2000000000000000 = 0
     - Absent delete returns a pending root
   * - ``ordering_dr4_fused_root``
     - W1
     - 0x8000000000000000 = 0, 0x4000000000000000 = 3
     - Older rehash of a record the younger rewrites
   * - ``ordering_unchanged_root``
     - W1
     - 0xA000000000000000 = 2, 0x6000000000000000 = 3, 0xC000000000000000 = 0
     - Absent delete returns a pending root
   * - ``ordering_alloc_wait``
     - W1
     - 0x8000000000000000 = 0, 0x0000000000000000 = 0, 0x0000000000000000 = 4
     - Allocation of a node still pending in the older slot
   * - ``ordering_forward_two``
     - W1
     - 0x6000000000000000 = 2, 0xA000000000000000 = 0
     - Two forward entries in one update
