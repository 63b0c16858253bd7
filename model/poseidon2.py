"""Poseidon2 permutation over M31, width 16, and the node digests built on it."""

from constants import MU, P, PARTIAL_ROUNDS, RC_FULL, RC_PART, WIDTH

M4 = [[5, 7, 1, 3], [4, 6, 1, 1], [1, 3, 5, 7], [1, 1, 4, 6]]

TYPE_FREE = 0
TYPE_STUB = 1
TYPE_LEAF = 2
TYPE_BRANCH = 3
TYPE_EXTENSION = 4

ZERO_DIGEST = (0,) * 8


def sbox(x):
    return pow(x, 5, P)


def external_layer(state):
    chunks = []
    for base in range(0, WIDTH, 4):
        x = state[base:base + 4]
        chunks.append([sum(M4[r][c] * x[c] for c in range(4)) for r in range(4)])
    column_sum = [sum(chunk[r] for chunk in chunks) for r in range(4)]
    return [(chunks[i // 4][i % 4] + column_sum[i % 4]) % P for i in range(WIDTH)]


def internal_layer(state):
    total = sum(state)
    return [(total + MU[i] * state[i]) % P for i in range(WIDTH)]


def full_round(state, constants):
    state = [sbox((x + c) % P) for x, c in zip(state, constants)]
    return external_layer(state)


def partial_round(state, constant):
    state = list(state)
    state[0] = sbox((state[0] + constant) % P)
    return internal_layer(state)


def permute(state):
    assert len(state) == WIDTH
    assert all(0 <= x < P for x in state)
    state = external_layer(list(state))
    for r in range(4):
        state = full_round(state, RC_FULL[r])
    for r in range(PARTIAL_ROUNDS):
        state = partial_round(state, RC_PART[r])
    for r in range(4, 8):
        state = full_round(state, RC_FULL[r])
    return state


def compress(state):
    return tuple(permute(state)[:8])


def key_lanes(bits):
    return [(bits >> 42) & ((1 << 22) - 1), (bits >> 21) & ((1 << 21) - 1), bits & ((1 << 21) - 1)]


def leaf_input(value, key):
    return list(value) + key_lanes(key) + [0] * 4 + [TYPE_LEAF * 128 + 64]


def extension_input(child, path_bits, length):
    return list(child) + key_lanes(path_bits) + [0] * 4 + [TYPE_EXTENSION * 128 + length]


def branch_input(left, right):
    return list(left) + list(right)


def leaf_digest(value, key):
    return compress(leaf_input(value, key))


def extension_digest(child, path_bits, length):
    return compress(extension_input(child, path_bits, length))


def branch_digest(left, right):
    return compress(branch_input(left, right))
