from dataclasses import dataclass

import soft_tables as tables

LANES = 4
RBS = 16
LAYERS = 8
ONE = 0x8000
SWEEP_SUM_BITS = 26
SLOT_SUM_BITS = 28
COUNT_MAX = 31


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def layer_mod(cfg_mod, layer):
    return (cfg_mod >> (2 * layer)) & 3


# PER LAYER TERMS


@dataclass(frozen=True)
class LayerTerms:
    inv_mu: int
    nv: int
    exponent: int
    recip: int
    gain_mantissa: int
    gain_shift: int
    sinr: int


def noise_variance(v_t, a, b):
    nv = ((v_t * a + (1 << 14)) >> 15) + b
    return max(1, min(0xFFFF, nv))


def reciprocal(nv):
    exponent = nv.bit_length() - 1
    mantissa = nv << (15 - exponent)
    return exponent, tables.RECIP[(mantissa >> 7) & 0xFF]


def sinr_code(exponent, recip):
    if exponent < 2:
        return 0xFFFF
    if exponent == 2:
        return recip
    shift = exponent - 2
    return min(0xFFFF, (recip + (1 << (shift - 1))) >> shift)


def layer_terms(v_t, inv_mu, a, b, mod):
    nv = noise_variance(v_t, a, b)
    exponent, recip = reciprocal(nv)
    product = recip * tables.KD[mod] + (1 << 14)
    high = product >> 27
    mantissa = product >> (15 + high)
    shift = exponent + tables.KX[mod] + 3 - high
    return LayerTerms(inv_mu, nv, exponent, recip, mantissa, shift, sinr_code(exponent, recip))


# PER REAL DIMENSION


@dataclass(frozen=True)
class Dimension:
    z: int
    x_hat: int
    estimate: int
    u: int
    half_m: int
    offset: int
    index: int
    tanh: int
    sech2: int
    mean: int


def scale_z(z_raw, eb):
    shift = eb - 5
    if shift >= 0:
        return saturate(z_raw << shift, 18)
    return saturate((z_raw + (1 << (-shift - 1))) >> -shift, 18)


def x_hat_code(z_raw, xbar, inv_mu, eb):
    z = scale_z(z_raw, eb)
    return z, saturate(xbar * 64 + ((z * inv_mu + (1 << 13)) >> 14), 14)


def posterior(z, x_hat, terms, mod):
    estimate = saturate((x_hat + 8) >> 4, 10)
    u = (x_hat * tables.INV_D[mod] + (1 << 11)) >> 12
    half_max = tables.HALF_MAX[mod]
    half_m = max(-half_max, min(half_max, (u + 1024) >> 11))
    offset = max(-4096, min(4095, u - 2048 * half_m))
    product = abs(offset) * terms.gain_mantissa
    index = min(255, (product + (1 << (terms.gain_shift - 1))) >> terms.gain_shift)
    tanh = tables.TANH[index]
    signed_tanh = -tanh if offset < 0 else tanh
    numerator = half_m * 512 + signed_tanh
    mean = (numerator * tables.D_Q14[mod] + (1 << 15)) >> 16
    return Dimension(z, x_hat, estimate, u, half_m, offset, index, tanh, tables.SECH2[index], mean)


def variance_value(sech2_i, sech2_q, mod):
    return ((sech2_i + sech2_q) * tables.KD[mod]) >> (tables.KX[mod] + 8)


def variance_code(value):
    return sum(1 for threshold in tables.VAR_THRESHOLD if value >= threshold)


def entry_word(mean_i, mean_q, code):
    return to_unsigned(mean_i, 8) | (to_unsigned(mean_q, 8) << 8) | (code << 16)


def store_data(entry):
    return entry | (entry << 21) | (entry << 42)


def store_mask(pass_index):
    return 0x1FFFFF << (21 * pass_index)


# ESTIMATOR STATE


@dataclass(frozen=True)
class RbTerms:
    eb: int
    layers: tuple


class SoftUnit:
    def __init__(self, cfg_mod=0, cfg_v_min=0x40, cfg_syms_per_slot=14):
        self.cfg_mod = cfg_mod
        self.cfg_v_min = cfg_v_min
        self.cfg_syms_per_slot = cfg_syms_per_slot
        self.sweep = 0
        self.v_t = ONE
        self.sweep_sum = 0
        self.counting = False
        self.count = 0
        self.slot_sum = [0] * RBS
        self.means = [0] * RBS
        self.means_ready = False
        self.hold = [0] * RBS
        self.v_hold_valid = False
        self.rb_terms = {}
        self.sinr_codes = {}

    def slot_length(self):
        return max(1, self.cfg_syms_per_slot)

    def sweep_start(self, sweep, sym_index, sym_last, slot_first):
        if sweep == 1:
            self.v_t = ONE
        else:
            self.v_t = ((self.sweep_sum >> tables.SWEEP_PRESHIFT) * tables.K_SWEEP + (1 << 14)) >> 15
        self.sweep_sum = 0
        self.sweep = sweep
        self.rb_terms = {}
        self.sinr_codes = {}

        if sweep == 3 and self.counting and sym_index + 2 == self.slot_length():
            self.convert()

        if sweep == 1:
            if slot_first:
                self.count = 0
                self.slot_sum = [0] * RBS
                self.means_ready = False
            if sym_last and self.means_ready:
                self.hold = list(self.means)
                self.v_hold_valid = True
            self.counting = sym_index + 2 <= self.slot_length() and self.count < COUNT_MAX
            if self.counting:
                self.count += 1
        elif sweep == 3:
            self.counting = False

    def convert(self):
        for rb in range(RBS):
            total = self.slot_sum[rb] + ((3 * self.count) << 20)
            mean = (total * tables.K_SLOT[self.count] + (1 << (tables.AVERAGE_SHIFT - 1))) >> tables.AVERAGE_SHIFT
            self.means[rb] = max(self.cfg_v_min, mean) & 0xFFFF
        self.means_ready = True

    def terms(self, rb, inv_mu, a, b, eb):
        layers = tuple(
            layer_terms(self.v_t, inv_mu[k], a[k], b[k], layer_mod(self.cfg_mod, k)) for k in range(LAYERS)
        )
        self.rb_terms[rb] = RbTerms(eb, layers)
        if self.sweep == 3:
            self.sinr_codes[rb] = [layer.sinr for layer in layers]
            return list(self.sinr_codes[rb])
        return None

    def sinr(self, rb):
        return list(self.sinr_codes[rb])

    def lane(self, rb, pass_index, layer, z, xbar):
        rb_terms = self.rb_terms[rb]
        terms = rb_terms.layers[layer]
        mod = layer_mod(self.cfg_mod, layer)
        dims = []
        for z_raw, prior in zip(z, xbar):
            z_scaled, x_hat = x_hat_code(z_raw, prior, terms.inv_mu, rb_terms.eb)
            dims.append(posterior(z_scaled, x_hat, terms, mod))
        code = variance_code(variance_value(dims[0].sech2, dims[1].sech2, mod))
        return dims, code

    def result(self, rb, pass_index, layer, z, xbar):
        writes = []
        estimates = []
        waddr = 8 * rb + layer
        for lane in range(LANES):
            dims, code = self.lane(rb, pass_index, layer, z[lane], xbar[lane])
            entry = entry_word(dims[0].mean, dims[1].mean, code)
            writes.append((waddr, store_data(entry), store_mask(pass_index)))
            estimates.append((dims[0].estimate, dims[1].estimate))
            decoded = tables.VAR_DECODE[code]
            self.sweep_sum = (self.sweep_sum + decoded) & ((1 << SWEEP_SUM_BITS) - 1)
            if self.counting:
                self.slot_sum[rb] = (self.slot_sum[rb] + decoded) & ((1 << SLOT_SUM_BITS) - 1)
        return writes, (estimates if self.sweep == 3 else None)

    def v_value(self, rb):
        return self.hold[rb]


# BUS PACKING


def pack_words(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= to_unsigned(value, width) << (width * position)
    return word


def unpack_words(word, width, count, signed=False):
    values = []
    for position in range(count):
        value = (word >> (width * position)) & ((1 << width) - 1)
        values.append(to_signed(value, width) if signed else value)
    return values


def pack_z(z):
    return pack_words([part for lane in z for part in lane], 30)


def pack_xbar(xbar):
    return pack_words([part for lane in xbar for part in lane], 8)


def pack_estimates(estimates):
    return pack_words([part for lane in estimates for part in lane], 10)
