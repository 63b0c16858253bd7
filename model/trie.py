"""Reference model of the node store and the update rules.

The store holds 512 records, index 0 being the null index. A batch is run as the
block runs it: fill beats load the records, the root index is set, every update
walks from the root, commits its structural change and rehashes bottom-up, and the
drain sends every dirty node in ascending index order. Updates are applied one at a
time in arrival order, which is the result the pipelined block must reproduce.
"""

from dataclasses import dataclass, field

from constants import P
from poseidon2 import (
    TYPE_BRANCH,
    TYPE_EXTENSION,
    TYPE_FREE,
    TYPE_LEAF,
    TYPE_STUB,
    ZERO_DIGEST,
    branch_digest,
    extension_digest,
    leaf_digest,
)

NODES = 512
KEY_BITS = 64

STATUS_CHANGED = 0x00
STATUS_INSERTED = 0x01
STATUS_DELETED = 0x02
STATUS_ABSENT = 0x03
STATUS_STUB = 0x80
STATUS_FULL = 0x81
STATUS_NONCANONICAL = 0x82

STATUS_NAMES = {
    STATUS_CHANGED: "changed",
    STATUS_INSERTED: "inserted",
    STATUS_DELETED: "deleted",
    STATUS_ABSENT: "absent",
    STATUS_STUB: "stub",
    STATUS_FULL: "full",
    STATUS_NONCANONICAL: "noncanonical",
}


def key_bit(key, depth):
    return (key >> (KEY_BITS - 1 - depth)) & 1


def span_mask(depth, length):
    if length == 0:
        return 0
    return ((1 << length) - 1) << (KEY_BITS - depth - length)


def first_difference(a, b):
    """Depth of the first differing key bit, or 64 when equal."""
    return KEY_BITS - (a ^ b).bit_length()


def pack_lanes(lanes):
    word = 0
    for i, lane in enumerate(lanes):
        word |= lane << (31 * i)
    return word


def unpack_lanes(word, count):
    return tuple((word >> (31 * i)) & P for i in range(count))


@dataclass
class Node:
    type: int = TYPE_FREE
    length: int = 0
    bits: int = 0
    left: int = 0
    right: int = 0
    digest: tuple = ZERO_DIGEST

    def structure_word(self):
        return (self.type
                | (self.length << 3)
                | (self.bits << 10)
                | (self.left << 74)
                | (self.right << 83))

    def beats(self):
        return [pack_lanes(self.digest[0:4]), pack_lanes(self.digest[4:8]), self.structure_word()]

    @staticmethod
    def from_beats(beats):
        word = beats[2]
        return Node(
            type=word & 0x7,
            length=(word >> 3) & 0x7F,
            bits=(word >> 10) & ((1 << 64) - 1),
            left=(word >> 74) & 0x1FF,
            right=(word >> 83) & 0x1FF,
            digest=unpack_lanes(beats[0], 4) + unpack_lanes(beats[1], 4),
        )


def stub(digest):
    return Node(type=TYPE_STUB, digest=tuple(digest))


@dataclass
class Result:
    tag: int
    status: int
    root_digest: tuple
    compressions: int

    def res_word(self):
        return pack_lanes(self.root_digest) | (self.tag << 248) | (self.status << 256)


@dataclass
class Walk:
    path: list = field(default_factory=list)
    end: str = "empty"
    mismatch: int = 0


class NodeStore:

    def __init__(self):
        self.nodes = [Node() for _ in range(NODES)]
        self.valid = [False] * NODES
        self.dirty = set()
        self.root = 0
        self.fill_expected = 0
        self.fill_addr = 0
        self.fill_partial = []

    # fill

    def fill_beat(self, addr, beat, data):
        if beat != self.fill_expected or (beat != 0 and addr != self.fill_addr):
            self.fill_expected = 0
            self.fill_partial = []
            if beat != 0:
                return
        if beat == 0:
            self.fill_addr = addr
            self.fill_partial = []
        self.fill_partial.append(data)
        if beat < 2:
            self.fill_expected = beat + 1
            return
        self.fill_expected = 0
        if addr == 0:
            return
        node = Node.from_beats(self.fill_partial)
        self.nodes[addr] = node
        self.valid[addr] = node.type != TYPE_FREE

    def load(self, beats, root):
        for addr, beat, data in beats:
            self.fill_beat(addr, beat, data)
        self.root = root
        self.dirty = set()

    # queries

    def free_count(self):
        return sum(1 for i in range(1, NODES) if not self.valid[i])

    def root_digest(self):
        return ZERO_DIGEST if self.root == 0 else self.nodes[self.root].digest

    def walk(self, key):
        walk = Walk()
        index = self.root
        depth = 0
        while index != 0:
            node = self.nodes[index]
            assert self.valid[index], f"walk reached invalid node {index}"
            walk.path.append((index, depth))
            if node.type == TYPE_STUB:
                walk.end = "stub"
                return walk
            if node.type == TYPE_LEAF:
                walk.end = "leaf"
                return walk
            if node.type == TYPE_BRANCH:
                index = node.right if key_bit(key, depth) else node.left
                depth += 1
                continue
            assert node.type == TYPE_EXTENSION
            mask = span_mask(depth, node.length)
            difference = (key ^ node.bits) & mask
            if difference:
                walk.end = "extension"
                walk.mismatch = first_difference(key & mask, node.bits)
                return walk
            index = node.left
            depth += node.length
        walk.end = "empty"
        return walk

    def leaves(self):
        """Keys of every leaf reachable from the root."""
        keys = []
        stack = [self.root] if self.root else []
        while stack:
            node = self.nodes[stack.pop()]
            if node.type == TYPE_LEAF:
                keys.append(node.bits)
            elif node.type == TYPE_BRANCH:
                stack += [node.left, node.right]
            elif node.type == TYPE_EXTENSION:
                stack.append(node.left)
        return keys

    # structure helpers

    def allocate(self, count):
        found = [i for i in range(1, NODES) if not self.valid[i]][:count]
        if len(found) < count:
            return None
        for index in found:
            self.valid[index] = True
            self.dirty.add(index)
        return found

    def release(self, index):
        self.valid[index] = False
        self.nodes[index] = Node()
        self.dirty.add(index)

    def replace_child(self, parent, old, new):
        if parent is None:
            self.root = new
            return
        node = self.nodes[parent]
        if node.type == TYPE_EXTENSION:
            assert node.left == old
            node.left = new
        elif node.left == old:
            node.left = new
        else:
            assert node.right == old
            node.right = new

    def rehash(self, index):
        node = self.nodes[index]
        if node.type == TYPE_BRANCH:
            node.digest = branch_digest(self.nodes[node.left].digest, self.nodes[node.right].digest)
        elif node.type == TYPE_EXTENSION:
            node.digest = extension_digest(self.nodes[node.left].digest, node.bits, node.length)
        else:
            raise AssertionError(f"rehash of type {node.type}")
        self.dirty.add(index)

    def rehash_ancestors(self, path):
        for index, _ in reversed(path):
            self.rehash(index)
        return len(path)

    # update

    def update(self, key, value, tag=0):
        before = self.root_digest()

        def unchanged(status):
            return Result(tag, status, before, 0)

        if any(lane == P for lane in value):
            return unchanged(STATUS_NONCANONICAL)
        assert all(0 <= lane < P for lane in value)
        delete = all(lane == 0 for lane in value)

        walk = self.walk(key)
        if walk.end == "stub":
            return unchanged(STATUS_STUB)

        if walk.end == "empty":
            if delete:
                return unchanged(STATUS_ABSENT)
            return self.insert_empty(key, value, tag)

        end_index, end_depth = walk.path[-1]
        end_node = self.nodes[end_index]

        if walk.end == "leaf" and end_node.bits == key:
            if delete:
                return self.delete_leaf(walk, tag)
            end_node.digest = leaf_digest(value, key)
            self.dirty.add(end_index)
            count = 1 + self.rehash_ancestors(walk.path[:-1])
            return Result(tag, STATUS_CHANGED, self.root_digest(), count)

        if delete:
            return unchanged(STATUS_ABSENT)
        if walk.end == "leaf":
            return self.insert_at_leaf(walk, key, value, tag)
        return self.insert_at_extension(walk, key, value, tag)

    def insert_empty(self, key, value, tag):
        new = self.allocate(1)
        if new is None:
            return Result(tag, STATUS_FULL, ZERO_DIGEST, 0)
        self.nodes[new[0]] = Node(TYPE_LEAF, 64, key, 0, 0, leaf_digest(value, key))
        self.root = new[0]
        return Result(tag, STATUS_INSERTED, self.root_digest(), 1)

    def insert_at_leaf(self, walk, key, value, tag):
        leaf_index, depth = walk.path[-1]
        leaf = self.nodes[leaf_index]
        split = first_difference(key, leaf.bits)
        assert depth <= split < KEY_BITS
        need = 3 if split > depth else 2
        if self.free_count() < need:
            return Result(tag, STATUS_FULL, self.root_digest(), 0)
        allocated = self.allocate(need)
        new_leaf, branch = allocated[0], allocated[1]

        self.nodes[new_leaf] = Node(TYPE_LEAF, 64, key, 0, 0, leaf_digest(value, key))
        if key_bit(key, split):
            self.nodes[branch] = Node(TYPE_BRANCH, 0, 0, leaf_index, new_leaf)
        else:
            self.nodes[branch] = Node(TYPE_BRANCH, 0, 0, new_leaf, leaf_index)
        self.rehash(branch)
        top = branch
        count = 2
        if split > depth:
            extension = allocated[2]
            self.nodes[extension] = Node(TYPE_EXTENSION, split - depth,
                                         key & span_mask(depth, split - depth), branch, 0)
            self.rehash(extension)
            top = extension
            count += 1

        parent = walk.path[-2][0] if len(walk.path) > 1 else None
        self.replace_child(parent, leaf_index, top)
        count += self.rehash_ancestors(walk.path[:-1])
        return Result(tag, STATUS_INSERTED, self.root_digest(), count)

    def insert_at_extension(self, walk, key, value, tag):
        ext_index, depth = walk.path[-1]
        ext = self.nodes[ext_index]
        split = walk.mismatch
        length = ext.length
        assert depth <= split < depth + length
        lower_length = depth + length - split - 1
        need = 3 if lower_length > 0 else 2
        if self.free_count() < need:
            return Result(tag, STATUS_FULL, self.root_digest(), 0)
        allocated = self.allocate(need)
        new_leaf, branch = allocated[0], allocated[1]
        old_child = ext.left
        count = 0

        self.nodes[new_leaf] = Node(TYPE_LEAF, 64, key, 0, 0, leaf_digest(value, key))
        count += 1
        other = old_child
        if lower_length > 0:
            lower = allocated[2]
            self.nodes[lower] = Node(TYPE_EXTENSION, lower_length,
                                     ext.bits & span_mask(split + 1, lower_length), old_child, 0)
            self.rehash(lower)
            count += 1
            other = lower
        if key_bit(key, split):
            self.nodes[branch] = Node(TYPE_BRANCH, 0, 0, other, new_leaf)
        else:
            self.nodes[branch] = Node(TYPE_BRANCH, 0, 0, new_leaf, other)
        self.rehash(branch)
        count += 1

        parent = walk.path[-2][0] if len(walk.path) > 1 else None
        if split > depth:
            ext.length = split - depth
            ext.bits &= span_mask(depth, split - depth)
            ext.left = branch
            ext.right = 0
            self.rehash(ext_index)
            count += 1
        else:
            self.release(ext_index)
            self.replace_child(parent, ext_index, branch)
        count += self.rehash_ancestors(walk.path[:-1])
        return Result(tag, STATUS_INSERTED, self.root_digest(), count)

    def delete_leaf(self, walk, tag):
        leaf_index, _ = walk.path[-1]
        if len(walk.path) == 1:
            self.release(leaf_index)
            self.root = 0
            return Result(tag, STATUS_DELETED, ZERO_DIGEST, 0)

        parent_index, parent_depth = walk.path[-2]
        parent = self.nodes[parent_index]
        assert parent.type == TYPE_BRANCH
        sibling_index = parent.left if parent.right == leaf_index else parent.right
        sibling_side = 1 if parent.right == sibling_index else 0
        sibling = self.nodes[sibling_index]

        upper = None
        if len(walk.path) > 2 and self.nodes[walk.path[-3][0]].type == TYPE_EXTENSION:
            upper = walk.path[-3][0]
        above = walk.path[:-3] if upper is not None else walk.path[:-2]
        grandparent = above[-1][0] if above else None

        self.release(leaf_index)

        if sibling.type == TYPE_LEAF:
            self.release(parent_index)
            if upper is not None:
                self.release(upper)
            self.replace_child(grandparent, upper if upper is not None else parent_index, sibling_index)
            count = self.rehash_ancestors(above)
            return Result(tag, STATUS_DELETED, self.root_digest(), count)

        side_bit = sibling_side << (KEY_BITS - 1 - parent_depth)
        extra_length = 1
        extra_bits = side_bit
        child = sibling_index
        if sibling.type == TYPE_EXTENSION:
            extra_length += sibling.length
            extra_bits |= sibling.bits
            child = sibling.left
            self.release(sibling_index)
        else:
            assert sibling.type in (TYPE_BRANCH, TYPE_STUB)

        if upper is not None:
            fused = self.nodes[upper]
            fused.length += extra_length
            fused.bits |= extra_bits
            fused.left = child
            self.release(parent_index)
            self.rehash(upper)
        else:
            self.nodes[parent_index] = Node(TYPE_EXTENSION, extra_length, extra_bits, child, 0)
            self.rehash(parent_index)
        count = 1 + self.rehash_ancestors(above)
        return Result(tag, STATUS_DELETED, self.root_digest(), count)

    # drain

    def drain(self):
        beats = []
        for index in sorted(self.dirty):
            node = self.nodes[index] if self.valid[index] else Node()
            for beat, data in enumerate(node.beats()):
                beats.append((index, beat, data))
        return beats

    def finish_drain(self):
        self.valid = [False] * NODES
        self.dirty = set()
        self.root = 0


def fill_beats(records):
    """Fill beats for a {index: Node} image, in ascending index order."""
    beats = []
    for index in sorted(records):
        for beat, data in enumerate(records[index].beats()):
            beats.append((index, beat, data))
    return beats


def run_batch(beats, root, updates):
    """Run one batch and return (results, drain beats, final root index, store)."""
    store = NodeStore()
    store.load(beats, root)
    results = []
    for tag, (key, value) in enumerate(updates):
        results.append(store.update(key, value, tag & 0xFF))
    final_root = store.root
    drained = store.drain()
    return results, drained, final_root, store


def upd_word(key, value, tag):
    return key | (pack_lanes(value) << 64) | (tag << 312)
