import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import lane


def random_hermitian_codes(rng, limit):
    codes = np.zeros((8, 8, 2), dtype=np.int64)
    for i in range(8):
        codes[i, i, 0] = rng.integers(0, limit)
        for j in range(i):
            real = rng.integers(-limit, limit)
            imag = rng.integers(-limit, limit)
            codes[i, j] = (real, imag)
            codes[j, i] = (real, -imag)
    return codes


def random_lower(rng):
    lower = np.zeros((8, 8, 2), dtype=np.int64)
    for i in range(8):
        for j in range(i + 1):
            lower[i, j] = rng.integers(-8192, 8192, size=2)
    return lower


def as_complex(codes):
    codes = np.asarray(codes, dtype=np.float64)
    return codes[..., 0] + 1j * codes[..., 1]


# GRAM EXPONENT AND CONVERSION

@pytest.mark.parametrize("extreme, expected", [
    (8191, 0), (-8192, 0), (8192, 1), (-8193, 1),
    (16381, 1), (-16384, 1), (16382, 2), (-16385, 2), (32767, 2), (-32768, 2),
])
def test_gram_exponent_boundaries(extreme, expected):
    codes = np.zeros((8, 8, 2), dtype=np.int64)
    codes[3, 5, 1] = extreme
    assert lane.gram_exponent(lane.pack_gram_words(codes)) == expected


@pytest.mark.parametrize("code, e_g, expected", [
    (8191, 0, 8191), (-8192, 0, -8192), (5, 1, 3), (-5, 1, -2), (16381, 1, 8191),
    (16383, 1, 8191), (6, 2, 2), (-6, 2, -1), (32767, 2, 8191), (-32768, 2, -8192),
])
def test_gram_mantissa(code, e_g, expected):
    assert lane.gram_mantissa(code, e_g) == expected


def test_gram_words_round_trip():
    rng = np.random.default_rng(1)
    codes = rng.integers(-32768, 32768, size=(8, 8, 2))
    assert np.array_equal(lane.gram_codes(lane.pack_gram_words(codes)), codes)


# INVERSE LAYOUT

def test_inverse_layout_and_conjugation():
    rng = np.random.default_rng(2)
    lower = random_lower(rng)
    words = lane.pack_inverse_words(lower, range(8), range(8, 16), range(16, 24), -3)
    assert all(word < (1 << 128) for word in words)
    assert words[13:] == [0, 0, 0]
    for i in range(8):
        for j in range(8):
            real, imag = lane.inverse_entry(words, i, j)
            if j <= i:
                assert (real, imag) == tuple(lower[i, j])
            else:
                assert (real, imag) == (lower[j, i, 0], -lower[j, i, 1])
    inv_mu, a_prime, b_prime, e_b = lane.inverse_terms(words)
    assert inv_mu == list(range(8))
    assert a_prime == list(range(8, 16))
    assert b_prime == list(range(16, 24))
    assert e_b == -3


def test_inverse_entry_fixed_word():
    words = [0] * 16
    words[2] = (0x3FFF << 16) | 0x0005
    assert lane.inverse_entry(words, 3, 2) == (5, -1)
    assert lane.inverse_entry(words, 2, 3) == (5, 1)


# LANE ARITHMETIC

def test_residual_rounding_and_saturation():
    g14 = np.zeros((8, 8, 2), dtype=np.int64)
    xbar = np.zeros((8, 2), dtype=np.int64)
    y = np.array([[16, -16], [8, -8], [7, -9], [24, -24],
                  [32767, -32768], [512, 0], [0, 0], [-1, 1]])
    residuals = lane.cancel(y, g14, 0, xbar)
    expected = [[1, -1], [1, 0], [0, -1], [2, -1], [2047, -2048], [32, 0], [0, 0], [0, 0]]
    assert residuals.tolist() == expected


def test_identity_gram_cancels_prior():
    g14 = np.zeros((8, 8, 2), dtype=np.int64)
    for i in range(8):
        g14[i, i, 0] = 4096
    xbar = np.array([[64, -64], [32, 0], [0, 16], [-128, 127], [1, 1], [0, 0], [5, -5], [100, 20]])
    y = xbar << 6
    residuals = lane.cancel(y, g14, 0, xbar)
    assert not residuals.any()


def test_exponent_scales_cancellation():
    codes = np.zeros((8, 8, 2), dtype=np.int64)
    codes[0, 0, 0] = 16380
    words = lane.pack_gram_words(codes)
    e_g = lane.gram_exponent(words)
    assert e_g == 1
    xbar = np.zeros((8, 2), dtype=np.int64)
    xbar[0] = (64, 0)
    y = np.zeros((8, 2), dtype=np.int64)
    y[0] = (16380, 0)
    residuals = lane.cancel(y, lane.gram_matrix14(words, e_g), e_g, xbar)
    assert not residuals.any()


def test_lane_against_floating_point():
    rng = np.random.default_rng(3)
    for trial in range(40):
        limit = [4000, 12000, 30000][trial % 3]
        gram = random_hermitian_codes(rng, limit)
        words = lane.pack_gram_words(gram)
        e_g = lane.gram_exponent(words)
        lower = random_lower(rng)
        e_b = int(rng.integers(-16, 16))
        inv_words = lane.pack_inverse_words(lower, [0] * 8, [0] * 8, [0] * 8, e_b)
        scale = limit * 8 / 4096
        xbar = rng.integers(-90, 91, size=(8, 2))
        y_real = as_complex(gram) @ as_complex(xbar) / 4096 / 64
        y_real += (rng.normal(size=8) + 1j * rng.normal(size=8)) * 2
        y = np.stack([np.round(y_real.real * 4096), np.round(y_real.imag * 4096)], axis=-1)
        y = np.clip(y, -32768, 32767).astype(np.int64)

        residuals, z_raw = lane.lane_subcarrier(y, words, e_g, inv_words, xbar)

        expected = (as_complex(y) - as_complex(gram) @ as_complex(xbar) / 64) / 4096
        tolerance = 2.0 ** -9 + 8 * 2.0 * (2.0 ** (e_g - 1)) / 4096 * np.abs(as_complex(xbar) / 64).max()
        inside = (np.abs(expected.real) < 7.9) & (np.abs(expected.imag) < 7.9)
        error = np.abs(as_complex(residuals)[inside] / 256 - expected[inside])
        assert error.max() <= tolerance * 1.5, (trial, scale)

        lower_complex = np.tril(as_complex(lower))
        hermitian = lower_complex + np.tril(lower_complex, -1).conj().T
        b_real = hermitian * 2.0 ** (e_b - 12)
        z_expected = b_real @ (as_complex(residuals) / 256)
        z_model = as_complex(z_raw) * 2.0 ** (e_b - 20)
        assert np.allclose(z_model, z_expected, rtol=1e-12, atol=1e-12 * 2.0 ** e_b)


def test_filter_bounds_fit_accumulator():
    b14 = np.full((8, 8, 2), -8192, dtype=np.int64)
    residuals = np.full((8, 2), -2048, dtype=np.int64)
    residuals[:, 1] = 2047
    z_raw = lane.filter_residual(b14, residuals)
    assert z_raw[0, 0] == 8 * (8192 * 2048 + 8192 * 2047)
    assert np.abs(z_raw).max() < (1 << 29)
    assert lane.wrap(z_raw, 30).tolist() == z_raw.tolist()
