import numpy as np

LAYERS = 8
GRAM_WORDS = 16
TRIANGLE_WORDS = 9
ACCUMULATOR_BITS = 30
RESIDUAL_BITS = 12
MANTISSA_BITS = 14


def sign_extend(value, bits):
    value = int(value) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64)
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def complex_codes(values):
    codes = np.asarray(values, dtype=np.int64)
    if codes.shape != (LAYERS, 2):
        raise ValueError("expected 8 complex codes as an (8, 2) array")
    return codes


# GRAM WORDS

def gram_codes(gram_words):
    codes = np.zeros((LAYERS, LAYERS, 2), dtype=np.int64)
    for word_index in range(GRAM_WORDS):
        word = int(gram_words[word_index])
        row = word_index >> 1
        for c in range(4):
            column = 4 * (word_index & 1) + c
            entry = word >> (32 * c)
            codes[row, column, 0] = sign_extend(entry, 16)
            codes[row, column, 1] = sign_extend(entry >> 16, 16)
    return codes


def pack_gram_words(codes):
    codes = np.asarray(codes, dtype=np.int64)
    words = []
    for word_index in range(GRAM_WORDS):
        row = word_index >> 1
        word = 0
        for c in range(4):
            column = 4 * (word_index & 1) + c
            real = int(codes[row, column, 0]) & 0xFFFF
            imag = int(codes[row, column, 1]) & 0xFFFF
            word |= (real | (imag << 16)) << (32 * c)
        words.append(word)
    return words


def gram_exponent(gram_words):
    codes = gram_codes(gram_words)
    low = int(codes.min())
    high = int(codes.max())
    if low >= -8192 and high <= 8191:
        return 0
    if low >= -16384 and high <= 16381:
        return 1
    return 2


def gram_mantissa(code, e_g):
    code = np.asarray(code, dtype=np.int64)
    rounding = (1 << (e_g - 1)) if e_g else 0
    return saturate((code + rounding) >> e_g, MANTISSA_BITS)


def gram_matrix14(gram_words, e_g):
    return gram_mantissa(gram_codes(gram_words), e_g)


# INVERSE WORDS

def triangle_index(i, j):
    return i * (i + 1) // 2 + j


def inverse_stored(inv_words, i, j):
    t = triangle_index(i, j)
    entry = int(inv_words[t >> 2]) >> (32 * (t & 3))
    return sign_extend(entry, 14), sign_extend(entry >> 16, 14)


def inverse_entry(inv_words, i, j):
    if j <= i:
        return inverse_stored(inv_words, i, j)
    real, imag = inverse_stored(inv_words, j, i)
    return real, -imag


def inverse_matrix14(inv_words):
    matrix = np.zeros((LAYERS, LAYERS, 2), dtype=np.int64)
    for i in range(LAYERS):
        for j in range(LAYERS):
            matrix[i, j] = inverse_entry(inv_words, i, j)
    return matrix


def pack_inverse_words(lower, inv_mu, a_prime, b_prime, e_b):
    lower = np.asarray(lower, dtype=np.int64)
    words = [0] * GRAM_WORDS
    for i in range(LAYERS):
        for j in range(i + 1):
            t = triangle_index(i, j)
            real = int(lower[i, j, 0]) & 0x3FFF
            imag = int(lower[i, j, 1]) & 0x3FFF
            words[t >> 2] |= (real | (imag << 16)) << (32 * (t & 3))
    for k in range(LAYERS):
        words[9] |= (int(inv_mu[k]) & 0xFFFF) << (16 * k)
        words[10] |= (int(a_prime[k]) & 0xFFFF) << (16 * k)
        words[11] |= (int(b_prime[k]) & 0xFFFF) << (16 * k)
    words[12] = int(e_b) & 0x1F
    return words


def inverse_terms(inv_words):
    inv_mu = [(int(inv_words[9]) >> (16 * k)) & 0xFFFF for k in range(LAYERS)]
    a_prime = [(int(inv_words[10]) >> (16 * k)) & 0xFFFF for k in range(LAYERS)]
    b_prime = [(int(inv_words[11]) >> (16 * k)) & 0xFFFF for k in range(LAYERS)]
    e_b = sign_extend(int(inv_words[12]), 5)
    return inv_mu, a_prime, b_prime, e_b


# LANE ARITHMETIC

def complex_products(matrix, vector):
    real = matrix[:, :, 0] * vector[None, :, 0] - matrix[:, :, 1] * vector[None, :, 1]
    imag = matrix[:, :, 0] * vector[None, :, 1] + matrix[:, :, 1] * vector[None, :, 0]
    return np.stack([real, imag], axis=-1)


def cancel(y, g14, e_g, xbar):
    y = complex_codes(y)
    xbar = complex_codes(xbar)
    products = complex_products(np.asarray(g14, dtype=np.int64), xbar) << e_g
    accumulator = wrap((y << 6) - products.sum(axis=1), ACCUMULATOR_BITS)
    return saturate((accumulator + (1 << 9)) >> 10, RESIDUAL_BITS)


def filter_residual(b14, residuals):
    residuals = complex_codes(residuals)
    products = complex_products(np.asarray(b14, dtype=np.int64), residuals)
    return wrap(products.sum(axis=1), ACCUMULATOR_BITS)


def lane_subcarrier(y, gram_words, e_g, inv_words, xbar):
    residuals = cancel(y, gram_matrix14(gram_words, e_g), e_g, xbar)
    z_raw = filter_residual(inverse_matrix14(inv_words), residuals)
    return residuals, z_raw
