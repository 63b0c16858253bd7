Sweetgrass-SMU interface
========================

The SMU keeps a batch's working set of trie nodes in its own SRAM, applies a
stream of key and value updates to it in arrival order, and returns the new
root digest after every update. A batch runs in three phases. In LOAD the DMA
engine on the east edge fills the working set, in RUN the updates are applied,
and in DRAIN the block sends back every node that the batch changed. Software
moves the block from one phase to the next through the AXI4-Lite registers on
the north edge.

Everything a testbench or the DMA engine can see is given here. The internal
design is in the specification (Sweetgrass-SMU specification).


Ports
-----

The top module is ``smu`` with one parameter, ``SBOX_UNITS`` (default 2,
allowed 1 to 3), which changes throughput but no port. Ports appear in the
module header in the order below. "core" means the port is sampled or driven
on the rising edge of ``core_clk``, and "cfg" on the rising edge of
``cfg_clk``.

=================  ===  =====  =====  ==================================================
Name               Dir  Width  Clock  Meaning
=================  ===  =====  =====  ==================================================
core_clk           in   1             Core clock, 833 ps (1.2 GHz)
cfg_clk            in   1             Register clock, 1666 ps, core_clk divided by 2
                                      outside the block, rising edges aligned with
                                      core_clk
core_rst_n         in   1      core   Core reset, active low
cfg_rst_n          in   1      cfg    Register reset, active low
upd_valid          in   1      core   Update offered
upd_ready          out  1      core   Update accepted (high only in RUN)
upd_data           in   320    core   Key, value digest and tag (see Update and result
                                      words)
res_valid          out  1      core   Result offered
res_ready          in   1      core   Result taken
res_data           out  264    core   Root digest, tag and status
fill_valid         in   1      core   Fill beat offered
fill_ready         out  1      core   Fill beat accepted (high only in LOAD)
fill_data          in   128    core   One beat of a node record
fill_addr          in   9      core   Node index of the record
fill_beat          in   2      core   Beat number, 0, 1 or 2
drain_valid        out  1      core   Drain beat offered
drain_ready        in   1      core   Drain beat taken
drain_data         out  128    core   One beat of a node record
drain_addr         out  9      core   Node index of the record
drain_beat         out  2      core   Beat number, 0, 1 or 2
drain_done         out  1      core   High while the phase is LOAD and the core is not
                                      in reset, so nothing is left to drain and fill
                                      beats are accepted
s_axi_awvalid      in   1      cfg    AXI4-Lite write address channel
s_axi_awready      out  1      cfg
s_axi_awaddr       in   12     cfg    Byte address
s_axi_awprot       in   3      cfg    Ignored
s_axi_wvalid       in   1      cfg    AXI4-Lite write data channel
s_axi_wready       out  1      cfg
s_axi_wdata        in   32     cfg
s_axi_wstrb        in   4      cfg    Byte enables
s_axi_bvalid       out  1      cfg    AXI4-Lite write response channel
s_axi_bready       in   1      cfg
s_axi_bresp        out  2      cfg    Write response
s_axi_arvalid      in   1      cfg    AXI4-Lite read address channel
s_axi_arready      out  1      cfg
s_axi_araddr       in   12     cfg    Byte address
s_axi_arprot       in   3      cfg    Ignored
s_axi_rvalid       out  1      cfg    AXI4-Lite read data channel
s_axi_rready       in   1      cfg
s_axi_rdata        out  32     cfg
s_axi_rresp        out  2      cfg    Read response
irq                out  1      cfg    Interrupt, active high
scan_en            in   1             Scan shift enable, held low in functional mode
scan_in            in   16            Scan chain inputs
scan_out           out  16            Scan chain outputs, tied low in the RTL until
                                      the chains are stitched
=================  ===  =====  =====  ==================================================

The east edge carries the ``upd_``, ``res_``, ``fill_`` and ``drain_`` ports
(871 pins). Everything else is on the north edge.


Stream transfers
----------------

The four east streams share one handshake. A transfer takes place at a rising
edge of ``core_clk`` at which valid and ready are both high. Once the block
raises ``res_valid`` or ``drain_valid`` it keeps it high, with the data
unchanged, until the transfer. The only exception is a core reset, which drops
every valid at once (see Resets). The block expects the same of the DMA on
``upd_`` and ``fill_``, although it does not depend on it.

``upd_ready`` may fall in any cycle, also while ``upd_valid`` is high and
before a transfer. No latency is fixed, so a testbench must not expect it to
stay high, to rise within a given time, or a result to appear a given number
of cycles after its update. ``fill_ready`` is high throughout LOAD, outside a
core reset.

Every east port is registered at the block edge. An input is captured in a
flop at the transfer edge, and every east output comes from a flop, gated
only by the domain's reset. No east output depends on an east input in the
same cycle.


Update and result words
~~~~~~~~~~~~~~~~~~~~~~~

A digest is eight lanes of 31 bits, each a canonical value of the field
(0 to 2^31 - 2). Lane ``i`` of a packed digest sits at ``[31*i +: 31]`` of the
digest field.

=========================  ===================================================
Field                      Contents
=========================  ===================================================
``upd_data[63:0]``         Key
``upd_data[311:64]``       Value digest, lane i at ``[64+31*i +: 31]``.
                           All zero means delete.
``upd_data[319:312]``      Tag, returned unchanged with the result
``res_data[247:0]``        Root digest after the update, lane i at
                           ``[31*i +: 31]``
``res_data[255:248]``      Tag of the update
``res_data[263:256]``      Status (see Status codes)
=========================  ===================================================

Every accepted update gets exactly one result unless a core reset drops it,
and results leave in the order in which the updates were accepted. The tag is
not interpreted, so two updates may carry the same tag.


Node records and beats
~~~~~~~~~~~~~~~~~~~~~~

The node store holds 512 indices of 9 bits. Index 0 is the null index. It is
never stored, and a root index of 0 means the empty tree, whose root digest is
zero. Nodes 1 to 511 are usable. A record is 384 bits and moves as three
128-bit beats, always with the same node index on ``fill_addr`` or
``drain_addr``.

==========  ===========  =============================================
Beat        Bits         Contents
==========  ===========  =============================================
0           [123:0]      Digest lanes 0 to 3, lane i at ``[31*i +: 31]``
0           [127:124]    Zero
1           [123:0]      Digest lanes 4 to 7, the same way
1           [127:124]    Zero
2           [2:0]        Type: 0 free, 1 stub, 2 leaf, 3 branch,
                         4 extension
2           [9:3]        Path length, 0 to 64
2           [73:10]      Path bits of an extension, or the key of a leaf
2           [82:74]      Left child index (the child of an extension)
2           [91:83]      Right child index
2           [127:92]     Zero
==========  ===========  =============================================

Fields that a type does not use are zero. A branch has length 0, no path bits
and two non-zero children. A leaf stores its whole key, length 64 and no
children. An extension keeps its single child in the left child field and a
zero right field. A stub carries only its digest. A leaf's digest field holds
the leaf's node digest, not its value, and an extension holds no value at all.


Keys and path bits
~~~~~~~~~~~~~~~~~~

The walk consumes a key from its most significant bit. At depth ``d`` the
branch bit is ``key[63-d]``, and 0 goes left, 1 goes right. The root sits at
depth 0.

An extension at depth ``d`` with length ``L`` covers depths ``d`` to
``d+L-1``, which are key bits ``[63-d]`` down to ``[64-d-L]``. Its path bits
are stored at those same absolute positions of the 64-bit path field, and
every other bit of the field is zero. For example, an extension at depth 5
with length 3 covers ``key[58:56]``. If its bits are 101, the field is
``0x0500_0000_0000_0000``, and a key passes the extension when its bits
``[58:56]`` are 101 as well.

Path bits sit at absolute positions so that splitting and fusing extensions
is a mask and an OR, and so that a leaf and an extension share one packing in
the hash.


Hash inputs
~~~~~~~~~~~

A node digest is output lanes 0 to 7 of one Poseidon2 permutation, with no
feed-forward. The permutation and its constants are given in the
specification (Sweetgrass-SMU specification, section Data and hashing). The
16 input lanes are formed as follows, where ``F`` is the 64-bit key of a leaf
or the path field of an extension.

=========  =======================  =======================  ===================
Lane       Leaf                     Extension                Branch
=========  =======================  =======================  ===================
0 to 7     Value digest lanes 0-7   Child digest lanes 0-7   Left child digest
8          ``F[63:42]``             ``F[63:42]``             Right digest lane 0
9          ``F[41:21]``             ``F[41:21]``             Right digest lane 1
10         ``F[20:0]``              ``F[20:0]``              Right digest lane 2
11 to 14   0                        0                        Right lanes 3 to 6
15         320 (2 * 128 + 64)       512 + L (4 * 128 + L)    Right digest lane 7
=========  =======================  =======================  ===================

Because a leaf hashes its full key, its digest does not depend on its depth.
A leaf can move up or down the trie without being rehashed, and the empty
subtree needs no hash at all.


Fill
~~~~

Fill beats are accepted only in LOAD. A node is written by beats 0, 1 and 2
in that order, all with the same ``fill_addr``. On beat 2 the record is
stored and the node's valid bit is set if the type is not free, or cleared
if it is. Filling a node twice in one LOAD leaves the later record. Filling
marks no node dirty.

The block tracks the expected beat number. It expects beat 0 after a core
reset and after every completed or discarded record. Each case below is
accepted (``fill_ready`` stays high) and handled as shown.

=====================================  ==========================================
Beat offered                           Outcome
=====================================  ==========================================
The expected beat, same ``fill_addr``  Taken into the record
Beat 0 while beat 1 or 2 is expected   The partial record is discarded and a new
                                       record starts with this beat
Beat 1 or 2 out of sequence            Dropped, and the partial record is
                                       discarded. The block then expects beat 0.
Beat 1 or 2 with a ``fill_addr``       Handled as out of sequence
other than its beat 0
Beat number 3                          Handled as out of sequence
``fill_addr`` 0                        Follows the same sequence rules, but the
                                       record is never stored and no valid bit
                                       changes
=====================================  ==========================================

A discarded record changes no valid bit. The DMA must fill that node again
with a whole record before the run. Phase changes do not touch the beat
sequence, so a record must be complete before software starts the run.
After a core reset mid-record, the DMA restarts at beat 0 of that record (see
Resets), and any beat 1 or 2 it still offers is dropped.


Fill contract
~~~~~~~~~~~~~

The working set is a pruned copy of the shard's trie, and the block cannot
check it. The DMA must keep these rules, or the roots will not match the
full tree.

* Every node on the path of a key that the batch updates is filled as a
  real node (leaf, branch or extension), down to where the key's walk ends.
* A stub always stands for a subtree whose top node is a branch.
* A sibling of a path node that is a leaf or an extension is filled as a
  real node. The child of such an extension may be a stub.
* Every digest matches its children under the hash inputs above, and every
  record uses the layout above. A branch's children are non-zero, and an
  extension's child is a branch or a stub.
* The root index names a filled node, or is 0 for the empty tree.

The second and third rules exist for deletes. When a leaf is deleted its
sibling moves up and may fuse with the extensions around it, which needs to
know whether the sibling is a leaf, an extension or something else. A stub
beside the path is taken to be a branch. An update whose walk enters a stub
ends with status 0x80 and changes nothing.


Drain
~~~~~

Drain beats are sent only in DRAIN, and only after every accepted update's
result has left. The block then sends every dirty node in ascending index
order, beats 0, 1 and 2 for each, with ``drain_addr`` and ``drain_beat``
set. A node is dirty if an update in the batch wrote, allocated or freed it.
A node that ends the batch free drains as two all-zero digest beats and a
structure word of type free with every other bit zero.

``drain_valid`` may stay low for any number of cycles between beats and
between records while the block searches the dirty mask. A gap never means
the end. The end is marked by ``drain_done``, which rises after the last
beat has been taken. The block then clears the valid and dirty masks and the
root index, and returns to LOAD. A batch with no dirty node goes from DRAIN
straight back to LOAD without a beat.

Back-pressure on ``drain_ready`` holds the current beat. No beat is lost,
repeated or reordered. While ``drain_valid`` is low, ``drain_addr``,
``drain_beat`` and ``drain_data`` keep the last beat taken (all zero after a
core reset).


Update outcomes
---------------

An update walks from the root. At a branch at depth ``d`` it takes
``key[63-d]``. At an extension it compares the extension's path bits with
the key over the extension's range. If they are equal it continues at the
child at depth ``d+L``, and otherwise the walk ends at the first depth ``p``
where they differ. A walk ends at a leaf, at an extension mismatch, at a stub
or at the empty tree.

Before the walk, a value with a lane equal to 0x7fffffff ends the update with
status 0x82. Otherwise the outcome depends on where the walk ends.

=============================  =====================  ===================
Walk ends at                   Value non-zero         Value all zero
=============================  =====================  ===================
Empty tree (root index 0)      Insert into empty      Absent (0x03)
                               tree (0x01)
Leaf with the same key         Change (0x00)          Delete (0x02)
Leaf with another key          Insert at leaf (0x01)  Absent (0x03)
Extension mismatch             Insert at extension    Absent (0x03)
                               (0x01)
Stub                           Stub (0x80)            Stub (0x80)
=============================  =====================  ===================

An insert that needs more nodes than are free ends with 0x81. An absent
delete and every error leave the trie as it was and return the unchanged
root digest.

New nodes come from the lowest indices among 1 to 511 that are not valid,
counted before the update frees anything, and are handed out in the order
in which the rules below name them. A freed node becomes not valid when the
update commits, so the next update can reuse it but the same one cannot.
Every new or rewritten node and every node on the path above the change is
rehashed bottom-up, once. The number of permutations an update runs is that
count of rehashed nodes.

Change
   The leaf's digest is recomputed from the new value. Writing the value a
   leaf already holds still rehashes the whole path and reports 0x00.

Insert into an empty tree
   Allocate N, a leaf with the new key, and make it the root.

Insert at leaf L (depth ``d``, first differing depth ``p >= d``)
   Allocate N (new leaf), B (branch at depth ``p``) and, only if ``p > d``,
   E (extension over depths ``d`` to ``p-1`` with the key's bits there,
   length ``p-d``, child B). B's child on the new key's side at depth ``p``
   is N and the other child is L. The parent of L, or the root, now points to
   E if there is one, else to B. L itself is not rehashed.

Insert at extension X (depth ``d``, length ``L``, first differing depth ``p``)
   Allocate N, B (branch at depth ``p``) and, only if ``d+L-p-1 > 0``, E2
   (lower extension over depths ``p+1`` to ``d+L-1`` with X's bits there,
   child X's old child). B's child on the new key's side is N, and the other
   child is E2 if allocated, else X's old child. If ``p > d``, X is
   rewritten in place as the upper extension over depths ``d`` to ``p-1``
   with child B. If ``p == d``, X is freed and its parent, or the root, points
   to B.

Delete of the root leaf
   The leaf is freed and the root index becomes 0 (zero digest). No
   permutation runs.

Delete of any other leaf
   The leaf's parent P is a branch, S is the leaf's sibling under P, and U is
   the extension directly above P, if there is one. The leaf is freed, and
   then:

   * S is a leaf. P is freed, and U too if present. S takes the place of U,
     or of P if there is no U, and is not rehashed.
   * S is a branch or a stub. If U exists it is rewritten with length + 1,
     its path bits ORed with S's side bit at P's depth, and child S, and P is
     freed. Without U, P is rewritten in place as a 1-bit extension over S.
   * S is an extension X2. As for a branch, but the fused extension also
     takes X2's bits and length, and X2's child becomes its child. X2 is
     freed.

   At most three nodes are freed.


Worked examples
~~~~~~~~~~~~~~~

Every example except the empty-tree insert and the root-leaf delete starts
from the working set T below, with root index 1 and nodes 9 to 511 free.
Keys are 64-bit hex values, and only their leading bits matter here.

::

   1  branch, depth 0
   |-- 0: 2  branch, depth 1
   |      |-- 0: 3  leaf, key A = 0x1000_0000_0000_0000
   |      `-- 1: 4  stub (keys 01...)
   `-- 1: 5  extension, depth 1, length 2, path 0x4000_0000_0000_0000 (key[62:61] = 10)
          `-- 6  branch, depth 3
                 |-- 0: 7  leaf, key B = 0xC000_0000_0000_0000
                 `-- 1: 8  stub (keys 1101...)

The last column lists the rehashed nodes, children before parents, so their
number is the update's permutation count. The root index stays 1 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 22 6 40 10 22

   * - Update
     - Status
     - Nodes allocated or rewritten
     - Freed
     - Rehashed
   * - Change of key B (value non-zero)
     - 0x00
     - 7 (new digest)
     -
     - 7, 6, 5, 1
   * - Insert of key B into an empty store (root 0)
     - 0x01
     - N = 1, leaf B. Root index 1.
     -
     - 1
   * - Insert of key C = 0x0800_0000_0000_0000 at leaf 3 (d = 2, p = 3)
     - 0x01
     - N = 9 leaf C, B = 10 branch at depth 3 (left 9, right 3), E = 11
       extension at depth 2 (length 1, path 0, child 10). Node 2's left
       child becomes 11.
     -
     - 9, 10, 11, 2, 1
   * - Insert of key D = 0xE000_0000_0000_0000 at extension 5 (d = 1,
       p = 2)
     - 0x01
     - N = 9 leaf D, B = 10 branch at depth 2 (left 6, right 9). Node 5
       becomes length 1, path 0x4000_0000_0000_0000, child 10.
     -
     - 9, 10, 5, 1
   * - Insert of key F = 0x8000_0000_0000_0000 at extension 5 (p = d = 1)
     - 0x01
     - N = 9 leaf F, B = 10 branch at depth 1 (left 9, right 11), E2 = 11
       extension at depth 2 (length 1, path 0, child 6). Node 1's right
       child becomes 10.
     - 5
     - 9, 11, 10, 1
   * - Delete of key B (S = stub 8 on the right, U = 5)
     - 0x02
     - Node 5 becomes length 3, path 0x5000_0000_0000_0000, child 8.
     - 7, 6
     - 5, 1
   * - Delete of key A (S = stub 4 on the right, no U)
     - 0x02
     - Node 2 becomes an extension at depth 1, length 1, path
       0x4000_0000_0000_0000, child 4.
     - 3
     - 2, 1
   * - Delete of key C after its insert (S = leaf 3, U = 11)
     - 0x02
     - Node 2's left child becomes 3 again.
     - 9, 10, 11
     - 2, 1
   * - Delete of key F after its insert (S = extension 11, no U)
     - 0x02
     - Node 10 becomes an extension at depth 1, length 2, path
       0x4000_0000_0000_0000, child 6.
     - 9, 11
     - 10, 1
   * - Delete of key D after its insert (S = branch 6 on the left, U = 5)
     - 0x02
     - Node 5 becomes length 2, path 0x4000_0000_0000_0000, child 6.
     - 9, 10
     - 5, 1
   * - Delete of key B when leaf 1 (key B) is the only node and the root
     - 0x02
     - Root index 0, zero root digest.
     - 1
     -
   * - Delete of key 0x0400_0000_0000_0000 (walk ends at leaf 3)
     - 0x03
     -
     -
     -
   * - Delete of key 0x8000_0000_0000_0000 (mismatch at extension 5)
     - 0x03
     -
     -
     -
   * - Any update of key 0x7000_0000_0000_0000 (walk enters stub 4)
     - 0x80
     -
     -
     -

The three deletes that follow an insert return exactly T's root digest,
because a leaf's digest does not depend on its depth. After the insert of F,
for example, the batch's drain sends nodes 1, 5, 9, 10 and 11 in that order,
node 5 as a free record.


Status codes
~~~~~~~~~~~~

======  ============  ==================================================
Code    Name          Meaning
======  ============  ==================================================
0x00    changed       A leaf with the key existed and took the new value
0x01    inserted      The key was added
0x02    deleted       The key's leaf was removed
0x03    absent        Delete of a key that is not in the trie, no change
0x80    stub          The walk entered a stub, no change
0x81    full          The insert needs more free nodes than there are,
                      no change
0x82    noncanonical  A value lane equals 0x7fffffff, no change
======  ============  ==================================================

Codes 0x80 and above are errors. They count in the ERRORS register and set
IRQ_STATUS.ERROR when the result is taken. Code 0x81 also sets
IRQ_STATUS.FULL. A later insert of the batch fails too only if it needs more
nodes than are free at its own commit.


Batch phases
------------

The phase is held in the core domain and can be read in STATUS. After a core
reset, and after every drain, the block is in LOAD.

======  ==================  =========================================
Phase   Entered by          Left by
======  ==================  =========================================
LOAD    Core reset, or the  CTRL.START_RUN
        end of a drain
RUN     CTRL.START_RUN      CTRL.START_DRAIN
DRAIN   CTRL.START_DRAIN    The last drain beat taken, or no dirty
                            node once all results have left
======  ==================  =========================================

========================  ===========  =========  ==========  ===========  ==========
Phase                     upd_ready    res_valid  fill_ready  drain_valid  drain_done
========================  ===========  =========  ==========  ===========  ==========
Core in reset             low          low        low         low          low
LOAD                      low          low        high        low          high
RUN                       may be high  as needed  low         low          low
DRAIN, results pending    low          as needed  low         low          low
DRAIN, sending nodes      low          low        low         as needed    low
========================  ===========  =========  ==========  ===========  ==========

The AXI4-Lite port works in every phase. A bench can check three rules at
every edge. ``fill_ready`` is high only while ``drain_done`` is high,
``upd_ready`` only in RUN, and ``drain_valid`` only in DRAIN. A transfer taken
at the edge where the phase changes belongs to the old phase. For example, an
update accepted at the same edge as START_DRAIN takes effect still gets its
result, and its nodes are drained.

A batch from software's side:

#. Wait for ``drain_done`` (or IRQ_STATUS.DRAIN_DONE) and fill the working
   set.
#. Write ROOT_INDEX, then CTRL.START_RUN.
#. Stream the updates and collect the results.
#. Once the last result has been taken, read ROOT_INDEX for the batch's
   final root index. Then write CTRL.START_DRAIN and collect the drain beats
   until ``drain_done`` rises.

ROOT_INDEX follows the updates during RUN and is cleared to 0 at the end of
the drain, so step 4 reads it before the drain completes.


Registers
---------

The AXI4-Lite slave runs on ``cfg_clk`` with a 12-bit byte address and 32-bit
data. Address bits [1:0] are ignored, and every response is OKAY (0). Bits
not listed read 0, and writes to them are ignored.

======  =================  ======  ==============================================
Offset  Name               Access  Contents
======  =================  ======  ==============================================
0x000   ID                 RO      0x534D5501
0x004   CTRL               WO      Bit 0 START_RUN, bit 1 START_DRAIN, bit 2
                                   CLEAR_STATS. Writing 1 acts once, writing 0
                                   does nothing. Reads 0.
0x008   STATUS             RO      [1:0] phase (0 LOAD, 1 RUN, 2 DRAIN), bit 2
                                   busy, bit 3 core in reset
0x00C   ROOT_INDEX         RW      [8:0] root index. A write is taken only in
                                   LOAD. A read returns the core's current value.
0x010   IRQ_ENABLE         RW      Bit 0 DRAIN_DONE, bit 1 ERROR, bit 2 FULL
0x014   IRQ_STATUS         RW1C    Bit 0 DRAIN_DONE, bit 1 ERROR, bit 2 FULL
0x020   UPDATES            RO      Results taken
0x024   COMPRESSIONS       RO      Permutations of updates that changed the
                                   tree (see below)
0x028   ERRORS             RO      Results taken with status 0x80 or above
0x02C   FREE_NODES         RO      [9:0] nodes among 1 to 511 that are not valid
0x030   MAX_WALK_STEP      RO      [7:0] largest number of cycles from one node
                                   index of a walk to the next
0x034   MAX_PARTIAL_ROUND  RO      [7:0] largest number of cycles from lane 0
                                   entering one partial round to lane 0 entering
                                   the next
0x038   RUN_CYCLES         RO      Core cycles from the edge that accepted the
                                   first update to the edge that sent the
                                   latest result, both counted
======  =================  ======  ==============================================

Register values after reset:

* The core reset sets the phase to LOAD, ROOT_INDEX to 0, FREE_NODES to 511,
  and UPDATES, COMPRESSIONS, ERRORS, MAX_WALK_STEP, MAX_PARTIAL_ROUND and
  RUN_CYCLES to 0.
* The cfg reset sets IRQ_ENABLE and IRQ_STATUS to 0.

CLEAR_STATS zeroes UPDATES, COMPRESSIONS, ERRORS, MAX_WALK_STEP,
MAX_PARTIAL_ROUND and RUN_CYCLES, and starts a new RUN_CYCLES window. It does
not touch FREE_NODES, which is a live count. RUN_CYCLES reads 0 until a result
has been sent in the window. Only an update accepted in the window starts the
count, so a result sent before the window's first accepted update leaves
RUN_CYCLES at 0. A window can span several batches, including the LOAD and
DRAIN time between them, so a bench that measures one batch clears the
statistics before it.

MAX_WALK_STEP and MAX_PARTIAL_ROUND saturate at 255. After a batch that ran
a permutation, MAX_PARTIAL_ROUND reads 9 at every SBOX_UNITS (the limit is
11). It counts from one partial round to the next, so the step from the last
partial round into the final full rounds is not included.

A sequencer starts the new leaf's permutation as soon as an update reaches
its slot, while the walk is still running, because the leaf digest depends
on the update alone. When an update with a non-zero value then ends without
a change (status 0x80 or 0x81), that permutation is dropped and not counted, so
COMPRESSIONS always equals the sum of the model's compression counts. The
counters and FREE_NODES follow their events by up to three core cycles,
which software sees only as a read that comes just too early. A commit
allocates and frees its nodes one at a time, so FREE_NODES read during a
commit may show a count between those before and after it.

STATUS.busy is high while any accepted update has not yet had its result
taken. STATUS bit 3 is high while the core domain is in reset, and the phase
then reads LOAD.

Writes honour ``wstrb`` byte by byte. A byte whose strobe is low is not
written, so a CTRL write with ``wstrb[0]`` low has no effect, and bit 8 of
ROOT_INDEX is written only with ``wstrb[1]``.

Registers fed by the core (STATUS, ROOT_INDEX, the counters) can lag the
core by a few cycles. A read is exact once the core has been idle for
4 ``cfg_clk`` cycles.


Writes that act in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to CTRL or ROOT_INDEX acts in the core domain. Its B response is sent
only after the core has taken it, so a read that is issued after that
response sees the effect. For example, STATUS reads RUN after the B response
of a START_RUN write made in LOAD. While the core is in reset such a write
waits, and the core takes it once the reset has ended.

Reads never wait on the core. Write responses return in the order of the
writes, so a write to any register that follows a waiting CTRL or ROOT_INDEX
write waits behind it. Writes take effect in the order in which they were
accepted, so ROOT_INDEX followed by START_RUN always starts the run from the
new root.


Interrupt
~~~~~~~~~

IRQ_STATUS holds three events, and IRQ_ENABLE has one enable bit for each of
them in the same place.

===  ==========  ===================================================
Bit  Name        Set when
===  ==========  ===================================================
0    DRAIN_DONE  a drain completes, also one with no dirty node
1    ERROR       a result with status 0x80 or above is taken
2    FULL        a result with status 0x81 is taken
===  ==========  ===================================================

A result with status 0x81 therefore sets both ERROR and FULL, while results
with status 0x80 or 0x82 set ERROR alone. Each bit is set no later than
4 ``cfg_clk`` cycles after its event and stays set until software writes 1
to it. Two events of one kind before the clear leave the bit set once. FULL
behaves like the other two bits in every other respect, through both resets
(section Resets) and when a write meets an event (section Requests that
meet).

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` over bits 2 to 0, registered in the
cfg domain, so it follows a change of either register by one ``cfg_clk``
cycle. The host can enable FULL alone to stop its update stream and drain
early.

Software tells releases apart by writing 1 to IRQ_ENABLE bit 2 and reading it
back after the write's B response, which returns 1 in releases 1.3 and 2.0
and 0 in earlier ones (ID is the same in all releases).


Resets
------

Each reset pin passes through two plain flops clocked by its own domain's
clock. Assertion and release are both synchronous, so a change of the pin
reaches the logic after two rising edges. While a domain's reset is high,
every ready and valid output of that domain is low, no transfer takes place
on its ports, and its logic is cleared at every edge.

Number the rising edges of the pin's own clock, with edge 1 the first at
which the pin is sampled low and edge m the first at which it is sampled
high again.

* Transfers at edges 1 and 2 complete normally.
* From just after edge 2, every ready and valid output of the domain is low,
  and so is ``drain_done`` in the core domain. No transfer takes place at
  edges 3 to m+1.
* The logic is cleared at edge 3, including flops behind a closed clock gate,
  and at every edge up to m+1.
* Ready and valid outputs may rise again just after edge m+1, so the first
  transfer can complete at edge m+2.

The minimum length is 4 rising edges of the pin's own clock: ``core_rst_n``
low for 4 ``core_clk`` edges, and ``cfg_rst_n`` low for 4 ``cfg_clk`` edges
(8 ``core_clk`` cycles). A shorter pulse may leave the domain partly reset
and must not be used. The two pins may be asserted and released in any order
and at any time relative to each other.

================  ================================  ================================
Reset             Cleared                           Kept
================  ================================  ================================
core_rst_n alone  The whole core domain: phase      The cfg domain: IRQ_ENABLE,
                  LOAD, valid and dirty masks,      IRQ_STATUS, ``irq``, and any
                  root index, the partial fill      CTRL or ROOT_INDEX write not yet
                  record, every update in flight    taken by the core, which waits
                  (dropped with no result), a       and is taken after the reset
                  drain in progress, the counters   ends
                  and maxima
cfg_rst_n alone   The register block: IRQ_ENABLE,   The core domain: phase, masks,
                  IRQ_STATUS, ``irq``, any AXI      root index, counters, and every
                  transaction in progress, and any  update, result and drain in
                  write not yet taken by the core   progress, which carry on
================  ================================  ================================

A core reset raises no interrupt event, and drops a drain, error or full event that
the cfg domain has not yet taken. A core reset in DRAIN abandons the
drain. The dirty nodes not yet sent are lost. ``drain_done`` is low while the
reset lasts, like every ready and valid output, and rises with ``fill_ready``
after it. The DMA must then drop a partial drain record, refill the working
set and restart the batch. A core reset also clears the valid mask, so a fill
in progress must be started again from its first record.

After a cfg reset the AXI master must start again, because a transaction in
progress gets no response. A CTRL or ROOT_INDEX write that the core had taken
before the reset keeps its effect. Software can read STATUS and ROOT_INDEX to
find out which happened.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address,
node or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two updates to one key, back to back
     - Applied strictly in arrival order, and the second sees the first. An
       insert of a new key followed by its delete returns, for the second,
       the root digest from before the insert.
   * - Two updates whose paths share nodes, in flight together
     - Every result is bit-exact with applying the updates one at a time in
       arrival order. The rules that make this so are in the specification
       (Update ordering and hazards).
   * - Update offered in LOAD or DRAIN, for example during a fill
     - Not accepted. ``upd_ready`` stays low until RUN.
   * - Fill offered in RUN or DRAIN
     - Not accepted. ``fill_ready`` stays low until the drain is done and
       ``drain_done`` is high.
   * - Fill beat taken at the edge where START_RUN takes effect
     - Belongs to LOAD and is stored as usual.
   * - Fill beat out of sequence, or with ``fill_addr`` 0
     - Accepted and dropped as given in Fill.
   * - Two fills of one node in a LOAD
     - The later complete record is kept.
   * - ``drain_ready`` low
     - The beat is held with ``drain_valid`` high until taken. The drain and
       ``drain_done`` wait.
   * - ``res_ready`` low
     - The result is held. Once the block's buffers are full, ``upd_ready``
       falls until results are taken.
   * - START_DRAIN while updates are in flight
     - Their results leave first, then the drain starts.
   * - START_RUN outside LOAD, START_DRAIN outside RUN
     - Ignored, response OKAY.
   * - START_RUN and START_DRAIN in one write
     - Each bit is judged against the phase when the core takes the write.
       In LOAD the run starts and START_DRAIN is ignored. In RUN the drain
       starts and START_RUN is ignored.
   * - ROOT_INDEX write outside LOAD
     - Ignored, response OKAY, and the value read is unchanged.
   * - AXI write and read arriving in the same cycle
     - The read is served at once and the write one cycle later, so a read
       of IRQ_ENABLE or IRQ_STATUS returns the value from before the write.
       The same holds for a read whose AR is taken in the cycle after the
       later of the write's AW and W. A read of a register fed by the core
       may return the value from before or after the core takes a CTRL or
       ROOT_INDEX write. To see any write's effect, read after its B
       response.
   * - Write of 1 to an IRQ_STATUS bit in the cycle its event sets it
     - The bit stays set, so no event is lost.
   * - CLEAR_STATS in the cycle of a counted event
     - The order is free. The event is counted in the old window or the new
       one.
   * - Write to an RO register or an unmapped address
     - Ignored, response OKAY. Unmapped addresses read 0.
   * - Core reset during a CTRL or ROOT_INDEX write
     - The write waits and is taken after the reset. For example, ROOT_INDEX
       = 5 written during a core reset leaves the root index at 5 in LOAD. A
       write that the core takes at edge 1 or 2 acts and is then cleared with
       the core domain.
   * - Cfg reset during a CTRL or ROOT_INDEX write
     - Dropped if the core has not taken it, otherwise its effect stands. No
       response is sent.
   * - Both resets during such a write
     - The cfg reset drops it if the core has not taken it.
   * - Core event (drain done, error or full result) while the cfg domain
       is in reset
     - The order is free. The IRQ_STATUS bit may be set after the reset
       ends, or the event may be lost. The core's counters are exact either
       way.
   * - Core reset with updates in flight or a drain running
     - Dropped as given in Resets. Results and beats not taken by edge 2
       are lost.
