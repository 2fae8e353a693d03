import math

import numpy as np

LAYERS = 8
INVERSE_WORDS = 16
SHIFT_MIN = -16
SHIFT_MAX = 47
ACCUMULATOR_BITS = 48
OPERAND_MAX = (1 << 16) - 1
L_MAX = (1 << 13) - 1
DIAGONAL_FLOOR = 256
RSQRT_EXPONENT = 46


def sign_extend(value, bits):
    value = int(value) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_length(value):
    return int(value).bit_length() if value > 0 else 0


def clamp(value, low, high):
    if value > high:
        return high
    if value < low:
        return low
    return value


def clamp_shift(shift):
    return clamp(shift, SHIFT_MIN, SHIFT_MAX)


# DATAPATH PRIMITIVES

def check_accumulator(value):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    if not -limit <= value < limit:
        raise OverflowError("accumulator overflow: %d" % value)
    return value


def check_operand(value):
    if not -OPERAND_MAX <= value <= OPERAND_MAX:
        raise OverflowError("operand out of range: %d" % value)
    return value


def dot(pairs):
    """Exact complex sum of x * y over (x, y) pairs of (I, Q) integer tuples."""
    real = 0
    imag = 0
    for x, y in pairs:
        xr, xi = check_operand(x[0]), check_operand(x[1])
        yr, yi = check_operand(y[0]), check_operand(y[1])
        real += xr * yr - xi * yi
        imag += xr * yi + xi * yr
    return check_accumulator(real), check_accumulator(imag)


def extract(value, shift, low, high):
    """Round half up after an arithmetic shift right by shift (negative shifts left), then clamp."""
    if not SHIFT_MIN <= shift <= SHIFT_MAX:
        raise ValueError("shift out of range: %d" % shift)
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    else:
        value = value << -shift
    return clamp(value, low, high)


def extract_complex(value, shift, limit):
    return (extract(value[0], shift, -limit, limit), extract(value[1], shift, -limit, limit))


def conj(value):
    return (value[0], -value[1])


def neg(value):
    return (-value[0], -value[1])


def real(value):
    return (value, 0)


def rsqrt(d):
    """Return (r, u) with r = floor(2^23 / sqrt(d >> u)) limited to 16 bits, u even; 1/sqrt(d) ~ r * 2^(-23 - u/2)."""
    d = max(int(d), 1)
    p = d.bit_length() - 1
    u = p - 15 if (p - 15) % 2 == 0 else p - 14
    normalized = d >> u if u >= 0 else d << -u
    r = min(math.isqrt((1 << RSQRT_EXPONENT) // normalized), OPERAND_MAX)
    return r, u


# INPUT DECODING

def gram_codes(gram):
    """(8, 8) list of (I, Q) codes from 16 Gram words, or from an (8, 8, 2) code array."""
    if isinstance(gram, np.ndarray) and gram.shape == (LAYERS, LAYERS, 2):
        return [[(int(gram[i, j, 0]), int(gram[i, j, 1])) for j in range(LAYERS)] for i in range(LAYERS)]
    words = [int(w) for w in gram]
    if len(words) != 16:
        raise ValueError("expected 16 Gram words")
    codes = [[None] * LAYERS for _ in range(LAYERS)]
    for w in range(16):
        row = w >> 1
        for c in range(4):
            entry = words[w] >> (32 * c)
            codes[row][4 * (w & 1) + c] = (sign_extend(entry, 16), sign_extend(entry >> 16, 16))
    return codes


def triangle_index(i, j):
    return i * (i + 1) // 2 + j


# ENGINE

def run_engine(gram, s, v, v_min, s_min, mu_min):
    """Every step of the engine on one RB; returns a dict of the intermediate values and the words."""
    g = gram_codes(gram)
    state = {}
    s_c = max(int(s), int(s_min), 1)
    v_c = max(int(v), int(v_min), 1)
    state["s"] = s_c
    state["v"] = v_c

    # regularized matrix, A = v*G + s*I in units of 2^-27
    diagonal_sums = [v_c * g[i][i][0] + 4096 * s_c for i in range(LAYERS)]
    largest = max(max(diagonal_sums), 0)
    e_a = max(bit_length(largest) - 27, -14)
    a_diagonal = [extract(value, e_a + 11, 0, OPERAND_MAX) for value in diagonal_sums]
    a_lower = {}
    for i in range(LAYERS):
        for j in range(i):
            a_lower[i, j] = extract_complex(dot([(g[i][j], real(v_c))]), e_a + 14, L_MAX)
    state["e_a"] = e_a
    state["a_diagonal"] = a_diagonal
    state["a_lower"] = dict(a_lower)

    # Cholesky factor, column by column
    factor = {}
    r_diag = []
    u_diag = []
    for j in range(LAYERS):
        terms = [(real(a_diagonal[j]), real(16384))]
        terms += [(neg(_l15(factor[j, k])), conj(_l15(factor[j, k]))) for k in range(j)]
        pivot = extract(dot(terms)[0], 0, DIAGONAL_FLOOR, (1 << 31) - 1)
        r, u = rsqrt(pivot)
        r_diag.append(r)
        u_diag.append(u)
        for i in range(j + 1, LAYERS):
            terms = [(_l15(a_lower[i, j]), real(32768))]
            terms += [(neg(_l15(factor[i, k])), conj(_l15(factor[j, k]))) for k in range(j)]
            partial = extract_complex(dot(terms), 8 + u // 2, OPERAND_MAX)
            factor[i, j] = extract_complex(dot([(partial, real(r))]), 17, L_MAX)
    state["factor"] = dict(factor)
    state["r"] = r_diag
    state["u"] = u_diag

    # v terms: sqrt(v) and sigma = s / v
    r_v, u_v = rsqrt(2 * v_c)
    sqrt_v = extract(r_v * v_c, 14 + u_v, 0, OPERAND_MAX)
    q_v = extract(r_v * r_v, 16, 0, OPERAND_MAX)
    s_shift = 16 - bit_length(s_c)
    sigma = extract((s_c << s_shift) * q_v, 16, 0, OPERAND_MAX)
    sigma_exponent = -13 - s_shift - u_v
    state.update(r_v=r_v, u_v=u_v, sqrt_v=sqrt_v, q_v=q_v, sigma=sigma, sigma_exponent=sigma_exponent)

    # diagonal of sqrt(v) * L^-1 and its block exponent
    u_min = min(u_diag)
    e_l = u_v // 2 - u_min // 2 + 9
    rho = [extract(sqrt_v * r_diag[j], 18 + (u_diag[j] - u_min) // 2, 0, OPERAND_MAX) for j in range(LAYERS)]
    state["e_l"] = e_l
    state["rho"] = rho

    # triangular inverse, row by row, in place of L
    inverse = {}
    for i in range(1, LAYERS):
        for j in range(i):
            terms = [(_l15(factor[i, j]), real(rho[j]))]
            terms += [(_l15(factor[i, k]), _l15(inverse[k, j])) for k in range(j + 1, i)]
            partial = extract_complex(dot(terms), 8 + u_diag[i] // 2, OPERAND_MAX)
            inverse[i, j] = extract_complex(dot([(neg(partial), real(r_diag[i]))]), 17, L_MAX)
    state["inverse"] = dict(inverse)

    def column_entry(k, i):
        return real(rho[i]) if k == i else _l15(inverse[k, i])

    # block exponent of B' from its largest diagonal entry
    diagonal_max = 0
    for i in range(LAYERS):
        total = dot([(conj(column_entry(k, i)), column_entry(k, i)) for k in range(i, LAYERS)])[0]
        diagonal_max = max(diagonal_max, total)
    natural = bit_length(diagonal_max) - 31 - e_a + 2 * e_l
    e_b = clamp(natural, -16, 15)
    shift_b = clamp_shift(18 + e_a + e_b - 2 * e_l)
    state.update(diagonal_max=diagonal_max, e_b=e_b, shift_b=shift_b)

    # multiply-back, B' = (sqrt(v) L^-1)^H (sqrt(v) L^-1)
    mantissa = {}
    for i in range(LAYERS):
        for j in range(i + 1):
            total = dot([(conj(column_entry(k, i)), column_entry(k, j)) for k in range(i, LAYERS)])
            mantissa[i, j] = extract_complex(total, shift_b, L_MAX)
    state["mantissa"] = dict(mantissa)

    # per-layer gain and noise terms
    inv_mu = []
    a_prime = []
    b_prime = []
    layer_state = []
    for k in range(LAYERS):
        row = [mantissa[k, j] if j <= k else mantissa[j, k] for j in range(LAYERS)]
        off_energy = dot([(row[j], conj(row[j])) for j in range(LAYERS) if j != k])[0]
        x = extract(sigma * row[k][0], clamp_shift(-(sigma_exponent + e_b + 4)), 0, OPERAND_MAX)
        mu = extract(32768 * 2 - x, 0, 2 * int(mu_min), 65534)
        r_mu, u_mu = rsqrt(mu)
        energy_shift = max(bit_length(off_energy) - 16, 0)
        energy = extract(off_energy, energy_shift, 0, OPERAND_MAX)
        scaled = extract(energy * sigma, 16, 0, OPERAND_MAX)
        a_shift = energy_shift + 2 * sigma_exponent + 2 * e_b
        a = extract(scaled * sigma, clamp_shift(-(a_shift + 8)), 0, OPERAND_MAX)
        a_mantissa = extract(scaled * sigma, 16, 0, OPERAND_MAX)
        bv = extract(2 * 32768 * x - x * x - 2 * 32768 * a, 16, 0, OPERAND_MAX)
        gain = extract(r_mu * r_mu, 19 + u_mu, 0, OPERAND_MAX)
        q = extract(r_mu * r_mu, 16, 0, OPERAND_MAX)
        a1 = extract(a_mantissa * q, 16, 0, OPERAND_MAX)
        a2 = extract(a1 * q, clamp_shift(-(a_shift + 10 - 2 * u_mu)), 0, OPERAND_MAX)
        b1 = extract(bv * v_c, 15, 0, OPERAND_MAX)
        b2 = extract(b1 * q, 15 + u_mu, 0, OPERAND_MAX)
        b3 = extract(b2 * q, 15 + u_mu, 0, OPERAND_MAX)
        inv_mu.append(gain)
        a_prime.append(a2)
        b_prime.append(b3)
        layer_state.append(dict(off_energy=off_energy, x=x, mu=mu, r_mu=r_mu, u_mu=u_mu, energy_shift=energy_shift,
                                energy=energy, scaled=scaled, a=a, a_mantissa=a_mantissa, bv=bv, q=q, a1=a1,
                                b1=b1, b2=b2))
    state["layers"] = layer_state

    words = [0] * INVERSE_WORDS
    for i in range(LAYERS):
        for j in range(i + 1):
            t = triangle_index(i, j)
            entry = (mantissa[i, j][0] & 0x3FFF) | ((mantissa[i, j][1] & 0x3FFF) << 16)
            words[t >> 2] |= entry << (32 * (t & 3))
    for k in range(LAYERS):
        words[9] |= inv_mu[k] << (16 * k)
        words[10] |= a_prime[k] << (16 * k)
        words[11] |= b_prime[k] << (16 * k)
    words[12] = e_b & 0x1F
    state["words"] = words
    return state


def _l15(value):
    return (value[0] * 4, value[1] * 4)


def invert_rb(gram_words, s, v, v_min, s_min, mu_min):
    """The 16 inverse-buffer words of one RB, bit-exact to sic_inverse."""
    return run_engine(gram_words, s, v, v_min, s_min, mu_min)["words"]


# DECODING

def decode_inverse(words):
    """Real values of one RB's inverse words: B' (8x8 complex), inv_mu, a', b' and e_B."""
    words = [int(w) for w in words]
    e_b = sign_extend(words[12], 5)
    matrix = np.zeros((LAYERS, LAYERS), dtype=complex)
    for i in range(LAYERS):
        for j in range(i + 1):
            t = triangle_index(i, j)
            entry = words[t >> 2] >> (32 * (t & 3))
            value = complex(sign_extend(entry, 14), sign_extend(entry >> 16, 14)) * 2.0 ** (e_b - 12)
            matrix[i, j] = value
            matrix[j, i] = value.conjugate()
    inv_mu = np.array([(words[9] >> (16 * k)) & 0xFFFF for k in range(LAYERS)]) / 2.0 ** 11
    a_prime = np.array([(words[10] >> (16 * k)) & 0xFFFF for k in range(LAYERS)]) / 2.0 ** 14
    b_prime = np.array([(words[11] >> (16 * k)) & 0xFFFF for k in range(LAYERS)]) / 2.0 ** 14
    return {"b": matrix, "inv_mu": inv_mu, "a_prime": a_prime, "b_prime": b_prime, "e_b": e_b}


def reference(gram, s, v, v_min, s_min, mu_min):
    """Floating-point result for the same clamped inputs, in the units of decode_inverse."""
    g = gram_codes(gram)
    gram_matrix = np.array([[complex(*g[i][j]) for j in range(LAYERS)] for i in range(LAYERS)]) / 4096.0
    s_value = max(int(s), int(s_min), 1) / 32768.0
    v_value = max(int(v), int(v_min), 1) / 32768.0
    regularized = v_value * gram_matrix + s_value * np.eye(LAYERS)
    b = np.linalg.inv(regularized)
    b_diagonal = b.diagonal().real
    row_energy = (np.abs(b) ** 2).sum(axis=1)
    mu = np.clip(1.0 - s_value * b_diagonal, int(mu_min) / 32768.0, 1.0 - 2.0 ** -15)
    a = s_value ** 2 * (row_energy - b_diagonal ** 2)
    b_term = np.maximum(s_value * v_value * (b_diagonal - s_value * row_energy), 0.0)
    return {"b": v_value * b, "inv_mu": 1.0 / mu, "a_prime": a / mu ** 2, "b_prime": b_term / mu ** 2,
            "mu": mu, "s": s_value, "v": v_value}
