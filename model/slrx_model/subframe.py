from dataclasses import dataclass, field

import numpy as np

from . import demap as demapper
from . import mrc
from .fixed import narrow, saturate
from .gold import gold_sequence

WORDS = 2048
WORDS_PER_SYMBOL = 75
SUBCARRIERS = 600
RECEIVED_SYMBOLS = 13
SAMPLES_PER_WORD = 8
WP_BASE = 1952
PSCCH_SCRATCH_BASE = 2000
PSCCH_SAMPLES = PSCCH_SCRATCH_BASE * SAMPLES_PER_WORD
PSCCH_WORK_BASE = PSCCH_SCRATCH_BASE + 3
PSCCH_LENGTH = 24
DMRS_SYMBOLS = (2, 5, 8, 11)
DATA_SYMBOLS = (0, 1, 3, 4, 6, 7, 9, 10, 12)
CANDIDATES = 10

# Data symbols combined after each DMRS symbol arrives, as PSCCH columns
PSCCH_PHASES = (
    (5, (2, 5), (0, 1, 2, 3)),
    (8, (8,), (4, 5)),
    (11, (11,), (6, 7)),
    (12, (), (8,)),
)

# REGISTER MAP
ADDRESS_COMMIT = 0x004
ADDRESS_POOL = 0x020
ADDRESS_CANDIDATES = 0x024
ADDRESS_CFAR = 0x028
ADDRESS_SCALING = 0x02C
ADDRESS_SUBFRAME = 0x030
ADDRESS_SUBFRAMES = 0x040
ADDRESS_CFAR_PASSES = 0x044
ADDRESS_SCI_OK = 0x048
ADDRESS_SCI_FAILED = 0x04C
ADDRESS_ABORTS = 0x050
ADDRESS_FRAMING_ERRORS = 0x054

def data_word(symbol, antenna, word):
    return (2 * symbol + antenna) * WORDS_PER_SYMBOL + word


def symbol_sample(symbol, subcarrier):
    return data_word(symbol, 0, 0) * SAMPLES_PER_WORD + subcarrier


@dataclass
class Registers:
    first_prb: int = 0
    subchannel_size: int = 5
    subchannels: int = 10
    candidates: int = 0
    cfar_rank: int = 5
    cfar_scale: int = 0x40
    mrc_shift: int = 12
    pscch_llr_shift: int = 4
    llr_shift: int = 6
    symbol0_weight: int = 8
    subframe_number: int = 0

    def words(self):
        """Register values by address, in the layout of the register map."""
        return {
            ADDRESS_POOL: self.first_prb | (self.subchannel_size << 8) | (self.subchannels << 16),
            ADDRESS_CANDIDATES: self.candidates,
            ADDRESS_CFAR: self.cfar_rank | (self.cfar_scale << 8),
            ADDRESS_SCALING: self.mrc_shift | (self.pscch_llr_shift << 4)
            | (self.llr_shift << 8) | (self.symbol0_weight << 12),
            ADDRESS_SUBFRAME: self.subframe_number,
        }


@dataclass
class LlrPacket:
    candidate: int
    beats: list                       # (data, last, user)


@dataclass
class SubframeResult:
    subframe_number: int
    registers: Registers
    passes: list = field(default_factory=list)
    best_shift: dict = field(default_factory=dict)
    decoded: dict = field(default_factory=dict)      # candidate: (crc_ok, sci, n_id)
    sci_beats: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    gains: tuple = (16384, 16384)
    pssch: dict = field(default_factory=dict)        # candidate: (first, length, modulation)

    def llr_beats(self):
        return [beat for packet in self.packets for beat in packet.beats]


class Block:
    """The block as seen from its ports: buffer, register file, shadows and counters."""

    def __init__(self):
        self.memory = [0] * WORDS
        self.register_file = Registers()
        self.shadow = Registers()
        self.commit_pending = False
        self.subframe_number = 0
        self.counters = {ADDRESS_SUBFRAMES: 0, ADDRESS_CFAR_PASSES: 0, ADDRESS_SCI_OK: 0,
                         ADDRESS_SCI_FAILED: 0, ADDRESS_ABORTS: 0, ADDRESS_FRAMING_ERRORS: 0}

    # REGISTER WRITES
    def write(self, address, value):
        registers = self.register_file
        if address == ADDRESS_COMMIT:
            if value & 1:
                self.commit_pending = True
        elif address == ADDRESS_POOL:
            registers.first_prb = value & 0x7F
            registers.subchannel_size = (value >> 8) & 0x3F
            registers.subchannels = (value >> 16) & 0xF
        elif address == ADDRESS_CANDIDATES:
            registers.candidates = value & 0x3FF
        elif address == ADDRESS_CFAR:
            registers.cfar_rank = value & 0xF
            registers.cfar_scale = (value >> 8) & 0xFF
        elif address == ADDRESS_SCALING:
            registers.mrc_shift = value & 0xF
            registers.pscch_llr_shift = (value >> 4) & 0xF
            registers.llr_shift = (value >> 8) & 0xF
            registers.symbol0_weight = (value >> 12) & 0xF
        elif address == ADDRESS_SUBFRAME:
            registers.subframe_number = value & 0xF

    def count(self, address, amount=1):
        self.counters[address] = min(self.counters[address] + amount, 0xFFFF)

    # SUBFRAME START
    def start(self, aborting=False):
        if aborting:
            self.count(ADDRESS_ABORTS)
        self.count(ADDRESS_SUBFRAMES)
        if self.commit_pending:
            self.shadow = Registers(**vars(self.register_file))
            self.subframe_number = self.shadow.subframe_number
            self.commit_pending = False
        else:
            self.subframe_number = (self.subframe_number + 1) % 10

    def subframe(self, real, imag, aborting=False):
        """One subframe of received samples (2 x 13 x 600 I and Q), start to last output."""
        self.start(aborting)
        result = run_subframe(self.memory, real, imag, self.shadow, self.subframe_number)
        self.count(ADDRESS_CFAR_PASSES, len(result.passes))
        ok = sum(1 for crc_ok, _, _ in result.decoded.values() if crc_ok)
        self.count(ADDRESS_SCI_OK, ok)
        self.count(ADDRESS_SCI_FAILED, len(result.decoded) - ok)
        return result


def pssch_allocation(registers, candidate, sci):
    """First subcarrier, length and modulation of the PSSCH of an SCI, or None."""
    riv = (sci >> 19) & 0x3F
    subchannels = registers.subchannels
    quotient, remainder = divmod(riv, subchannels)
    length = quotient + 1 if quotient + remainder < subchannels else subchannels - quotient + 1
    prbs = length * registers.subchannel_size - 2
    while prbs > 0 and not _smooth(prbs):
        prbs -= 1
    mcs = (sci >> 10) & 0x1F
    if candidate + length > subchannels or prbs <= 0 or mcs > 28:
        return None
    modulation = 0 if mcs <= 10 else 1 if mcs <= 20 else 2
    first = 12 * (registers.first_prb + candidate * registers.subchannel_size + 2)
    return first, 12 * prbs, modulation


def _smooth(number):
    for radix in (2, 3, 5):
        while number % radix == 0:
            number //= radix
    return number == 1


def candidate_subcarrier(registers, candidate):
    return 12 * (registers.first_prb + candidate * registers.subchannel_size)


def run_subframe(memory, real, imag, registers, subframe_number):
    result = SubframeResult(subframe_number=subframe_number, registers=registers)
    enabled = [c for c in range(CANDIDATES) if (registers.candidates >> c) & 1]

    # INGRESS
    powers = ingress(memory, real, imag)
    result.gains = symbol0_gains(powers)

    # PSCCH, ONE PHASE PER DMRS SYMBOL
    for phase, (_, estimate_symbols, columns) in enumerate(PSCCH_PHASES):
        if phase == 0:
            for candidate in enabled:
                passed, shift = pscch_test(memory, candidate_subcarrier(registers, candidate),
                                                 registers.cfar_rank, registers.cfar_scale)
                if passed:
                    result.passes.append(candidate)
                    result.best_shift[candidate] = shift
        for candidate in result.passes:
            for symbol in estimate_symbols:
                pscch_estimate(memory, candidate_subcarrier(registers, candidate), symbol,
                                     result.best_shift[candidate])
        for candidate in result.passes:
            for column in columns:
                mrc.run(memory, True, DATA_SYMBOLS[column],
                              candidate_subcarrier(registers, candidate), PSCCH_LENGTH,
                              registers.mrc_shift, result.gains)
                inverse_dft(memory, PSCCH_LENGTH, PSCCH_SAMPLES, PSCCH_SAMPLES, PSCCH_WORK_BASE)
                accumulate(memory, candidate, column, column == 0, registers.pscch_llr_shift)

    # SCI DECODES
    allocations = {}
    for candidate in result.passes:
        crc_ok, sci, n_id = decode(memory, candidate)
        result.decoded[candidate] = (crc_ok, sci, n_id)
        if crc_ok:
            result.sci_beats.append(sci | (n_id << 32) | (candidate << 48))
            allocation = pssch_allocation(registers, candidate, sci)
            if allocation is not None:
                allocations[candidate] = allocation + (n_id,)

    # PSSCH OF EVERY PASSING SCI
    for candidate, (first, length, modulation, n_id) in allocations.items():
        result.pssch[candidate] = (first, length, modulation)
        pssch_estimate(memory, first, length, n_id, subframe_number)
        gain_sums = []
        for step in range(len(DATA_SYMBOLS) + 1):
            if step < len(DATA_SYMBOLS):
                gain_sums.append(mrc.run(memory, False, DATA_SYMBOLS[step], first, length,
                                         registers.mrc_shift, result.gains))
            if step > 0:
                address = symbol_sample(DATA_SYMBOLS[step - 1], first)
                inverse_dft(memory, length, address, address, WP_BASE)
        values = demapper.llrs(memory, first, length, modulation, n_id, subframe_number,
                               registers.llr_shift, registers.symbol0_weight, gain_sums)
        beats = [(data, int(last), user)
                 for data, last, user in demapper.beats(values, candidate, modulation)]
        result.packets.append(LlrPacket(candidate=candidate, beats=beats))
    return result


def abort_beat(candidate, modulation):
    data, last, user = demapper.abort_beat(candidate, modulation)
    return data, int(last), user


# BUFFER ACCESS

def read_samples(memory, address, count):
    values = np.zeros(count, dtype=complex)
    for n in range(count):
        word, slot = divmod(address + n, SAMPLES_PER_WORD)
        field_value = (memory[word] >> (32 * slot)) & 0xFFFFFFFF
        real = field_value & 0xFFFF
        imag = field_value >> 16
        values[n] = complex(real - 0x10000 if real & 0x8000 else real,
                            imag - 0x10000 if imag & 0x8000 else imag)
    return values


def write_samples(memory, address, values):
    for n, value in enumerate(values):
        word, slot = divmod(address + n, SAMPLES_PER_WORD)
        real = int(saturate(int(value.real), 16)) & 0xFFFF
        imag = int(saturate(int(value.imag), 16)) & 0xFFFF
        mask = 0xFFFFFFFF << (32 * slot)
        memory[word] = (memory[word] & ~mask) | ((real | (imag << 16)) << (32 * slot))


def round_complex(values, shift):
    return np.array([complex(narrow(int(np.floor(v.real + 0.5)), shift, 16),
                             narrow(int(np.floor(v.imag + 0.5)), shift, 16)) for v in values])


# PLACEHOLDERS

def ingress(memory, real, imag):
    powers = np.zeros((2, 2), dtype=np.int64)
    for symbol in range(RECEIVED_SYMBOLS):
        for antenna in range(2):
            samples = real[antenna, symbol] + 1j * imag[antenna, symbol]
            write_samples(memory, data_word(symbol, antenna, 0) * SAMPLES_PER_WORD, samples)
            if symbol < 2:
                powers[symbol, antenna] = int(np.sum(real[antenna, symbol].astype(np.int64) ** 2
                                                     + imag[antenna, symbol].astype(np.int64) ** 2))
    return powers


def symbol0_gains(powers):
    gains = []
    for antenna in range(2):
        if powers[0, antenna] == 0:
            gains.append(16384)
        else:
            gains.append(int(saturate(int(np.floor(np.sqrt(powers[1, antenna] / powers[0, antenna])
                                                   * 16384 + 0.5)), 16, signed=False)))
    return tuple(gains)


def _pscch_reference(shift):
    from .tx import pscch_dmrs
    reference = pscch_dmrs(shift) * 32767
    return np.floor(reference.real + 0.5) + 1j * np.floor(reference.imag + 0.5)


def pscch_test(memory, first, rank, scale):
    base = np.conj(_pscch_reference(0))
    profile = np.zeros(24)
    for symbol in (2, 5):
        for antenna in range(2):
            received = read_samples(memory, data_word(symbol, antenna, 0) * 8 + first, 24)
            profile += np.abs(np.fft.fft(received * base / 32768)) ** 2
    windows = [profile[(6 * s - 1) % 24] + profile[6 * s] for s in range(4)]
    shift = int(np.argmax(windows))
    others = np.sort(np.delete(profile, [(6 * shift - 1) % 24, 6 * shift]))
    return bool(windows[shift] * 16 > scale * others[rank]), shift


def pscch_estimate(memory, first, symbol, shift):
    reference = np.conj(_pscch_reference(shift))
    for antenna in range(2):
        address = data_word(symbol, antenna, 0) * 8 + first
        write_samples(memory, address, round_complex(read_samples(memory, address, 24) * reference, 15))


def pssch_estimate(memory, first, length, n_id, subframe_number):
    from .tx import pssch_dmrs
    references = pssch_dmrs(n_id, subframe_number, length)
    for index, symbol in enumerate(DMRS_SYMBOLS):
        scaled = references[index] * 32767
        reference = np.floor(scaled.real + 0.5) - 1j * np.floor(scaled.imag + 0.5)
        for antenna in range(2):
            address = data_word(symbol, antenna, 0) * 8 + first
            write_samples(memory, address,
                          round_complex(read_samples(memory, address, length) * reference, 15))


def _idft_shift(length):
    return int(np.ceil(np.log2(length) / 2))


def inverse_dft(memory, length, source, destination, work_base):
    values = read_samples(memory, source, length)
    output = np.fft.ifft(values) * length
    write_samples(memory, destination, round_complex(output, _idft_shift(length)))


_pscch_sums = {}


def _rate_matching_positions():
    from .tx import CONVOLUTIONAL_PERMUTATION
    positions = []
    for stream in range(3):
        for column in CONVOLUTIONAL_PERMUTATION:
            for row in range(2):
                index = row * 32 + column - 16
                if index >= 0:
                    positions.append((stream, index))
    return positions


def accumulate(memory, candidate, column, first, shift):
    if first:
        _pscch_sums[candidate] = np.zeros(144)
    samples = read_samples(memory, PSCCH_SAMPLES, 24)
    scrambling = gold_sequence(510, 480)
    for row in range(24):
        for bit, part in enumerate((samples[row].real, samples[row].imag)):
            llr = int(saturate(narrow(int(part), shift, 8), 8))
            if scrambling[(column * 24 + row) * 2 + bit]:
                llr = -llr
            position = ((row * 10 + column) * 2 + bit) % 144
            _pscch_sums[candidate][position] += llr


def decode(memory, candidate):
    from .tx import GENERATORS, crc16
    soft = np.zeros((3, 48))
    for position, (stream, index) in enumerate(_rate_matching_positions()):
        soft[stream, index] = _pscch_sums[candidate][position]
    outputs = np.zeros((64, 2, 3))
    for state in range(64):
        for bit in range(2):
            register = (bit << 6) | state
            for stream, generator in enumerate(GENERATORS):
                outputs[state, bit, stream] = 1 - 2 * (bin(register & generator).count("1") & 1)
    metric = np.zeros(64)
    decisions = []
    for step in range(3 * 48):
        k = step % 48
        branch = outputs @ soft[:, k]
        new_metric = np.full(64, -np.inf)
        choice = np.zeros(64, dtype=int)
        for state in range(64):
            for bit in range(2):
                candidate_metric = metric[state] + branch[state, bit]
                following = ((bit << 6) | state) >> 1
                if candidate_metric > new_metric[following]:
                    new_metric[following] = candidate_metric
                    choice[following] = state
        metric = new_metric - new_metric.max()
        decisions.append(choice)
    state = int(np.argmax(metric))
    bits = []
    for step in range(3 * 48 - 1, -1, -1):
        bits.append((state >> 5) & 1)
        state = decisions[step][state]
    bits = bits[::-1][48:96]
    payload = bits[:32]
    received_crc = int("".join(map(str, bits[32:])), 2)
    sci = int("".join(map(str, payload)), 2)
    return crc16(payload) == received_crc, sci, received_crc


