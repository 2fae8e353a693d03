import math
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

import soft  # noqa: E402
import soft_tables as tables  # noqa: E402

UNIT_INV_MU = 2048
UNIT_EB = 5


def z_for_x_hat(x_hat):
    return 8 * x_hat


def point_codes(mod):
    levels = tables.LEVELS[mod]
    return [k for k in range(-(levels - 1), levels, 2)]


def quiet_terms(mod, b=1):
    return soft.layer_terms(soft.ONE, UNIT_INV_MU, 0, b, mod)


def run_dimension(x_hat, terms, mod):
    return soft.posterior(0, x_hat, terms, mod)


def unit_with_terms(mod_word, a, b, sweep=1):
    unit = soft.SoftUnit(cfg_mod=mod_word, cfg_syms_per_slot=3)
    unit.sweep_start(sweep, 0, False, True)
    unit.terms(0, [UNIT_INV_MU] * 8, [a] * 8, [b] * 8, UNIT_EB)
    return unit


# TABLES


def test_tanh_tables_match_float():
    for index in range(256):
        argument = index / tables.TANH_STEP
        assert abs(tables.TANH[index] - 256 * math.tanh(argument)) <= 0.5
        assert abs(tables.SECH2[index] - min(65535, 65536 / math.cosh(argument) ** 2)) <= 0.5


def test_reciprocal_accuracy_over_every_code():
    worst = 0.0
    for nv in range(1, 1 << 16):
        exponent, recip = soft.reciprocal(nv)
        approximate = recip * 2.0 ** (-2 - exponent)
        worst = max(worst, abs(approximate * nv / 2 ** 14 - 1))
    assert worst <= 2 ** -9 + 2 ** -20


def test_modulation_constants_match_float():
    for mod in range(4):
        d = tables.spacing(mod)
        energy = 2 * d * d * (tables.LEVELS[mod] ** 2 - 1) / 3
        assert abs(energy - 1) < 1e-12
        assert abs(tables.INV_D[mod] / 1024 - 1 / d) <= 0.5 / 1024
        assert abs(tables.D_Q14[mod] / 16384 - d) <= 0.5 / 16384
        two_d2 = tables.KD[mod] * 2.0 ** (-11 - tables.KX[mod])
        assert abs(two_d2 / (2 * d * d) - 1) < 2 ** -5
        assert 2048 <= tables.KD[mod] < 4096
        assert tables.KD[mod] % 256 == 0


def test_variance_code_tables_match_float():
    assert tables.VAR_DECODE[0] == 0
    assert tables.VAR_DECODE[31] == soft.ONE
    for code in range(1, 32):
        assert abs(tables.VAR_DECODE[code] - 2 ** (15 + (code - 31) / 2)) <= 0.5
    for j, threshold in enumerate(tables.VAR_THRESHOLD, start=1):
        assert abs(threshold - 2 ** (20 + (j - 31.5) / 2)) <= 0.5
    assert list(tables.VAR_THRESHOLD) == sorted(tables.VAR_THRESHOLD)


def test_code_is_nearest_in_log():
    for value in [30, 100, 1000, 5000, 40000, 300000, 1048560]:
        code = soft.variance_code(value)
        exact = 2 * math.log2(value / 2 ** 20) + 31
        assert abs(code - exact) <= 0.5 + 1e-3


def test_average_constants_match_float():
    assert abs(tables.K_SWEEP - 2 ** 25 / 1536) <= 0.5
    worst = 0.0
    for total in list(range(0, 1536 * 32768 + 1, 9973)) + [1536 * 32768]:
        unit = soft.SoftUnit()
        unit.sweep_sum = total
        unit.sweep_start(2, 0, False, False)
        worst = max(worst, abs(unit.v_t - total / 1536))
    assert worst < 1.5
    for count in range(1, 32):
        assert abs(tables.K_SLOT[count] - 2 ** 29 / (288 * count)) <= 0.5


# SOFT MEAN AND VARIANCE


@pytest.mark.parametrize("mod", range(4))
def test_noiseless_estimate_gives_the_point(mod):
    terms = quiet_terms(mod)
    d = tables.spacing(mod)
    for k in point_codes(mod):
        x_hat = round(d * k * 4096)
        dim = run_dimension(x_hat, terms, mod)
        assert dim.mean == round(64 * d * k)
        assert dim.sech2 == 0


@pytest.mark.parametrize("mod", range(4))
def test_noiseless_result_through_the_unit(mod):
    unit = unit_with_terms(mod * 0x5555, 0, 1)
    d = tables.spacing(mod)
    points = point_codes(mod)
    z = []
    expected = []
    for lane in range(4):
        k_i = points[lane % len(points)]
        k_q = points[-1 - lane % len(points)]
        z.append((z_for_x_hat(round(d * k_i * 4096)), z_for_x_hat(round(d * k_q * 4096))))
        expected.append((round(64 * d * k_i), round(64 * d * k_q)))
    writes, estimates = unit.result(0, 1, 5, z, [(0, 0)] * 4)
    assert estimates is None
    for lane, (waddr, wdata, wmask) in enumerate(writes):
        assert waddr == 5
        assert wmask == 0x1FFFFF << 21
        entry = (wdata & wmask) >> 21
        assert soft.to_signed(entry & 0xFF, 8) == expected[lane][0]
        assert soft.to_signed((entry >> 8) & 0xFF, 8) == expected[lane][1]
        assert entry >> 16 == 0


@pytest.mark.parametrize("mod", range(4))
def test_variance_falls_with_noise_variance(mod):
    d = tables.spacing(mod)
    x_hat = round(d * 0.6 * 4096)
    codes = []
    for b in [60000, 30000, 16384, 8000, 4000, 2000, 1000, 400, 100, 20, 1]:
        terms = soft.layer_terms(soft.ONE, UNIT_INV_MU, 0, b, mod)
        dim = run_dimension(x_hat, terms, mod)
        codes.append(soft.variance_code(soft.variance_value(dim.sech2, dim.sech2, mod)))
    assert codes == sorted(codes, reverse=True)
    assert codes[0] > codes[-1]


def test_qpsk_posterior_matches_float():
    rng = random.Random(7)
    d = tables.spacing(0)
    worst_mean = 0.0
    for _ in range(3000):
        x = rng.uniform(-1.5, 1.5)
        nv_code = rng.randint(200, 40000)
        nv = nv_code / 2 ** 14
        x_hat = round(x * 4096)
        terms = soft.layer_terms(soft.ONE, UNIT_INV_MU, 0, nv_code, 0)
        dim = run_dimension(x_hat, terms, 0)
        exact = d * math.tanh(2 * d * (x_hat / 4096) / nv)
        worst_mean = max(worst_mean, abs(dim.mean / 64 - exact))
        exact_variance = 2 * d * d * (1 - math.tanh(2 * d * (x_hat / 4096) / nv) ** 2)
        value = soft.variance_value(dim.sech2, dim.sech2, 0)
        if exact_variance > 2 ** -14:
            assert abs(value / 2 ** 20 - exact_variance) <= 0.05 * exact_variance + 2 ** -16
    assert worst_mean <= 1.2 / 64


def test_higher_order_is_the_two_nearest_points():
    d = tables.spacing(3)
    nv_code = 300
    nv = nv_code / 2 ** 14
    terms = soft.layer_terms(soft.ONE, UNIT_INV_MU, 0, nv_code, 3)
    for x in [0.0, 0.05, 0.4, 0.77, 1.1, 1.3, -0.9]:
        x_hat = round(x * 4096)
        u = (x_hat / 4096) / d
        m = max(-14, min(14, 2 * math.floor((u + 1) / 2)))
        t = math.tanh(2 * d * d * (u - m) / nv)
        dim = run_dimension(x_hat, terms, 3)
        assert abs(dim.mean / 64 - d * (m + t)) <= 1.2 / 64


def test_estimate_saturates():
    terms = quiet_terms(0)
    assert run_dimension(8191, terms, 0).estimate == 511
    assert run_dimension(-8192, terms, 0).estimate == -512
    assert run_dimension(4096, terms, 0).estimate == 256
    z, x_hat = soft.x_hat_code(1 << 29, 0, 0xFFFF, 15)
    assert (z, x_hat) == ((1 << 17) - 1, 8191)


def test_z_scaling_rounds_half_up():
    assert soft.scale_z(3, 4) == 2
    assert soft.scale_z(-3, 4) == -1
    assert soft.scale_z(5, 6) == 10
    assert soft.scale_z(-(1 << 29), -16) == -(1 << 8)


# SINR


def test_sinr_hand_cases():
    assert soft.layer_terms(soft.ONE, UNIT_INV_MU, 0, 16384, 0).sinr == 16
    assert abs(soft.layer_terms(soft.ONE, UNIT_INV_MU, 0, 164, 0).sinr - 1600) <= 1600 * 2 ** -9 + 1
    assert soft.layer_terms(soft.ONE, UNIT_INV_MU, 0, 3, 0).sinr == 0xFFFF
    assert soft.layer_terms(soft.ONE, UNIT_INV_MU, 0, 0, 0).nv == 1
    half = soft.layer_terms(soft.ONE // 2, UNIT_INV_MU, 16384, 8192, 0)
    assert half.nv == 16384
    assert half.sinr == 16


def test_sinr_only_in_sweep_three():
    unit = unit_with_terms(0, 0, 16384)
    assert unit.terms(1, [UNIT_INV_MU] * 8, [0] * 8, [16384] * 8, UNIT_EB) is None
    unit.sweep_start(2, 0, False, False)
    unit.sweep_start(3, 0, False, False)
    assert unit.terms(1, [UNIT_INV_MU] * 8, [0] * 8, [1638] * 8, UNIT_EB) == [160] * 8


# AVERAGES


def run_sweep(unit, sweep, sym_index, sym_last, slot_first, x_hat):
    unit.sweep_start(sweep, sym_index, sym_last, slot_first)
    for rb in range(16):
        unit.terms(rb, [UNIT_INV_MU] * 8, [0] * 8, [1] * 8, UNIT_EB)
        for pass_index in range(3):
            for layer in range(8):
                z = [(z_for_x_hat(x_hat), z_for_x_hat(x_hat))] * 4
                unit.result(rb, pass_index, layer, z, [(0, 0)] * 4)


ON_POINT = 2896
ON_BOUNDARY = 0


def test_sweep_mean_sets_v_t():
    unit = soft.SoftUnit(cfg_mod=0, cfg_syms_per_slot=3)
    run_sweep(unit, 1, 0, False, True, ON_BOUNDARY)
    unit.sweep_start(2, 0, False, False)
    assert unit.v_t == soft.ONE
    run_sweep_partial = 0
    for rb in range(16):
        unit.terms(rb, [UNIT_INV_MU] * 8, [0] * 8, [1] * 8, UNIT_EB)
        for pass_index in range(3):
            for layer in range(8):
                x_hat = ON_BOUNDARY if rb < 4 else ON_POINT
                run_sweep_partial += 1
                unit.result(rb, pass_index, layer, [(z_for_x_hat(x_hat),) * 2] * 4, [(0, 0)] * 4)
    unit.sweep_start(3, 0, False, False)
    assert unit.v_t == soft.ONE // 4


def test_slot_mean_of_cancelled_variances():
    unit = soft.SoftUnit(cfg_mod=0, cfg_v_min=0x40, cfg_syms_per_slot=3)
    assert not unit.v_hold_valid
    run_sweep(unit, 1, 0, False, True, ON_BOUNDARY)
    run_sweep(unit, 2, 0, False, False, ON_POINT)
    run_sweep(unit, 3, 0, False, False, ON_BOUNDARY)
    run_sweep(unit, 1, 1, False, False, ON_POINT)
    run_sweep(unit, 2, 1, False, False, ON_BOUNDARY)
    run_sweep(unit, 3, 1, False, False, ON_POINT)
    run_sweep(unit, 1, 2, True, False, ON_POINT)
    assert unit.v_hold_valid
    assert [unit.v_value(rb) for rb in range(16)] == [21845] * 16


def test_slot_mean_clamps_and_single_symbol_slot():
    unit = soft.SoftUnit(cfg_mod=0, cfg_v_min=0x40, cfg_syms_per_slot=2)
    run_sweep(unit, 1, 0, False, True, ON_BOUNDARY)
    unit.cfg_v_min = 0x9000
    run_sweep(unit, 2, 0, False, False, ON_POINT)
    run_sweep(unit, 3, 0, False, False, ON_POINT)
    run_sweep(unit, 1, 1, True, False, ON_POINT)
    assert unit.v_hold_valid
    assert unit.v_value(3) == 0x9000
    unit.cfg_v_min = 0x40
    unit.cfg_syms_per_slot = 1
    run_sweep(unit, 1, 0, True, True, ON_POINT)
    assert unit.v_hold_valid
    assert unit.v_value(3) == 0x9000
