import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import cases
import fathom
import inverse
import lane
from fathom import Config, LAYERS, RBS, SUBCARRIERS, OUT_BEATS_PER_RB, OUT_BEATS_PER_SYMBOL


def simulate(config, channels, slots=2, symbols=2, seed=1):
    rng = np.random.default_rng(seed)
    built = [cases.build_slot(rng, config, channels, symbols) for _ in range(slots)]
    model = fathom.Fathom()
    beats = model.run(cases.mf_beats(built), cases.gram_beats(built), [config] * slots)
    return built, model, beats


def transmitted(built, symbol):
    per_slot = len(built[0].y)
    return built[symbol // per_slot].x[symbol % per_slot]


def mse_db(estimate, reference):
    return 10 * np.log10(np.mean(np.abs(estimate - reference) ** 2))


def sweep_mse(built, model, layers=slice(None)):
    result = []
    for symbol, trace in enumerate(model.trace):
        x = transmitted(built, symbol)[:, layers]
        result.append([mse_db(sweep.x_hat[:, layers], x) for sweep in trace.sweeps])
    return np.array(result)


def decode_symbols(beats):
    symbols = []
    for data, header, last in beats:
        if header:
            continue
        values = np.zeros(LAYERS, dtype=complex)
        for layer in range(LAYERS):
            real = fathom.to_signed(data >> (20 * layer), 10)
            imag = fathom.to_signed(data >> (20 * layer + 10), 10)
            values[layer] = complex(real, imag) / 256
        symbols.append(values)
    return np.array(symbols).reshape(-1, SUBCARRIERS, LAYERS)


def decode_sinr(beats):
    headers = [data for data, header, last in beats if header]
    codes = np.array([[(data >> (16 * layer)) & 0xFFFF for layer in range(LAYERS)] for data in headers])
    return codes.reshape(-1, RBS, LAYERS)


# OUTPUT STREAM SHAPE

def test_output_order_and_flags():
    config = Config(syms_per_slot=2)
    built, model, beats = simulate(config, cases.uniform_channels("rayleigh", 0.01), slots=1)
    assert len(beats) == 2 * OUT_BEATS_PER_SYMBOL
    for index, (data, header, last) in enumerate(beats):
        position = index % OUT_BEATS_PER_SYMBOL
        assert header == int(position % OUT_BEATS_PER_RB == 0)
        assert last == int(position == OUT_BEATS_PER_SYMBOL - 1)
        if header:
            assert (data >> 128) & 0xF == position // OUT_BEATS_PER_RB
            assert (data >> 132) & 0x1F == index // OUT_BEATS_PER_SYMBOL
            assert data >> 137 == 0


def test_output_is_the_third_sweep():
    config = Config(syms_per_slot=2, mod=cases.ALL_MODULATIONS)
    built, model, beats = simulate(config, cases.uniform_channels("rayleigh", 0.01), slots=1)
    output = decode_symbols(beats)
    for symbol, trace in enumerate(model.trace):
        expected = np.clip(trace.sweeps[-1].x_hat, -2, 2 - 1 / 256)
        assert np.max(np.abs(output[symbol] - expected)) <= 2 / 256


# OP-3: MEAN SQUARED ERROR OVER THE SWEEPS

def test_mse_flat_without_interference():
    config = Config(syms_per_slot=2)
    built, model, beats = simulate(config, cases.uniform_channels("diagonal", 0.01))
    mse = sweep_mse(built, model)
    assert np.all(np.abs(mse[:, 2] - mse[:, 0]) < 0.1)


def test_mse_falls_on_correlated_pair():
    config = Config(syms_per_slot=2, v_fix=1, v_init=cases.noise_code(0.01))
    built, model, beats = simulate(config, cases.uniform_channels("correlated", 0.01), slots=1)
    mse = sweep_mse(built, model, slice(0, 2))
    assert np.all(mse[:, 1] < mse[:, 0] - 3)
    assert np.all(mse[:, 2] < mse[:, 1] - 3)


@pytest.mark.parametrize("mod, snr_db", [(0, 10), (1, 16), (2, 22), (3, 28)])
def test_mse_falls_on_rayleigh(mod, snr_db):
    config = Config(syms_per_slot=2, mod=0x5555 * mod)
    built, model, beats = simulate(config, cases.uniform_channels("rayleigh", 10 ** (-snr_db / 10)))
    mse = sweep_mse(built, model)
    assert np.all(mse[:2, 2] <= mse[:2, 0] + 0.1)
    assert np.all(mse[2:, 1] < mse[2:, 0])
    assert np.all(mse[2:, 2] < mse[2:, 0])


def test_mse_does_not_rise_at_high_snr():
    config = Config(syms_per_slot=2)
    built, model, beats = simulate(config, cases.uniform_channels("rayleigh", 0.001))
    mse = sweep_mse(built, model)
    assert np.all(mse[:, 2] <= mse[:, 0] + 0.1)


# OP-2: SINR OF A DIAGONAL GRAM MATRIX

def test_sinr_of_review_case():
    config = Config(syms_per_slot=2, v_fix=1, v_init=cases.noise_code(0.005))
    built, model, beats = simulate(config, cases.uniform_channels("identity", 0.01), slots=1)
    sinr = decode_sinr(beats) / 16
    assert np.allclose(sinr, 100, rtol=0.02)


def test_sinr_of_diagonal_gram():
    config = Config(syms_per_slot=2)
    built, model, beats = simulate(config, cases.uniform_channels("diagonal", 0.01), slots=1)
    sinr = decode_sinr(beats) / 16
    for symbol in range(sinr.shape[0]):
        for rb in range(RBS):
            g = np.diag(lane.gram_codes(built[0].gram[rb][0])[:, :, 0]) / 4096
            s = built[0].gram[rb][1] / 32768
            assert np.allclose(sinr[symbol, rb], g / s, rtol=0.03)


# OP-1: CORRECT PRIORS AND NO NOISE

@pytest.mark.parametrize("mod", [0, 1, 2, 3])
def test_correct_priors_return_the_symbol(mod):
    config = Config(syms_per_slot=2, v_fix=1, v_init=cases.noise_code(0.1), mod=0x5555 * mod)
    channels = [cases.RbChannel("identity", 0.0, cases.noise_code(0.1)) for _ in range(RBS)]
    built, model, beats = simulate(config, channels, slots=1)
    assert model.inverses[0][0].inv_mu[0] == pytest.approx(2 * 2048, abs=8)
    output = decode_symbols(beats)
    for symbol in range(output.shape[0]):
        assert np.max(np.abs(output[symbol] - built[0].x[symbol])) <= 2 / 256


def nearest_points(values, mod_register):
    decided = np.zeros_like(values)
    for layer in range(LAYERS):
        points = cases.constellation(cases.layer_modulation(mod_register, layer))
        distance = np.abs(values[..., layer, None] - points)
        decided[..., layer] = points[np.argmin(distance, axis=-1)]
    return decided


def test_correct_priors_on_rayleigh_without_noise():
    config = Config(syms_per_slot=2, mod=cases.ALL_MODULATIONS)
    channels = [cases.RbChannel("rayleigh", 0.0, 0x10) for _ in range(RBS)]
    built, model, beats = simulate(config, channels, slots=1)
    output = decode_symbols(beats)
    x = built[0].x
    assert np.array_equal(nearest_points(output, config.mod), x)
    assert np.sqrt(np.mean(np.abs(output - x) ** 2)) <= 2 / 256


# LM-3: CLAMPS

def rb_words(kind, seed=3):
    return lane.pack_gram_words(cases.gram_codes(cases.CHANNELS[kind](np.random.default_rng(seed))))


def test_v_zero_is_clamped_to_v_min():
    words = rb_words("rayleigh")
    assert inverse.invert_rb(words, 328, 0, 0x40, 0x10, 0x800) == inverse.invert_rb(words, 328, 0x40, 0x40, 0x10, 0x800)


def test_s_zero_is_clamped_to_s_min():
    words = rb_words("rayleigh")
    assert inverse.invert_rb(words, 0, 0x8000, 0x40, 0x10, 0x800) == inverse.invert_rb(words, 0x10, 0x8000, 0x40, 0x10, 0x800)


def test_held_v_is_clamped_to_v_min():
    config = Config(syms_per_slot=2, v_min=0x6000)
    channels = [cases.RbChannel("identity", 0.0, cases.noise_code(0.01)) for _ in range(RBS)]
    built, model, beats = simulate(config, channels, slots=1)
    assert all(model.estimator.v_value(rb) == 0x6000 for rb in range(RBS))


@pytest.mark.parametrize("kind", ["rank_one", "zero"])
def test_singular_gram_gives_defined_output(kind):
    config = Config(syms_per_slot=2, v_min=0, s_min=0, v_init=0, v_fix=1, mod=cases.ALL_MODULATIONS)
    channels = [cases.RbChannel(kind, 0.0, 0) for _ in range(RBS)]
    built, model, beats = simulate(config, channels, slots=1)
    assert len(beats) == 2 * OUT_BEATS_PER_SYMBOL
    for inv in model.inverses[0]:
        assert all(code <= 0x8000 for code in inv.inv_mu)
    output = decode_symbols(beats)
    assert np.all(np.isfinite(output))


def test_mu_is_clamped_at_its_minimum():
    config = Config(syms_per_slot=2, mu_min=0x2000)
    channels = [cases.RbChannel("weak", 1.0) for _ in range(RBS)]
    built, model, beats = simulate(config, channels, slots=1)
    for inv in model.inverses[0]:
        assert inv.inv_mu == [4 * 2048] * LAYERS
    assert np.all(np.abs(decode_symbols(beats)) <= 2)


def test_noiseless_sinr_saturates():
    config = Config(syms_per_slot=2, s_min=1)
    channels = [cases.RbChannel("identity", 0.0, 0) for _ in range(RBS)]
    built, model, beats = simulate(config, channels, slots=1)
    assert np.all(decode_sinr(beats) == 0xFFFF)


def test_v_after_short_and_single_symbol_slots():
    normal = Config(syms_per_slot=2, v_init=0x2000)
    lengths = [(normal, 2), (normal.changed(syms_per_slot=4), 2), (normal.changed(syms_per_slot=1), 1),
               (normal.changed(syms_per_slot=1), 1)]
    rng = np.random.default_rng(5)
    channels = cases.uniform_channels("rayleigh", 0.02)
    built = [cases.build_slot(rng, config, channels, symbols) for config, symbols in lengths]
    model = fathom.Fathom()
    model.run(cases.mf_beats(built), cases.gram_beats(built), [config for config, _ in lengths])
    first, after_normal, after_short, after_single = model.slot_v_codes
    assert first == [0x2000] * RBS
    assert after_normal != [0x2000] * RBS
    assert after_short == after_normal
    assert after_single == [0x2000] * RBS


# SLOT PAIRING AFTER RESET

def numbered(numbers):
    return [(number % fathom.SLOT_IDS, "slot %d" % number) for number in numbers]


@pytest.mark.parametrize("mf_numbers, gram_numbers, kept, drops", [
    ([5, 6], [5, 6], ["slot 5", "slot 6"], 0),
    ([5, 6, 7], [6, 7], ["slot 6", "slot 7"], 1),
    ([5, 6], [4, 5, 6], ["slot 5", "slot 6"], 1),
    ([7, 8], [5, 6, 7, 8], ["slot 7", "slot 8"], 2),
    ([7, 8], [5, 8], ["slot 8"], 2),
])
def test_first_slots_after_reset_pair_by_number(mf_numbers, gram_numbers, kept, drops):
    symbols, grams, dropped = fathom.pair_slots(numbered(mf_numbers), numbered(gram_numbers))
    assert symbols == kept
    assert grams == kept
    assert dropped == drops


def test_later_slots_pair_in_order():
    symbols, grams, dropped = fathom.pair_slots(numbered([5, 7]), numbered([5, 6]))
    assert (symbols, grams, dropped) == (["slot 5", "slot 7"], ["slot 5", "slot 6"], 0)


def test_restarted_gram_slot_keeps_the_first_inverses():
    config = Config(syms_per_slot=1, v_fix=1)
    rng = np.random.default_rng(4)
    built = [cases.build_slot(rng, config, cases.uniform_channels("rayleigh", 0.01), 1) for _ in range(2)]
    gram = cases.gram_beats(built[1:])
    restarted = cases.gram_beats(built[:1])[:2 * fathom.GRAM_BEATS_PER_RB + 5] + gram
    mf = cases.mf_beats(built[1:])
    reference = fathom.Fathom()
    reference.run(mf, gram, [config])
    interrupted = fathom.Fathom()
    interrupted.run(mf, cases.gram_beats(built[:1]), [config])
    model = fathom.Fathom(restart_inverted=1)
    beats = model.run(mf, restarted, [config])
    assert model.inverses[0][0].words == interrupted.inverses[0][0].words
    assert [rb.words for rb in model.inverses[0][1:]] == [rb.words for rb in reference.inverses[0][1:]]
    assert beats != fathom.Fathom().run(mf, gram, [config])
    assert fathom.Fathom().run(mf, restarted, [config]) == fathom.Fathom().run(mf, gram, [config])


def test_beats_before_the_first_slot_start_are_discarded():
    config = Config(syms_per_slot=1)
    rng = np.random.default_rng(3)
    built = [cases.build_slot(rng, config, cases.uniform_channels("rayleigh", 0.01), 1) for _ in range(2)]
    reference = fathom.Fathom().run(cases.mf_beats(built[1:]), cases.gram_beats(built[1:]), [config])
    mf = [(data, 0, 0, 0) for data, _, _, _ in cases.mf_beats(built[:1])[:70]] + cases.mf_beats(built[1:])
    gram = [(data, 0, 0) for data, _, _ in cases.gram_beats(built[:1])[:30]] + cases.gram_beats(built[1:])
    assert fathom.Fathom().run(mf, gram, [config]) == reference
