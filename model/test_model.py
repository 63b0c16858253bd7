"""Quick checks of the reference model."""

import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cases  # noqa: E402
import constants  # noqa: E402
import poseidon2  # noqa: E402
import write_consts  # noqa: E402
from constants import MU, MU_NEG, MU_SHIFT, P  # noqa: E402
from poseidon2 import TYPE_BRANCH, TYPE_EXTENSION, TYPE_LEAF, TYPE_STUB, ZERO_DIGEST  # noqa: E402
from trie import KEY_BITS, NodeStore, fill_beats, first_difference, key_bit, run_batch, span_mask  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
digest_cache = {}


def cached(function, *arguments):
    key = (function.__name__,) + tuple(tuple(a) if isinstance(a, (list, tuple)) else a for a in arguments)
    if key not in digest_cache:
        digest_cache[key] = function(*arguments)
    return digest_cache[key]


# canonical trie over leaves and stubs, independent of the store

def items_of(store):
    """Leaves as (key, 64, digest) and stubs as (prefix, depth, digest)."""
    items = []
    for index, depth, prefix in cases.reachable(store):
        node = store.nodes[index]
        if node.type == TYPE_LEAF:
            items.append((node.bits, 64, node.digest))
        elif node.type == TYPE_STUB:
            items.append((prefix, depth, node.digest))
    return items


def canonical(items, depth=0):
    if not items:
        return ZERO_DIGEST
    if len(items) == 1:
        key, item_depth, digest = items[0]
        if item_depth == 64 or item_depth == depth:
            return digest
        child = canonical(items, item_depth)
        length = item_depth - depth
        return cached(poseidon2.extension_digest, child, key & span_mask(depth, length), length)
    first = items[0][0]
    split = min(first_difference(first, key) for key, _, _ in items[1:])
    assert all(split < item_depth for _, item_depth, _ in items)
    if split > depth:
        child = canonical(items, split)
        length = split - depth
        return cached(poseidon2.extension_digest, child, first & span_mask(depth, length), length)
    left = canonical([i for i in items if not key_bit(i[0], depth)], depth + 1)
    right = canonical([i for i in items if key_bit(i[0], depth)], depth + 1)
    return cached(poseidon2.branch_digest, left, right)


def check_structure(store):
    reachable = cases.reachable(store)
    indices = {index for index, _, _ in reachable}
    assert len(indices) == len(reachable)
    for index, depth, prefix in reachable:
        node = store.nodes[index]
        assert store.valid[index]
        if node.type == TYPE_LEAF:
            assert node.bits & span_mask(0, depth) == prefix
        if node.type == TYPE_EXTENSION:
            assert node.length >= 1
            assert node.bits & ~span_mask(depth, node.length) == 0
            assert store.nodes[node.left].type in (TYPE_BRANCH, TYPE_STUB)
            assert node.right == 0
    return indices


def replay_against_oracle(name):
    beats, root, updates = cases.build_case(name, cases.SEED)
    store = NodeStore()
    store.load(beats, root)
    filled = {i for i in range(1, 512) if store.valid[i]}
    assert check_structure(store) == filled
    items = {item[0]: item for item in items_of(store)}
    assert canonical(sorted(items.values())) == store.root_digest()

    for key, value in updates:
        result = store.update(key, value)
        if result.status in (0x00, 0x01):
            items[key] = (key, 64, poseidon2.leaf_digest(value, key))
        elif result.status == 0x02:
            del items[key]
        assert result.root_digest == store.root_digest()
        assert canonical(sorted(items.values())) == store.root_digest(), name
        assert check_structure(store) == {i for i in range(1, 512) if store.valid[i]}


# tests

def test_permutation_is_deterministic():
    state = [random.Random(5).randrange(P) for _ in range(16)]
    assert poseidon2.permute(state) == poseidon2.permute(list(state))
    assert poseidon2.permute([0] * 16) != [0] * 16
    assert all(0 <= x < P for x in poseidon2.permute([P - 1] * 16))


def test_internal_layer_uses_rotations():
    x = 0x12345678
    for i in range(16):
        rotated = ((x << MU_SHIFT[i]) | (x >> (31 - MU_SHIFT[i]))) & P
        expected = (~rotated & P) if MU_NEG[i] and rotated else rotated
        assert MU[i] * x % P == expected % P


def test_internal_matrix_checks():
    assert constants.check_internal_matrix(MU)
    assert not constants.check_internal_matrix([1 << i for i in range(16)][:15] + [1])


def test_empty_tree_root_is_zero():
    store = NodeStore()
    assert store.root_digest() == ZERO_DIGEST
    result = store.update(0x1234, (0,) * 8)
    assert result.status == 0x03
    assert result.root_digest == ZERO_DIGEST


def test_insert_then_delete_returns_old_root():
    rng = random.Random(11)
    records, root, _ = cases.case_dr1(rng)
    store = NodeStore()
    store.load(fill_beats(records), root)
    before = store.root_digest()
    keys = store.leaves()
    for split in (14, 15, 20, 40, 63):
        key = cases.flip_below(keys[0], split, rng)
        if store.walk(key).end not in ("leaf", "extension"):
            continue
        assert store.update(key, cases.random_value(rng)).status == 0x01
        assert store.update(key, (0,) * 8).status == 0x02
        assert store.root_digest() == before


def test_every_case_matches_canonical_trie():
    for name in cases.CASES:
        replay_against_oracle(name)


def test_order_does_not_change_root():
    rng = random.Random(3)
    keys = [rng.getrandbits(KEY_BITS) for _ in range(12)]
    values = {k: cases.random_value(rng) for k in keys}
    roots = set()
    for _ in range(3):
        rng.shuffle(keys)
        store = NodeStore()
        for key in keys:
            store.update(key, values[key])
        roots.add(store.root_digest())
    assert len(roots) == 1


def test_package_matches_model():
    text = (ROOT / "rtl" / "smu_consts_pkg.sv").read_text()
    assert text == write_consts.render()
    numbers = [int(v, 16) for v in re.findall(r"31'h([0-9a-f]{8})", text)]
    assert numbers[0] == P
    assert numbers[1:129] == [v for row in constants.RC_FULL for v in row]
    assert numbers[129:143] == constants.RC_PART


def test_written_cases_are_current():
    for name in cases.CASES:
        beats, root, updates = cases.build_case(name, cases.SEED)
        results, drained, final_root, _ = run_batch(beats, root, updates)
        folder = ROOT / "tests" / "cases" / name
        res = [int(line, 16) for line in (folder / "res.hex").read_text().split("\n")[1:] if line]
        assert res == [r.res_word() for r in results], name


def test_permutation_vectors_are_current():
    import perm_vectors

    lines = (ROOT / "tests" / "cases" / "perm" / "vectors.hex").read_text().split("\n")[1:]
    words = [int(line, 16) for line in lines if line]
    expected = [(perm_vectors.pack(s) << 496) | perm_vectors.pack(r) for s, r in perm_vectors.vectors()]
    assert words == expected


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAILED {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
