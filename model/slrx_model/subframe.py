from dataclasses import dataclass, field

from . import demap as demapper
from . import chest, idft, ingress, mrc, viterbi

WORDS = 2048
WORDS_PER_SYMBOL = 75
SUBCARRIERS = 600
SAMPLES_PER_WORD = 8
WP_BASE = 1952
PSCCH_SCRATCH_BASE = 2000
PSCCH_SAMPLES = PSCCH_SCRATCH_BASE * SAMPLES_PER_WORD
PSCCH_WORK_BASE = PSCCH_SCRATCH_BASE + 3
PSCCH_LENGTH = 24
DATA_SYMBOLS = (0, 1, 3, 4, 6, 7, 9, 10, 12)
CANDIDATES = 10

# PSCCH work after symbols 5, 8, 11 and 12: DMRS symbols estimated, columns combined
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
ADDRESS_PSSCH_OVERLAPS = 0x058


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
    cfar_rank: int = 7
    cfar_scale: int = 0x80            # 8.0 in Q4.4
    mrc_shift: int = 13
    pscch_llr_shift: int = 7
    llr_shift: int = 7
    symbol0_weight: int = 8           # 1.0 in Q1.3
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
    strength: dict = field(default_factory=dict)     # candidate: E(n*) of its cyclic-shift test
    decoded: dict = field(default_factory=dict)      # candidate: (passed, sci, n_id)
    sci_beats: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    gains: tuple = (16384, 16384)
    pssch: dict = field(default_factory=dict)        # candidate: (first, length, modulation)
    overlaps: list = field(default_factory=list)     # candidates whose PSSCH was left out

    def llr_beats(self):
        return [beat for packet in self.packets for beat in packet.beats]


class Block:
    """The block as seen from its ports: buffer, register file, shadows and counters."""

    def __init__(self):
        self.memory = [0] * WORDS
        self.ingress = ingress.Ingress()
        self.register_file = Registers()
        self.shadow = Registers()
        self.commit_pending = False
        self.subframe_number = 0
        self.counters = {ADDRESS_SUBFRAMES: 0, ADDRESS_CFAR_PASSES: 0, ADDRESS_SCI_OK: 0,
                         ADDRESS_SCI_FAILED: 0, ADDRESS_ABORTS: 0, ADDRESS_FRAMING_ERRORS: 0,
                         ADDRESS_PSSCH_OVERLAPS: 0}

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

    def receive(self, beats):
        """FFT beats of one subframe through the ingress model; returns the symbol-0 gains."""
        for index, data in enumerate(beats):
            self.ingress.beat(data, index % SUBCARRIERS == SUBCARRIERS - 1, index == 0)
        for address, word in self.ingress.writes:
            self.memory[address] = word
        self.ingress.writes.clear()
        p0_ant0, p0_ant1, p1_ant0, p1_ant1 = self.ingress.power_reports[-1]
        return ingress.symbol0_gain(p0_ant0, p1_ant0), ingress.symbol0_gain(p0_ant1, p1_ant1)

    def subframe(self, beats, aborting=False):
        """One subframe of 7,800 FFT beats, from its start to its last output."""
        self.start(aborting)
        gains = self.receive(beats)
        result = run_subframe(self.memory, gains, self.shadow, self.subframe_number)
        self.count(ADDRESS_CFAR_PASSES, len(result.passes))
        ok = sum(1 for passed, _, _ in result.decoded.values() if passed)
        self.count(ADDRESS_SCI_OK, ok)
        self.count(ADDRESS_SCI_FAILED, len(result.decoded) - ok)
        self.count(ADDRESS_PSSCH_OVERLAPS, len(result.overlaps))
        return result


def candidate_subcarrier(registers, candidate):
    return 12 * (registers.first_prb + candidate * registers.subchannel_size)


def run_subframe(memory, gains, registers, subframe_number):
    result = SubframeResult(subframe_number=subframe_number, registers=registers, gains=gains)
    enabled = [c for c in range(CANDIDATES) if (registers.candidates >> c) & 1]

    # PSCCH, ONE PHASE PER DMRS SYMBOL
    for phase, (_, estimate_symbols, columns) in enumerate(PSCCH_PHASES):
        if phase == 0:
            for candidate in enabled:
                passed, shift, strength = chest.pscch_test(
                    memory, candidate_subcarrier(registers, candidate), registers.cfar_rank,
                    registers.cfar_scale)
                if passed:
                    result.passes.append(candidate)
                    result.best_shift[candidate] = shift
                    result.strength[candidate] = strength
        for candidate in result.passes:
            for symbol in estimate_symbols:
                chest.pscch_estimate(memory, candidate_subcarrier(registers, candidate), symbol,
                                     result.best_shift[candidate])
        for candidate in result.passes:
            for column in columns:
                mrc.run(memory, True, DATA_SYMBOLS[column], candidate_subcarrier(registers, candidate),
                        PSCCH_LENGTH, registers.mrc_shift, result.gains)
                inverse_dft(memory, PSCCH_LENGTH, PSCCH_SAMPLES, PSCCH_SAMPLES, PSCCH_WORK_BASE)
                viterbi.accumulate(memory, candidate, column, column == 0,
                                   registers.pscch_llr_shift)

    # SCI DECODES
    # All of them before the first PSSCH, whose transforms take the working
    # plane that holds the rate-recovery sums.
    allocations = {}
    for candidate in result.passes:
        passed, sci, n_id = viterbi.decode(memory, candidate)
        result.decoded[candidate] = (passed, sci, n_id)
        if passed:
            result.sci_beats.append(viterbi.sci_beat(sci, n_id, candidate))
            allocation = viterbi.pssch_allocation(sci, candidate, registers.subchannel_size,
                                                  registers.subchannels, registers.first_prb)
            if allocation is not None:
                first_prb, prbs, modulation = allocation
                allocations[candidate] = (12 * first_prb, 12 * prbs, modulation, n_id)

    # PSSCH OF EVERY PASSING SCI
    # Strongest PSCCH first, the lower candidate first among equals. A PSSCH that
    # shares a PRB with one processed before it would read overwritten samples,
    # so it gets the one-beat overlap packet instead.
    processed = []
    for candidate in pssch_order(allocations, result.strength):
        first, length, modulation, n_id = allocations[candidate]
        result.pssch[candidate] = (first, length, modulation)
        if any(first < end and start < first + length for start, end in processed):
            result.overlaps.append(candidate)
            result.packets.append(LlrPacket(candidate=candidate,
                                            beats=[overlap_beat(candidate, modulation)]))
            continue
        processed.append((first, first + length))
        chest.pssch_estimate(memory, first, length, n_id, subframe_number)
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


def pssch_order(candidates, strength):
    """Candidates by decreasing PSCCH strength, the lower candidate first among equals."""
    return sorted(candidates, key=lambda candidate: (-strength[candidate], candidate))


def abort_beat(candidate, modulation):
    data, last, user = demapper.abort_beat(candidate, modulation)
    return data, int(last), user


def overlap_beat(candidate, modulation):
    """The one-beat packet of a PSSCH left out: first beat, abort flag and tlast, zero data."""
    return 0, 1, 3 | (candidate << 2) | (modulation << 6)


# INVERSE DFT ON THE BUFFER

def inverse_dft(memory, length, source, destination, work_base):
    """The transform of `length` samples from sample address `source` to `destination`.

    Only the result is kept. The intermediate arrays in the working plane are
    never read by a later job, so the model leaves those words alone.
    """
    samples = []
    for n in range(length):
        word, slot = divmod(source + n, SAMPLES_PER_WORD)
        field_value = (memory[word] >> (32 * slot)) & 0xFFFFFFFF
        samples.append((_signed16(field_value & 0xFFFF), _signed16(field_value >> 16)))
    for n, (real, imag) in enumerate(idft.idft(samples)):
        word, slot = divmod(destination + n, SAMPLES_PER_WORD)
        field_value = (real & 0xFFFF) | ((imag & 0xFFFF) << 16)
        memory[word] = (memory[word] & ~(0xFFFFFFFF << (32 * slot))) | (field_value << (32 * slot))


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value
