import shutil
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import fathom
import lane
from fathom import Config, LAYERS, RBS, SUBCARRIERS, SUBCARRIERS_PER_RB, OUT_BEATS_PER_SYMBOL
from fathom import GRAM_BEATS_PER_RB, GRAM_BEATS_PER_SLOT

ANTENNAS = 16
CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
NEVER = 0xFFFFFFFF

OP_WRITE = 0
OP_READ = 1
OP_AHB_RESET = 2

FLAG_FIGURE = 1
FLAG_SHORT_RESET = 2

CARRY_MF = 1
CARRY_GRAM = 2

LEVELS = (2, 4, 8, 16)
ENERGY = tuple(2 * (levels * levels - 1) / 3 for levels in LEVELS)
ALL_MODULATIONS = 0xE4E4


# CONSTELLATIONS

def constellation(mod):
    levels = LEVELS[mod]
    pam = (2 * np.arange(levels) - (levels - 1)) / np.sqrt(ENERGY[mod])
    return (pam[:, None] + 1j * pam[None, :]).ravel()


def layer_modulation(mod_register, layer):
    return (mod_register >> (2 * layer)) & 3


def random_symbols(rng, mod_register, count):
    x = np.zeros((count, LAYERS), dtype=complex)
    for layer in range(LAYERS):
        points = constellation(layer_modulation(mod_register, layer))
        x[:, layer] = rng.choice(points, size=count)
    return x


# TEST CHANNELS

def diagonal_channel(rng):
    gains = rng.uniform(0.5, 1.5, size=LAYERS)
    h = np.zeros((ANTENNAS, LAYERS), dtype=complex)
    h[:LAYERS, :LAYERS] = np.diag(np.sqrt(gains))
    return h


def correlated_channel(rng):
    gram = np.eye(LAYERS, dtype=complex)
    gram[0, 1] = 0.9
    gram[1, 0] = 0.9
    h = np.zeros((ANTENNAS, LAYERS), dtype=complex)
    h[:LAYERS, :LAYERS] = np.linalg.cholesky(gram).conj().T
    return h


def rayleigh_channel(rng):
    shape = (ANTENNAS, LAYERS)
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2 * ANTENNAS)


def identity_channel(rng):
    h = np.zeros((ANTENNAS, LAYERS), dtype=complex)
    h[:LAYERS, :LAYERS] = np.eye(LAYERS)
    return h


def rank_one_channel(rng):
    h = np.zeros((ANTENNAS, LAYERS), dtype=complex)
    h[0, :] = 1.0
    return h


def zero_channel(rng):
    return np.zeros((ANTENNAS, LAYERS), dtype=complex)


def weak_channel(rng):
    return 0.05 * identity_channel(rng)


def strong_channel(rng):
    return 2.5 * rayleigh_channel(rng) * np.sqrt(2)


def medium_channel(rng):
    return 1.5 * identity_channel(rng)


CHANNELS = {
    "diagonal": diagonal_channel,
    "correlated": correlated_channel,
    "rayleigh": rayleigh_channel,
    "identity": identity_channel,
    "rank_one": rank_one_channel,
    "zero": zero_channel,
    "weak": weak_channel,
    "strong": strong_channel,
    "medium": medium_channel,
}


# QUANTISATION

def quantise_pairs(values, scale):
    codes = np.stack([np.round(values.real * scale), np.round(values.imag * scale)], axis=-1)
    return np.clip(codes, -32768, 32767).astype(np.int64)


def gram_codes(h):
    gram = h.conj().T @ h
    codes = quantise_pairs(gram, 4096)
    for i in range(LAYERS):
        codes[i, i, 1] = 0
        for j in range(i):
            codes[j, i, 0] = codes[i, j, 0]
            codes[j, i, 1] = -codes[i, j, 1]
    return codes


def noise_code(noise_variance):
    return int(np.clip(np.round(noise_variance * 32768), 0, 65535))


# SLOTS

@dataclass
class RbChannel:
    kind: str
    noise_variance: float
    s_code: int = None


@dataclass
class Slot:
    config: Config
    channels: list
    number: int = None
    gram: list = None
    x: np.ndarray = None
    y: list = None
    h: list = None


def build_slot(rng, config, channels, symbols):
    slot = Slot(config, channels)
    slot.h = [CHANNELS[channel.kind](rng) for channel in channels]
    slot.gram = []
    for rb, channel in enumerate(channels):
        s_code = channel.s_code if channel.s_code is not None else noise_code(channel.noise_variance)
        slot.gram.append((lane.pack_gram_words(gram_codes(slot.h[rb])), s_code))
    slot.x = random_symbols(rng, config.mod, symbols * SUBCARRIERS).reshape(symbols, SUBCARRIERS, LAYERS)
    slot.y = []
    for symbol in range(symbols):
        y = np.zeros((SUBCARRIERS, LAYERS, 2), dtype=np.int64)
        for carrier in range(SUBCARRIERS):
            rb = carrier // SUBCARRIERS_PER_RB
            h = slot.h[rb]
            sigma = np.sqrt(channels[rb].noise_variance / 2)
            noise = sigma * (rng.standard_normal(ANTENNAS) + 1j * rng.standard_normal(ANTENNAS))
            matched = h.conj().T @ (h @ slot.x[symbol, carrier] + noise)
            y[carrier] = quantise_pairs(matched, 4096)
        slot.y.append(y)
    return slot


def uniform_channels(kind, noise_variance):
    return [RbChannel(kind, noise_variance) for _ in range(RBS)]


def slot_id(slot, position):
    number = position if slot.number is None else slot.number
    return number % fathom.SLOT_IDS


def mf_beats(slots):
    beats = []
    for position, slot in enumerate(slots):
        for index, y in enumerate(slot.y):
            for carrier in range(SUBCARRIERS):
                first = carrier == 0
                beats.append((fathom.pack_mf_beat(y[carrier]), int(first), int(first and index == 0),
                              slot_id(slot, position)))
    return beats


def gram_beats(slots):
    beats = []
    for position, slot in enumerate(slots):
        for rb, (words, s_code) in enumerate(slot.gram):
            for index, data in enumerate(fathom.pack_gram_rb(words, s_code)):
                beats.append((data, int(rb == 0 and index == 0), slot_id(slot, position)))
    return beats


# RUNS

@dataclass
class Segment:
    slots: list
    partial: np.ndarray = None
    partial_beats: int = 0
    reset_beat: int = NEVER
    reset_delay: int = 0
    events: list = field(default_factory=list)
    automatic_writes: bool = True
    mf_gates: dict = field(default_factory=dict)
    gram_gates: dict = field(default_factory=dict)
    gram_delays: dict = field(default_factory=dict)
    carry: int = 0
    restart_inverted: int = 0
    expected: list = None
    drops: int = 0
    mf_drops: int = 0
    gram_drops: int = 0
    mf: list = None
    gram: list = None
    mf_override: list = None
    gram_override: list = None
    model_mf: list = None
    model_gram: list = None


@dataclass
class Run:
    name: str
    segments: list
    mf_gap_pct: int = 0
    gram_gap_pct: int = 0
    out_stall_pct: int = 0
    flags: int = 0
    error_bits: int = 0


def numbered_slot(rng, config, number, symbols=1):
    slot = build_slot(rng, config, uniform_channels("rayleigh", 0.01), symbols)
    slot.number = number
    return slot


def slot_first_beats(segment):
    first = []
    beat = 0
    for slot in segment.slots:
        first.append(beat)
        beat += len(slot.y) * OUT_BEATS_PER_SYMBOL
    return first


def config_writes(trigger, old, new):
    events = []
    old_registers = old.registers()
    for name, value in new.registers().items():
        if old_registers[name] != value:
            events.append((trigger, OP_WRITE, fathom.ADDRESS[name], value))
    return events


def schedule_configs(segments, registers):
    for segment in segments:
        if not segment.automatic_writes:
            segment.events = sorted(segment.events, key=lambda event: event[0])
            registers = segment.slots[-1].config
            continue
        first = slot_first_beats(segment)
        events = list(segment.events) + config_writes(0, registers, segment.slots[0].config)
        registers = segment.slots[0].config
        for index in range(1, len(segment.slots)):
            config = segment.slots[index].config
            if config != registers:
                events += config_writes(first[index - 1] + 1, registers, config)
                registers = config
        segment.events = sorted(events, key=lambda event: event[0])
    return registers


def status_reads(segment):
    trigger = OUT_BEATS_PER_SYMBOL + OUT_BEATS_PER_SYMBOL // 2
    symbols = sum(len(slot.y) for slot in segment.slots)
    if symbols < 2 or segment.reset_beat <= trigger:
        return []
    return [(trigger, OP_READ, fathom.ADDRESS["STATUS"], 3), (trigger, OP_READ, fathom.ADDRESS["SYM_COUNT"], 1)]


def finish(run):
    schedule_configs(run.segments, fathom.RESET_CONFIG)
    for segment in run.segments:
        segment.events = sorted(segment.events + status_reads(segment), key=lambda event: event[0])
        segment.mf = mf_beats(segment.slots) if segment.mf_override is None else segment.mf_override
        segment.gram = gram_beats(segment.slots) if segment.gram_override is None else segment.gram_override
        # A carried stream goes on after the reset with the beats that the last segment left, so
        # the model is given the streams as the design sees them after the reset.
        model = fathom.Fathom(segment.restart_inverted)
        model_mf = segment.mf if segment.model_mf is None else segment.model_mf
        model_gram = segment.gram if segment.model_gram is None else segment.model_gram
        segment.expected = model.run(model_mf, model_gram, [slot.config for slot in segment.slots])
        segment.drops = model.drops
        segment.mf_drops = model.mf_drops
        segment.gram_drops = model.gram_drops
        for carrier in range(segment.partial_beats):
            first = int(carrier == 0)
            segment.mf.append((fathom.pack_mf_beat(segment.partial[carrier]), first, first, len(segment.slots)))
    return run


def workload(rng):
    config = Config(syms_per_slot=2, mod=ALL_MODULATIONS)
    slots = [build_slot(rng, config, uniform_channels("rayleigh", 0.01), 2) for _ in range(3)]
    return Run("workload", [Segment(slots)], flags=FLAG_FIGURE)


def stalls(rng):
    config = Config(syms_per_slot=2, mod=0x1B1B)
    slots = [build_slot(rng, config, uniform_channels("rayleigh", 0.02), 2) for _ in range(2)]
    return Run("stalls", [Segment(slots)], mf_gap_pct=30, gram_gap_pct=50, out_stall_pct=40)


def gram_timing(rng):
    config = Config(syms_per_slot=2, mod=0x5555)
    slots = [build_slot(rng, config, uniform_channels("rayleigh", 0.01), 2) for _ in range(3)]
    segment = Segment(slots)
    segment.gram_gates[2] = 4 * OUT_BEATS_PER_SYMBOL
    return Run("gram_timing", [segment], gram_gap_pct=90)


def core_reset(rng):
    config = Config(syms_per_slot=2, mod=0xAAAA)
    first = Segment([build_slot(rng, config, uniform_channels("rayleigh", 0.01), 2) for _ in range(2)])
    first.gram_gates[1] = OUT_BEATS_PER_SYMBOL
    first.reset_beat = OUT_BEATS_PER_SYMBOL
    first.reset_delay = 120
    idle = Segment([build_slot(rng, config, uniform_channels("diagonal", 0.01), 2)])
    idle.partial = build_slot(rng, config, uniform_channels("diagonal", 0.01), 1).y[0]
    idle.partial_beats = 100
    idle.reset_beat = 2 * OUT_BEATS_PER_SYMBOL
    idle.reset_delay = 3000
    long = config.changed(syms_per_slot=3)
    single = config.changed(syms_per_slot=1)
    held = [numbered_slot(rng, long, 0, 3), numbered_slot(rng, single, 1), numbered_slot(rng, single, 2)]
    # Gram slot 2 is offered while slot 0 holds its buffer and must wait at the pins. After the
    # reset it is still the Gram source's next slot, one ahead of the symbol source's slot 1,
    # which is dropped.
    early = Segment(held[:1])
    early.mf_override = mf_beats(held)
    early.gram_override = gram_beats(held)
    early.model_mf = mf_beats(held[:1])
    early.reset_beat = 100
    waiting = Segment(held[2:], carry=CARRY_MF | CARRY_GRAM)
    waiting.mf_override = []
    waiting.gram_override = []
    waiting.model_mf = mf_beats(held[1:])
    waiting.model_gram = gram_beats(held[2:])
    last = Segment([build_slot(rng, config.changed(mod=0xFFFF), uniform_channels("correlated", 0.01), 2)])
    return Run("core_reset", [first, idle, early, waiting, last], out_stall_pct=30, error_bits=8)


def register_reads(trigger, config):
    events = [(trigger, OP_READ, fathom.ADDRESS["ID"], fathom.ID_VALUE)]
    for name, value in config.registers().items():
        events.append((trigger, OP_READ, fathom.ADDRESS[name], value))
    return events


def ahb_reset(rng):
    before = Config(syms_per_slot=2, mod=0x1B1B, v_init=0x6000, v_min=0x80, s_min=0x20, mu_min=0x1000)
    written = Config(syms_per_slot=2, mod=0xB1B1)
    slots = [build_slot(rng, before, uniform_channels("rayleigh", 0.01), 2),
             build_slot(rng, written, uniform_channels("rayleigh", 0.01), 2),
             build_slot(rng, fathom.RESET_CONFIG, uniform_channels("rayleigh", 0.01), 2)]
    segment = Segment(slots, automatic_writes=False)
    segment.events = config_writes(0, fathom.RESET_CONFIG, before) + register_reads(0, before)
    first = 50
    segment.events.append((first, OP_AHB_RESET, 0, 0))
    segment.events += config_writes(first, fathom.RESET_CONFIG, written)
    segment.events += register_reads(first, written)
    second = 2 * OUT_BEATS_PER_SYMBOL + 50
    segment.events.append((second, OP_AHB_RESET, 0, 0))
    segment.events += register_reads(second, fathom.RESET_CONFIG)
    return Run("ahb_reset", [segment], out_stall_pct=10)


def clamp_channels():
    channels = uniform_channels("rayleigh", 0.01)
    channels[1] = RbChannel("rayleigh", 0.0, 0)
    channels[3] = RbChannel("rank_one", 0.01)
    channels[5] = RbChannel("zero", 0.01)
    channels[7] = RbChannel("weak", 1.0)
    channels[9] = RbChannel("identity", 0.0, 0)
    channels[11] = RbChannel("rank_one", 0.0, 0)
    channels[13] = RbChannel("strong", 0.05)
    channels[15] = RbChannel("medium", 0.02)
    return channels


def clamps(rng):
    first = Config(syms_per_slot=2, v_init=0, v_min=0x6000, mu_min=0x2000)
    floor = Config(syms_per_slot=1, v_fix=1, v_init=0, v_min=0, s_min=0, mu_min=0x800)
    last = floor.changed(mod=ALL_MODULATIONS)
    slots = [build_slot(rng, first, clamp_channels(), 2),
             build_slot(rng, floor, clamp_channels(), 1),
             build_slot(rng, last, clamp_channels(), 1)]
    return Run("clamps", [Segment(slots)])


def low_variance_channels():
    return [RbChannel("correlated", 0.0, int(5400 * 1.02 ** rb)) for rb in range(RBS)]


def config_change(rng):
    first = Config(syms_per_slot=2)
    second = Config(syms_per_slot=3, mod=0xFFFF, v_fix=1, v_init=0x2000, v_min=0x80, s_min=0x40, mu_min=0x1000)
    third = Config(syms_per_slot=0, mod=0x5A5A, v_init=0x4000)
    # Noise-free QPSK declared at a noise variance of 0.16 to 0.22 puts about a fifth of slot
    # 0's soft variances on codes 1 and 3, whose one-LSB decodes move the v that slot 1 inverts with.
    slots = [build_slot(rng, first, low_variance_channels(), 2),
             build_slot(rng, second, uniform_channels("rayleigh", 0.003), 3),
             build_slot(rng, third, uniform_channels("rayleigh", 0.003), 1)]
    return Run("config_change", [Segment(slots)])


def framing_errors(rng):
    config = Config(syms_per_slot=2, mod=ALL_MODULATIONS)
    slots = [build_slot(rng, config, uniform_channels("rayleigh", 0.01), symbols) for symbols in (2, 3, 1)]
    segment = Segment(slots)
    beats = mf_beats(slots)
    abandoned = build_slot(rng, config, uniform_channels("rayleigh", 0.01), 1).y[0]
    restart = [(fathom.pack_mf_beat(abandoned[carrier]), int(carrier == 0), 0, 1) for carrier in range(60)]
    second = SUBCARRIERS
    fourth = 3 * SUBCARRIERS
    data, sym_start, slot_start, number = beats[fourth]
    beats[fourth] = (data, 0, slot_start, number)
    segment.mf_override = beats[:second] + restart + beats[second:]
    gram = gram_beats(slots)
    data, slot_start, number = gram[fathom.GRAM_BEATS_PER_SLOT]
    gram[fathom.GRAM_BEATS_PER_SLOT] = (data, 0, number)
    segment.gram_override = gram
    return Run("framing_errors", [segment], error_bits=7)


def slot_pairing(rng):
    config = Config(syms_per_slot=1, mod=0x1B1B)
    slots = [numbered_slot(rng, config, number, 2 if number == 1 else 1) for number in range(9)]
    # Slot 1's Gram is loaded before the reset and lost with it, so after the reset the Gram
    # stream starts at slot 2 and the matched-filter stream first offers slot 1 (Gram ahead).
    ahead = Segment([slots[0]])
    ahead.gram_override = gram_beats(slots[0:2])
    ahead.reset_beat = 20
    tail = slots[8].y[0]
    lost = Segment(slots[2:4])
    lost.mf_override = [(fathom.pack_mf_beat(tail[carrier]), 0, 0, 0) for carrier in range(50)]
    lost.mf_override += mf_beats(slots[1:4])
    # A late Gram source resumes in the middle of a slot and then sends slot 4 again (Gram behind).
    behind = Segment(slots[5:7])
    behind.mf_override = mf_beats(slots[5:7])
    behind.gram_override = [(data, 0, 3) for data, _, _ in gram_beats([slots[3]])[100:]]
    behind.gram_override += gram_beats(slots[4:7])
    # Gram slot 5 against symbol slot 7 is taken as two behind and dropped, and then Gram slot 8
    # is one ahead of symbol slot 7, which is dropped too.
    apart = Segment([slots[8]])
    apart.mf_override = mf_beats(slots[7:9])
    stray = numbered_slot(rng, config, 5)
    apart.gram_override = gram_beats([stray, slots[8]])
    # Gram slot 10 is late, and the symbol stream stops once it has taken the start of slot 11.
    # After the reset the symbol source goes on inside slot 11, so the Gram stream is two slots
    # behind and its slots 10 and 11 are dropped.
    later = [numbered_slot(rng, config, number) for number in range(9, 13)]
    late = Segment(later[:1])
    late.mf_override = mf_beats(later)
    late.model_mf = mf_beats(later[:1])
    late.reset_beat = fathom.OUT_BEATS_PER_SYMBOL
    late.reset_delay = 500
    # Slot 10 is held until slot 9's output begins, so that its slot starts do not come a fixed
    # number of cycles after the pairing.
    late.mf_gates[1] = 1
    resumed = Segment(later[3:], carry=CARRY_MF)
    resumed.mf_override = []
    resumed.model_mf = mf_beats(later[2:3])[1:] + mf_beats(later[3:])
    resumed.gram_override = gram_beats(later[1:])
    return Run("slot_pairing", [ahead, lost, behind, apart, late, resumed], error_bits=8)


def short_reset(rng):
    config = Config(syms_per_slot=1, mod=0xFFFF, v_init=0x3000)
    before = Segment([build_slot(rng, config, uniform_channels("rayleigh", 0.005), 1)])
    before.reset_beat = 100
    after = Segment([build_slot(rng, config, uniform_channels("rayleigh", 0.005), 1)])
    return Run("short_reset", [before, after], flags=FLAG_SHORT_RESET)


def buffer_reuse(rng):
    config = Config(syms_per_slot=1, mod=0x5555)
    slots = [build_slot(rng, config, uniform_channels("rayleigh", 0.01), 1) for _ in range(4)]
    # Slot 2's Gram comes only once slot 1's output has begun, long after the engine was given
    # slot 2, and slot 3's Gram follows at once, while slot 1 still reads its own buffer.
    segment = Segment(slots)
    segment.gram_gates[2] = OUT_BEATS_PER_SYMBOL + 1
    # Slot 1's Gram is sent again from its start a few cycles after RB 0 came, while the engine
    # inverts RB 0. That RB keeps the inverse of the first words and is cancelled with the new.
    fixed = config.changed(v_fix=1)
    pair = [build_slot(rng, fixed, uniform_channels("rayleigh", 0.01), 1) for _ in range(2)]
    first = gram_beats([build_slot(rng, fixed, uniform_channels("correlated", 0.01), 1)])
    gram = gram_beats(pair)
    restarted = Segment(pair, restart_inverted=1)
    restarted.gram_override = gram[:GRAM_BEATS_PER_SLOT]
    restarted.gram_override += [(data, start, 1) for data, start, _ in first[:GRAM_BEATS_PER_RB]]
    restarted.gram_override += gram[GRAM_BEATS_PER_SLOT:]
    restarted.gram_gates[1] = 1
    restarted.gram_delays[GRAM_BEATS_PER_SLOT + GRAM_BEATS_PER_RB] = 6
    return Run("buffer_reuse", [segment, restarted], error_bits=2)


def slot_length(rng):
    normal = Config(syms_per_slot=2, mod=ALL_MODULATIONS, v_init=0x2000)
    short = normal.changed(syms_per_slot=4)
    single = normal.changed(syms_per_slot=1)
    # The one-symbol slot in front makes slot 1 a full slot after a slot of another length,
    # so its v shows in slot 2 only if its last symbol is found from its own syms_per_slot.
    slots = [build_slot(rng, single, uniform_channels("rayleigh", 0.02), 1),
             build_slot(rng, normal, uniform_channels("rayleigh", 0.02), 2),
             build_slot(rng, short, uniform_channels("rayleigh", 0.02), 3),
             build_slot(rng, single, uniform_channels("rayleigh", 0.02), 1),
             build_slot(rng, single, uniform_channels("rayleigh", 0.02), 1)]
    # The slot after the short one arrives only once the short slot's output is complete,
    # as paced traffic would deliver it.
    segment = Segment(slots)
    segment.mf_gates[3] = sum(len(slot.y) for slot in slots[:3]) * OUT_BEATS_PER_SYMBOL
    return Run("slot_length", [segment], error_bits=4)


GENERATORS = [workload, stalls, gram_timing, core_reset, ahb_reset, clamps, config_change, framing_errors,
              slot_pairing, short_reset, buffer_reuse, slot_length]


def hex_line(value, digits):
    return "%0*x" % (digits, value)


def write_run(run, root):
    folder = root / run.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    meta = [len(run.segments), run.mf_gap_pct, run.gram_gap_pct, run.out_stall_pct, run.flags, run.error_bits]
    mf_lines = []
    gram_lines = []
    out_lines = []
    event_lines = []
    for segment in run.segments:
        symbols = sum(len(slot.y) for slot in segment.slots)
        meta += [len(segment.mf), len(segment.gram), len(segment.expected), len(segment.events),
                 segment.reset_beat, segment.reset_delay, symbols, len(segment.slots), segment.carry,
                 segment.mf_drops, segment.gram_drops]
        mf_slot = -1
        for data, sym_start, slot_start, number in segment.mf:
            begins = sym_start and slot_start
            mf_slot += begins
            gate = segment.mf_gates.get(mf_slot, 0) if begins else 0
            mf_lines.append(hex_line((gate << 260) | (number << 258) | (slot_start << 257) | (sym_start << 256) | data, 73))
        gram_slot = -1
        for index, (data, slot_start, number) in enumerate(segment.gram):
            gram_slot += slot_start
            gate = segment.gram_gates.get(gram_slot, 0) if slot_start else 0
            delay = segment.gram_delays.get(index, 0)
            gram_lines.append(hex_line((delay << 163) | (gate << 131) | (number << 129) | (slot_start << 128) | data, 43))
        for data, header, last in segment.expected:
            out_lines.append(hex_line((last << 161) | (header << 160) | data, 41))
        for trigger, op, address, data in segment.events:
            event_lines.append(hex_line((trigger << 48) | (op << 44) | (address << 32) | data, 20))
    files = {"meta.hex": [hex_line(value, 8) for value in meta], "mf.hex": mf_lines,
             "gram.hex": gram_lines, "out.hex": out_lines, "events.hex": event_lines}
    for name, lines in files.items():
        (folder / name).write_text("// Generated by model/cases.py.\n" + "".join(line + "\n" for line in lines))


def main(names):
    for generator in GENERATORS:
        if names and generator.__name__ not in names:
            continue
        rng = np.random.default_rng(sum(map(ord, generator.__name__)))
        run = finish(generator(rng))
        write_run(run, CASES)
        print("%s: %d segments, %d output beats" % (run.name, len(run.segments), sum(len(s.expected) for s in run.segments)))


if __name__ == "__main__":
    main(sys.argv[1:])
