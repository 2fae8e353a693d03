from dataclasses import dataclass, replace

import numpy as np

import inverse
import lane
import soft

LAYERS = 8
RBS = 16
SUBCARRIERS_PER_RB = 12
SUBCARRIERS = RBS * SUBCARRIERS_PER_RB
LANES = 4
PASSES = 3
SWEEPS = 3
GRAM_BEATS_PER_RB = 17
GRAM_BEATS_PER_SLOT = RBS * GRAM_BEATS_PER_RB
OUT_BEATS_PER_RB = 1 + SUBCARRIERS_PER_RB
OUT_BEATS_PER_SYMBOL = RBS * OUT_BEATS_PER_RB

ID_VALUE = 0x0F510001

ADDRESS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "MOD": 0x008,
    "V_INIT": 0x00C,
    "V_MIN": 0x010,
    "S_MIN": 0x014,
    "MU_MIN": 0x018,
    "STATUS": 0x020,
    "SYM_COUNT": 0x024,
    "SLOT_COUNT": 0x028,
    "ERROR": 0x02C,
}

RESET_VALUE = {
    "ID": ID_VALUE,
    "CTRL": 0x00000E00,
    "MOD": 0,
    "V_INIT": 0x8000,
    "V_MIN": 0x0040,
    "S_MIN": 0x0010,
    "MU_MIN": 0x0800,
    "STATUS": 0,
    "SYM_COUNT": 0,
    "SLOT_COUNT": 0,
    "ERROR": 0,
}

WRITE_MASK = {
    "CTRL": 0x00001F01,
    "MOD": 0x0000FFFF,
    "V_INIT": 0x0000FFFF,
    "V_MIN": 0x0000FFFF,
    "S_MIN": 0x0000FFFF,
    "MU_MIN": 0x0000FFFF,
}


@dataclass(frozen=True)
class Config:
    v_fix: int = 0
    syms_per_slot: int = 14
    mod: int = 0
    v_init: int = 0x8000
    v_min: int = 0x0040
    s_min: int = 0x0010
    mu_min: int = 0x0800

    @property
    def slot_length(self):
        return max(self.syms_per_slot, 1)

    def registers(self):
        ctrl = (self.v_fix & 1) | ((self.syms_per_slot & 0x1F) << 8)
        return {
            "CTRL": ctrl,
            "MOD": self.mod & 0xFFFF,
            "V_INIT": self.v_init & 0xFFFF,
            "V_MIN": self.v_min & 0xFFFF,
            "S_MIN": self.s_min & 0xFFFF,
            "MU_MIN": self.mu_min & 0xFFFF,
        }

    def changed(self, **fields):
        return replace(self, **fields)


RESET_CONFIG = Config()


# FIELD PACKING

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    return int(value) & ((1 << bits) - 1)


def pack_pairs(pairs, bits):
    word = 0
    for index, (real, imag) in enumerate(pairs):
        word |= to_field(real, bits) << (2 * bits * index)
        word |= to_field(imag, bits) << (2 * bits * index + bits)
    return word


def unpack_pairs(word, count, bits):
    pairs = np.zeros((count, 2), dtype=np.int64)
    for index in range(count):
        pairs[index, 0] = to_signed(word >> (2 * bits * index), bits)
        pairs[index, 1] = to_signed(word >> (2 * bits * index + bits), bits)
    return pairs


def pack_mf_beat(y_codes):
    return pack_pairs(y_codes, 16)


def unpack_mf_beat(data):
    return unpack_pairs(data, LAYERS, 16)


def pack_gram_rb(gram_words, s_code):
    return [int(s_code) & 0xFFFF] + [int(word) for word in gram_words]


def pack_header(sinr, rb, symbol_index):
    word = 0
    for layer in range(LAYERS):
        word |= (int(sinr[layer]) & 0xFFFF) << (16 * layer)
    word |= (rb & 0xF) << 128
    word |= (symbol_index & 0x1F) << 132
    return word


def pack_symbol(estimates):
    word = 0
    for layer in range(LAYERS):
        real, imag = estimates[layer]
        word |= to_field(real, 10) << (20 * layer)
        word |= to_field(imag, 10) << (20 * layer + 10)
    return word


# INVERSE BUFFER WORDS

@dataclass
class InverseRb:
    words: list
    b14: np.ndarray
    inv_mu: list
    a_prime: list
    b_prime: list
    e_b: int


def decode_inverse(words):
    inv_mu, a_prime, b_prime, e_b = lane.inverse_terms(words)
    return InverseRb(list(words), lane.inverse_matrix14(words), inv_mu, a_prime, b_prime, e_b)


# STREAM FRAMING

SLOT_IDS = 4


def split_symbols(mf_beats):
    symbols = []
    symbol = []
    starts_slot = False
    slot_id = 0
    for data, sym_start, slot_start, beat_slot_id in mf_beats:
        if not symbols and not symbol and not (sym_start and slot_start):
            continue
        if sym_start and symbol:
            symbol = []
        if not symbol:
            starts_slot = bool(slot_start) or not symbols
            slot_id = beat_slot_id
        symbol.append(unpack_mf_beat(data))
        if len(symbol) == SUBCARRIERS:
            symbols.append((starts_slot, slot_id, np.array(symbol)))
            symbol = []
    slots = []
    for starts_slot, slot_id, y in symbols:
        if starts_slot:
            slots.append((slot_id, []))
        slots[-1][1].append(y)
    return slots


@dataclass
class GramSlot:
    rbs: list
    interrupted: list


def rb_words(beats):
    rbs = []
    for rb in range(len(beats) // GRAM_BEATS_PER_RB):
        first = GRAM_BEATS_PER_RB * rb
        rbs.append((beats[first + 1:first + GRAM_BEATS_PER_RB], beats[first] & 0xFFFF))
    return rbs


def split_gram(gram_beats):
    slots = []
    count = 0
    for data, slot_start, slot_id in gram_beats:
        if not slots and not slot_start:
            continue
        if slot_start and count:
            slots[-1] = (slot_id, [], slots[-1][1])
        elif count == 0:
            slots.append((slot_id, [], []))
        slots[-1][1].append(data)
        count = 1 if slot_start else (count + 1) % GRAM_BEATS_PER_SLOT
    if count:
        raise ValueError("last Gram slot has %d beats" % count)
    return [(slot_id, GramSlot(rb_words(beats), rb_words(interrupted))) for slot_id, beats, interrupted in slots]


def pair_slots(mf_slots, gram_slots):
    """Pair the first slots after a reset by number; later slots follow in order."""
    mf_index = 0
    gram_index = 0
    drops = 0
    while mf_index < len(mf_slots) and gram_index < len(gram_slots):
        gram_ahead = (gram_slots[gram_index][0] - mf_slots[mf_index][0]) % SLOT_IDS
        if gram_ahead == 0:
            break
        drops += 1
        if gram_ahead == 1:
            mf_index += 1
        else:
            gram_index += 1
    symbols = [symbols for _, symbols in mf_slots[mf_index:]]
    grams = [rbs for _, rbs in gram_slots[gram_index:]]
    return symbols, grams, drops


# SYSTEM

@dataclass
class SweepTrace:
    x_hat: np.ndarray


@dataclass
class SymbolTrace:
    slot: int
    index: int
    sweeps: list


class Fathom:
    def __init__(self, restart_inverted=0):
        self.restart_inverted = restart_inverted
        self.reset()

    def reset(self):
        self.estimator = soft.SoftUnit()
        self.store = np.zeros((LANES, 128), dtype=object)
        self.inverses = []
        self.trace = []
        self.drops = 0
        self.mf_drops = 0
        self.gram_drops = 0
        self.slot_v_codes = []

    def inversion_config(self, configs, slot):
        return configs[max(slot - 1, 0)]

    def slot_v(self, config, slot, rb):
        if slot == 0 or config.v_fix or config.slot_length == 1 or not self.estimator.v_hold_valid:
            return config.v_init
        return self.estimator.v_value(rb)

    # The engine keeps the inverses that it finished from the words of an interrupted slot, and
    # restart_inverted says how many RBs that was.
    def invert_slot(self, gram, config, slot):
        result = []
        self.slot_v_codes.append([self.slot_v(config, slot, rb) for rb in range(RBS)])
        for rb in range(RBS):
            gram_words, s_code = gram.rbs[rb]
            if rb < min(self.restart_inverted, len(gram.interrupted)):
                gram_words, s_code = gram.interrupted[rb]
            v_code = self.slot_v_codes[-1][rb]
            words = inverse.invert_rb(gram_words, s_code, v_code, config.v_min, config.s_min, config.mu_min)
            result.append(decode_inverse(words))
        return result

    def run(self, mf_beats, gram_beats, configs):
        mf_split = split_symbols(mf_beats)
        gram_split = split_gram(gram_beats)
        mf_slots, gram_slots, self.drops = pair_slots(mf_split, gram_split)
        self.mf_drops = len(mf_split) - len(mf_slots)
        self.gram_drops = len(gram_split) - len(gram_slots)
        if len(gram_slots) < len(mf_slots):
            raise ValueError("%d mf slots but %d Gram slots" % (len(mf_slots), len(gram_slots)))
        if len(configs) < len(mf_slots):
            raise ValueError("%d mf slots but %d configurations" % (len(mf_slots), len(configs)))
        beats = []
        for slot, symbols in enumerate(mf_slots):
            config = configs[slot]
            inverse_config = self.inversion_config(configs, slot)
            slot_inverse = self.invert_slot(gram_slots[slot], inverse_config, slot)
            self.inverses.append(slot_inverse)
            for index, y in enumerate(symbols):
                beats.extend(self.symbol(y, slot_inverse, gram_slots[slot].rbs, config, slot, index))
        return beats

    def symbol(self, y, slot_inverse, gram_rbs, config, slot, index):
        est = self.estimator
        est.cfg_mod = config.mod
        est.cfg_v_min = config.v_min
        est.cfg_syms_per_slot = config.syms_per_slot
        last = index == config.slot_length - 1
        sweeps = []
        out = []
        for sweep in range(1, SWEEPS + 1):
            est.sweep_start(sweep, index, last, index == 0)
            x_hat = np.zeros((SUBCARRIERS, LAYERS), dtype=complex)
            for rb in range(RBS):
                inv = slot_inverse[rb]
                sinr = est.terms(rb, inv.inv_mu, inv.a_prime, inv.b_prime, inv.e_b)
                gram_words = gram_rbs[rb][0]
                e_g = lane.gram_exponent(gram_words)
                g14 = lane.gram_matrix14(gram_words, e_g)
                rb_estimates = np.zeros((PASSES, LANES, LAYERS, 2), dtype=np.int64)
                for pass_index in range(PASSES):
                    carriers = [SUBCARRIERS_PER_RB * rb + LANES * pass_index + l for l in range(LANES)]
                    prior = np.zeros((LANES, LAYERS, 2), dtype=np.int64)
                    if sweep > 1:
                        prior = self.read_prior(rb, pass_index)
                    z = np.zeros((LANES, LAYERS, 2), dtype=np.int64)
                    for l in range(LANES):
                        residual = lane.cancel(y[carriers[l]], g14, e_g, prior[l])
                        z[l] = lane.filter_residual(inv.b14, residual)
                    for layer in range(LAYERS):
                        writes, estimates = est.result(rb, pass_index, layer, z[:, layer].tolist(), prior[:, layer].tolist())
                        self.write_store(writes)
                        if sweep == SWEEPS:
                            rb_estimates[pass_index, :, layer] = estimates
                    for l, carrier in enumerate(carriers):
                        zc = (z[l, :, 0] + 1j * z[l, :, 1]) * 2.0 ** (inv.e_b - 20)
                        xc = (prior[l, :, 0] + 1j * prior[l, :, 1]) / 64.0
                        x_hat[carrier] = xc + zc * np.array(inv.inv_mu) / 2048.0
                if sweep == SWEEPS:
                    out.append((pack_header(sinr, rb, index), 1, 0))
                    for pass_index in range(PASSES):
                        for l in range(LANES):
                            carrier = SUBCARRIERS_PER_RB * rb + LANES * pass_index + l
                            out.append((pack_symbol(rb_estimates[pass_index, l]), 0, int(carrier == SUBCARRIERS - 1)))
            sweeps.append(SweepTrace(x_hat))
        self.trace.append(SymbolTrace(slot, index, sweeps))
        return out

    def read_prior(self, rb, pass_index):
        prior = np.zeros((LANES, LAYERS, 2), dtype=np.int64)
        for l in range(LANES):
            for layer in range(LAYERS):
                entry = self.store[l, 8 * rb + layer] >> (21 * pass_index)
                prior[l, layer] = (to_signed(entry, 8), to_signed(entry >> 8, 8))
        return prior

    def write_store(self, writes):
        for l, (address, data, mask) in enumerate(writes):
            word = int(self.store[l, address])
            self.store[l, address] = (word & ~mask) | (data & mask)


def run(mf_beats, gram_beats, configs, restart_inverted=0):
    return Fathom(restart_inverted).run(mf_beats, gram_beats, configs)
