import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

import inverse

V_MIN = 0x0040
S_MIN = 0x0010
MU_MIN = 0x0800


def gram_from_matrix(matrix):
    codes = np.zeros((8, 8, 2), dtype=np.int64)
    scaled = np.round(matrix * 4096.0)
    scaled = (scaled + scaled.conj().T) / 2
    codes[:, :, 0] = np.clip(scaled.real, -32768, 32767)
    codes[:, :, 1] = np.clip(scaled.imag, -32768, 32767)
    for i in range(8):
        codes[i, i, 1] = 0
    return codes


def words_from_codes(codes):
    words = []
    for w in range(16):
        word = 0
        for c in range(4):
            real, imag = codes[w >> 1, 4 * (w & 1) + c]
            word |= ((int(real) & 0xFFFF) | ((int(imag) & 0xFFFF) << 16)) << (32 * c)
        words.append(word)
    return words


def hermitian(rng, condition, scale):
    unitary, _ = np.linalg.qr(rng.standard_normal((8, 8)) + 1j * rng.standard_normal((8, 8)))
    eigenvalues = np.logspace(0, -math.log10(condition), 8) * scale
    return (unitary * eigenvalues) @ unitary.conj().T


def channel_gram(rng, antennas, correlation, gain):
    channel = rng.standard_normal((antennas, 8)) + 1j * rng.standard_normal((antennas, 8))
    spread = correlation ** np.abs(np.subtract.outer(np.arange(8), np.arange(8)))
    channel = channel @ np.linalg.cholesky(spread).T.conj()
    return channel.conj().T @ channel / antennas * gain


def errors(codes, s, v, mu_min=MU_MIN):
    words = inverse.invert_rb(codes, s, v, V_MIN, S_MIN, mu_min)
    got = inverse.decode_inverse(words)
    want = inverse.reference(codes, s, v, V_MIN, S_MIN, mu_min)
    b_error = np.abs(got["b"] - want["b"]).max() / np.abs(want["b"]).max()
    mu_error = np.max(np.abs(got["inv_mu"] - want["inv_mu"]) / want["inv_mu"])
    return b_error, mu_error, got, want


# PRIMITIVES

def test_rsqrt_is_floor_of_exact():
    rng = random.Random(1)
    for d in [1, 2, 3, 255, 256, 16384, 65535, 65536, (1 << 31) - 1] + [rng.randrange(1, 1 << 31) for _ in range(2000)]:
        r, u = inverse.rsqrt(d)
        assert u % 2 == 0
        normalized = d >> u if u >= 0 else d << -u
        assert (1 << 14) <= normalized < (1 << 16)
        assert r * r * normalized <= 1 << 46
        assert r == 65535 or (r + 1) * (r + 1) * normalized > 1 << 46
        assert abs(r * 2.0 ** (-23 - u / 2) * math.sqrt(d) - 1) < 2.0 ** -14


def test_extract_rounds_half_up_and_clamps():
    assert inverse.extract(5, 1, -100, 100) == 3
    assert inverse.extract(-5, 1, -100, 100) == -2
    assert inverse.extract(3, -2, -100, 100) == 12
    assert inverse.extract(1000, 0, -100, 100) == 100
    assert inverse.extract(-1000, 0, -100, 100) == -100


def test_words_and_codes_give_the_same_result():
    codes = gram_from_matrix(hermitian(np.random.default_rng(2), 20, 2.0))
    assert inverse.invert_rb(words_from_codes(codes), 900, 20000, V_MIN, S_MIN, MU_MIN) == \
        inverse.invert_rb(codes, 900, 20000, V_MIN, S_MIN, MU_MIN)


# ACCURACY AGAINST FLOATING POINT

@pytest.mark.parametrize("low, high, b_limit", [(1, 10, 2e-3), (10, 100, 1e-2), (100, 1000, 4e-2)])
def test_random_hermitian_against_float(low, high, b_limit):
    rng = np.random.default_rng(int(low))
    b_errors = []
    mu_errors = []
    while len(b_errors) < 60:
        codes = gram_from_matrix(hermitian(rng, 10 ** rng.uniform(0, 4), 10 ** rng.uniform(-1, 0.8)))
        s = int(10 ** rng.uniform(math.log10(S_MIN), math.log10(32767)))
        v = int(10 ** rng.uniform(math.log10(V_MIN), math.log10(32768)))
        condition = np.linalg.cond(inverse.reference(codes, s, v, V_MIN, S_MIN, MU_MIN)["b"])
        if not low <= condition < high:
            continue
        b_error, mu_error, _, _ = errors(codes, s, v)
        b_errors.append(b_error)
        mu_errors.append(mu_error)
    assert np.median(b_errors) < b_limit / 3
    assert max(b_errors) < b_limit
    assert max(mu_errors) < 20 * b_limit


def test_channel_grams_against_float():
    rng = np.random.default_rng(7)
    for _ in range(40):
        gram = channel_gram(rng, int(rng.integers(16, 65)), rng.uniform(0, 0.9), 10 ** rng.uniform(-0.5, 0.5))
        codes = gram_from_matrix(gram)
        s = int(10 ** rng.uniform(math.log10(S_MIN), math.log10(8192)))
        v = int(10 ** rng.uniform(math.log10(V_MIN), math.log10(32768)))
        b_error, mu_error, got, want = errors(codes, s, v)
        assert b_error < 1e-2
        assert mu_error < 1e-2
        assert np.all(np.abs(got["a_prime"] - np.minimum(want["a_prime"], 4.0)) < 2e-2 + 2e-2 * want["a_prime"])
        assert np.all(np.abs(got["b_prime"] - np.minimum(want["b_prime"], 4.0)) < 2e-3 + 2e-2 * want["b_prime"])


def test_block_exponent_is_smallest_that_fits():
    rng = np.random.default_rng(11)
    for _ in range(30):
        codes = gram_from_matrix(hermitian(rng, 10 ** rng.uniform(0, 3), 10 ** rng.uniform(-1, 0.8)))
        s = int(rng.integers(S_MIN, 20000))
        v = int(rng.integers(V_MIN, 40000))
        got = inverse.decode_inverse(inverse.invert_rb(codes, s, v, V_MIN, S_MIN, MU_MIN))
        largest = np.abs(got["b"]).max() * 2.0 ** (12 - got["e_b"])
        assert 4095 <= largest <= 8191


# EDGE CASES

def identity_codes():
    codes = np.zeros((8, 8, 2), dtype=np.int64)
    for i in range(8):
        codes[i, i, 0] = 4096
    return codes


def test_identity_gram():
    s = 3277
    v = 16384
    got = inverse.decode_inverse(inverse.invert_rb(identity_codes(), s, v, V_MIN, S_MIN, MU_MIN))
    s_value = s / 32768
    v_value = v / 32768
    expected = v_value / (v_value + s_value)
    assert np.allclose(got["b"], expected * np.eye(8), atol=2.0 ** (got["e_b"] - 12))
    assert np.allclose(got["inv_mu"], 1 / (1 - s_value / (v_value + s_value)), rtol=1e-3)
    assert np.all(got["a_prime"] == 0)


def test_unbiased_sinr_for_identity_gram():
    s = round(0.01 * 32768)
    v = round(0.005 * 32768)
    words = inverse.invert_rb(identity_codes(), s, v, V_MIN, S_MIN, MU_MIN)
    state = inverse.run_engine(identity_codes(), s, v, V_MIN, S_MIN, MU_MIN)
    got = inverse.decode_inverse(words)
    want = inverse.reference(identity_codes(), s, v, V_MIN, S_MIN, MU_MIN)
    mu = np.array([layer["mu"] for layer in state["layers"]]) / 65536
    assert np.allclose(mu, 1 / 3, rtol=2e-3)
    assert np.allclose(mu, want["mu"], rtol=2e-3)
    assert np.all(got["a_prime"] == 0)
    assert np.allclose(got["b_prime"], want["b_prime"], rtol=1e-2)
    sinr = 1 / (1.0 * got["a_prime"] + got["b_prime"])
    assert np.allclose(sinr, 32768 / s, rtol=2e-2)


def test_zero_s_and_v_are_clamped():
    codes = gram_from_matrix(hermitian(np.random.default_rng(3), 30, 1.0))
    clamped = inverse.invert_rb(codes, S_MIN, V_MIN, V_MIN, S_MIN, MU_MIN)
    assert inverse.invert_rb(codes, 0, 0, V_MIN, S_MIN, MU_MIN) == clamped
    floor = inverse.invert_rb(codes, 1, 1, 0, 0, MU_MIN)
    assert inverse.invert_rb(codes, 0, 0, 0, 0, MU_MIN) == floor


def test_singular_gram_is_defined():
    rng = np.random.default_rng(4)
    column = rng.standard_normal(8) + 1j * rng.standard_normal(8)
    codes = gram_from_matrix(np.outer(column, column.conj()) / 4)
    words = inverse.invert_rb(codes, S_MIN, 32768, V_MIN, S_MIN, MU_MIN)
    got = inverse.decode_inverse(words)
    want = inverse.reference(codes, S_MIN, 32768, V_MIN, S_MIN, MU_MIN)
    assert np.all(got["inv_mu"] <= 16.0)
    assert np.all(got["inv_mu"] >= 1.0)
    assert np.all(got["b"].diagonal().real > 0)
    assert np.allclose(got["inv_mu"], want["inv_mu"], rtol=0.05)
    assert np.all(got["a_prime"] <= 4.0)


def test_zero_gram_and_noiseless_rb_saturate():
    zero = np.zeros((8, 8, 2), dtype=np.int64)
    got = inverse.decode_inverse(inverse.invert_rb(zero, 0, 32768, 0, 0, MU_MIN))
    assert got["e_b"] == 15
    assert np.allclose(got["inv_mu"], 16.0, atol=2.0 ** -10)
    noiseless = inverse.decode_inverse(inverse.invert_rb(identity_codes(), 0, 0, 0, 0, 0))
    assert np.all(np.isfinite(noiseless["b"]))


def test_arbitrary_words_never_overflow():
    rng = random.Random(5)
    for _ in range(150):
        words = [rng.getrandbits(128) for _ in range(16)]
        config = [rng.choice([0, 1, 0xFFFF, rng.getrandbits(16)]) for _ in range(5)]
        result = inverse.invert_rb(words, *config)
        assert len(result) == 16
        assert all(0 <= word < 1 << 128 for word in result)
