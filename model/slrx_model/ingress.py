from math import isqrt

SUBCARRIERS = 600
WORDS_PER_SYMBOL = 75
RECEIVED_SYMBOLS = 13
SAMPLES_PER_WORD = 8

GAIN_ONE = 1 << 14
GAIN_MAX = (1 << 16) - 1
QUOTIENT_BITS = 34


def word_address(symbol, antenna, subcarrier):
    return (2 * symbol + antenna) * WORDS_PER_SYMBOL + subcarrier // SAMPLES_PER_WORD


def beat_data(sample_ant0, sample_ant1):
    """64-bit beat from two 32-bit samples (16-bit I low, Q high)."""
    return (sample_ant1 & 0xFFFFFFFF) << 32 | (sample_ant0 & 0xFFFFFFFF)


def sample_field(real, imag):
    return (int(real) & 0xFFFF) | (int(imag) & 0xFFFF) << 16


def energy(sample):
    """I^2 + Q^2 of one 32-bit sample field."""
    i_part = _signed16(sample & 0xFFFF)
    q_part = _signed16(sample >> 16)
    return i_part * i_part + q_part * q_part


def symbol0_gain(p0, p1):
    """sqrt(p1 / p0) in unsigned Q2.14, rounded half up and saturated, 1.0 for p0 = 0.

    With q = floor(p1 * 2^30 / p0), isqrt(q) = floor(2^15 * sqrt(p1 / p0)) exactly,
    so (isqrt(q) + 1) >> 1 is the exact rounding of 2^14 * sqrt(p1 / p0).
    A quotient of 2^34 or more already saturates, which p1 >= 16 * p0 tells.
    """
    if p0 == 0:
        return GAIN_ONE
    if p1 >= 16 * p0:
        return GAIN_MAX
    quotient = (p1 << 30) // p0
    root = isqrt(quotient)
    return min((root + 1) >> 1, GAIN_MAX)


class Ingress:
    """Beat-level model of slrx_ingress, event for event."""

    def __init__(self):
        self.writes = []          # (address, 256-bit word) in write order
        self.symbols_done = []    # symbol index of each symbol_done
        self.error_beats = []     # beat number of each framing error
        self.starts = 0
        self.power_reports = []   # (p0 ant0, p0 ant1, p1 ant0, p1 ant1) at each power_valid
        self.beats = 0
        self.reset()

    def reset(self):
        self.active = False
        self.symbol = 0
        self.subcarrier = 0
        self.pack = [[0] * SAMPLES_PER_WORD for _ in range(2)]
        self.powers = [[0, 0], [0, 0]]
        self.group_energy = [0, 0]

    def beat(self, data, last, user):
        number = self.beats
        self.beats += 1
        if user:
            self.starts += 1
        if not (self.active or user):
            return
        self.active = True
        if user:
            self.symbol = 0
            self.subcarrier = 0
            self.powers = [[0, 0], [0, 0]]

        symbol = self.symbol
        subcarrier = self.subcarrier
        in_subframe = symbol < RECEIVED_SYMBOLS
        samples = (data & 0xFFFFFFFF, data >> 32)

        early_last = in_subframe and last and subcarrier < SUBCARRIERS - 1
        overrun = in_subframe and subcarrier == SUBCARRIERS
        extra_symbol = not in_subframe and subcarrier == 0
        if early_last or overrun or extra_symbol:
            self.error_beats.append(number)

        if in_subframe and subcarrier < SUBCARRIERS:
            slot = subcarrier % SAMPLES_PER_WORD
            for antenna in range(2):
                self.pack[antenna][slot] = samples[antenna]
                if slot == 0:
                    self.group_energy[antenna] = 0
                self.group_energy[antenna] += energy(samples[antenna])
            if slot == SAMPLES_PER_WORD - 1:
                # A group's energy adds in when the group is written, so the
                # beats of a group that an early tlast drops add nothing.
                for antenna in range(2):
                    if symbol < 2:
                        self.powers[symbol][antenna] += self.group_energy[antenna]
                for antenna in range(2):
                    word = 0
                    for index, field in enumerate(self.pack[antenna]):
                        word |= field << (32 * index)
                    self.writes.append((word_address(symbol, antenna, subcarrier), word))

        if last:
            self.subcarrier = 0
            if in_subframe:
                self.symbol = symbol + 1
                self.symbols_done.append(symbol)
                if symbol == 1:
                    self.power_reports.append((self.powers[0][0], self.powers[0][1],
                                               self.powers[1][0], self.powers[1][1]))
        else:
            self.subcarrier = min(subcarrier + 1, SUBCARRIERS + 1)


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value
