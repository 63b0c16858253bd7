"""Poseidon2 M31 width-16 constants: round constants and the internal diagonal.

Every value is drawn from SHAKE-128 over the ASCII seed string SEED. The stream is
read as 32-bit little-endian words, each masked to 31 bits, and a word equal to p
is dropped, so every accepted value is canonical and uniform. The first 8 * 16
accepted words fill RC_FULL row by row (rounds 0..3 initial, 4..7 final), the next
14 fill RC_PART.

The diagonal mu of the internal matrix M_I = J + diag(mu) (J all ones) comes from a
second stream, SHAKE-128 over SEED + " mu attempt N" for N = 0, 1, ... Each byte pair
of an attempt gives a candidate: bit 7 of the first byte is the sign and the second
byte modulo 31 is the shift k. Candidates that repeat a value already taken are
skipped until 16 distinct values of the form +-2^k are found. The first attempt
whose matrix passes check_internal_matrix() is kept.

What check_internal_matrix() verifies:
  * every mu_i is non-zero and the 16 values are distinct;
  * the characteristic polynomial of M_I, which is
    prod(x - mu_i) - sum_i prod_{j != i}(x - mu_j), is irreducible of degree 16
    over F_p (Rabin's test). Its constant term is then non-zero, so M_I is
    invertible, and its minimal polynomial equals it;
  * for every k in 1..MU_POWER_CHECK, the eigenvalue lambda^k of M_I^k still
    generates F_{p^16}, i.e. it does not lie in the largest proper subfield
    F_{p^8}. Then the minimal polynomial of M_I^k is irreducible of degree 16 as
    well. This is the sufficient condition of the Poseidon2 paper (Grassi,
    Khovratovich, Schofnegger, section on the internal matrix) against invariant
    and iterative subspace trails through the partial rounds, taken here for
    powers up to 4t = 64.
The determinant is also computed directly as a cross-check.

Not checked: the full algorithms of "Proving Resistance Against Infinitely Long
Subspace Trails" beyond the power test above, the external matrix M_E (the paper's
fixed M4 construction is used unchanged), and the round numbers, which are the
usual 8 + 14 for this field and width and are taken as given.
"""

import hashlib

P = (1 << 31) - 1
WIDTH = 16
FULL_ROUNDS = 8
PARTIAL_ROUNDS = 14
SEED = "Sweetgrass-SMU Poseidon2 M31 t16"
MU_POWER_CHECK = 64


def field_words(seed, count):
    stream = hashlib.shake_128(seed.encode("ascii"))
    length = 4 * count + 64
    while True:
        data = stream.digest(length)
        values = []
        for offset in range(0, length - 3, 4):
            word = int.from_bytes(data[offset:offset + 4], "little") & P
            if word == P:
                continue
            values.append(word)
            if len(values) == count:
                return values
        length *= 2


def round_constants():
    words = field_words(SEED, FULL_ROUNDS * WIDTH + PARTIAL_ROUNDS)
    rc_full = [words[r * WIDTH:(r + 1) * WIDTH] for r in range(FULL_ROUNDS)]
    rc_part = words[FULL_ROUNDS * WIDTH:]
    return rc_full, rc_part


# polynomials over F_p, coefficient lists with the constant term first

def poly_trim(a):
    while a and a[-1] == 0:
        a.pop()
    return a


def poly_mul(a, b):
    if not a or not b:
        return []
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x:
            for j, y in enumerate(b):
                out[i + j] = (out[i + j] + x * y) % P
    return poly_trim(out)


def poly_add(a, b):
    out = [0] * max(len(a), len(b))
    for i, x in enumerate(a):
        out[i] = x
    for i, y in enumerate(b):
        out[i] = (out[i] + y) % P
    return poly_trim(out)


def poly_sub(a, b):
    out = [0] * max(len(a), len(b))
    for i, x in enumerate(a):
        out[i] = x
    for i, y in enumerate(b):
        out[i] = (out[i] - y) % P
    return poly_trim(out)


def poly_mod(a, m):
    a = list(a)
    inverse = pow(m[-1], P - 2, P)
    while len(a) >= len(m):
        factor = a[-1] * inverse % P
        shift = len(a) - len(m)
        for i, c in enumerate(m):
            a[shift + i] = (a[shift + i] - factor * c) % P
        poly_trim(a)
    return a


def poly_gcd(a, b):
    a = poly_trim(list(a))
    b = poly_trim(list(b))
    while b:
        a, b = b, poly_mod(a, b)
    return a


def poly_powmod(base, exponent, m):
    result = [1]
    base = poly_mod(base, m)
    while exponent:
        if exponent & 1:
            result = poly_mod(poly_mul(result, base), m)
        base = poly_mod(poly_mul(base, base), m)
        exponent >>= 1
    return result


def internal_charpoly(mu):
    roots = [[(-m) % P, 1] for m in mu]
    product = [1]
    for r in roots:
        product = poly_mul(product, r)
    total = []
    for i in range(WIDTH):
        term = [1]
        for j in range(WIDTH):
            if j != i:
                term = poly_mul(term, roots[j])
        total = poly_add(total, term)
    return poly_sub(product, total)


def frobenius(g, powers):
    out = [0] * (len(powers))
    for i, c in enumerate(g):
        if c:
            for j, v in enumerate(powers[i]):
                out[j] = (out[j] + c * v) % P
    return poly_trim(out)


def frobenius_iterate(g, powers, times):
    for _ in range(times):
        g = frobenius(g, powers)
    return g


def determinant(matrix):
    rows = [list(r) for r in matrix]
    n = len(rows)
    det = 1
    for col in range(n):
        pivot = next((r for r in range(col, n) if rows[r][col]), None)
        if pivot is None:
            return 0
        if pivot != col:
            rows[col], rows[pivot] = rows[pivot], rows[col]
            det = -det
        det = det * rows[col][col] % P
        inverse = pow(rows[col][col], P - 2, P)
        for r in range(col + 1, n):
            factor = rows[r][col] * inverse % P
            if factor:
                for c in range(col, n):
                    rows[r][c] = (rows[r][c] - factor * rows[col][c]) % P
    return det % P


def internal_matrix(mu):
    return [[(1 + (mu[i] if i == j else 0)) % P for j in range(WIDTH)] for i in range(WIDTH)]


def check_internal_matrix(mu):
    if len(mu) != WIDTH or len(set(mu)) != WIDTH or 0 in mu:
        return False
    if determinant(internal_matrix(mu)) == 0:
        return False

    f = internal_charpoly(mu)
    if len(f) != WIDTH + 1 or f[-1] != 1:
        return False

    # x^(p^i) mod f for the Frobenius map
    x_to_p = poly_powmod([0, 1], P, f)
    powers = [[1]]
    for _ in range(1, WIDTH):
        powers.append(poly_mod(poly_mul(powers[-1], x_to_p), f))
    powers = [p + [0] * (WIDTH - len(p)) for p in powers]

    # Rabin's test for degree 16: x^(p^16) = x and gcd(x^(p^8) - x, f) = 1
    x_p8 = frobenius_iterate([0, 1], powers, 8)
    if len(poly_gcd(f, poly_sub(x_p8, [0, 1]))) != 1:
        return False
    if frobenius_iterate(x_p8, powers, 8) != [0, 1]:
        return False

    # lambda^k must not fall into F_{p^8}
    lam_k = [1]
    for _ in range(MU_POWER_CHECK):
        lam_k = poly_mod(poly_mul(lam_k, [0, 1]), f)
        if frobenius_iterate(lam_k, powers, 8) == lam_k:
            return False
    return True


def mu_candidates(attempt):
    data = hashlib.shake_128(f"{SEED} mu attempt {attempt}".encode("ascii")).digest(512)
    shifts = []
    negatives = []
    values = set()
    for offset in range(0, len(data), 2):
        negative = data[offset] >> 7
        shift = data[offset + 1] % 31
        value = (P - (1 << shift)) if negative else (1 << shift)
        if value in values:
            continue
        values.add(value)
        shifts.append(shift)
        negatives.append(negative)
        if len(shifts) == WIDTH:
            return shifts, negatives
    raise RuntimeError("mu stream exhausted")


def mu_value(shift, negative):
    return (P - (1 << shift)) if negative else (1 << shift)


def internal_diagonal():
    for attempt in range(1000):
        shifts, negatives = mu_candidates(attempt)
        mu = [mu_value(s, n) for s, n in zip(shifts, negatives)]
        if check_internal_matrix(mu):
            return attempt, shifts, negatives
    raise RuntimeError("no suitable internal diagonal found")


RC_FULL, RC_PART = round_constants()
MU_ATTEMPT, MU_SHIFT, MU_NEG = internal_diagonal()
MU = [mu_value(s, n) for s, n in zip(MU_SHIFT, MU_NEG)]
