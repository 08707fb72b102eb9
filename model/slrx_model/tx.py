from dataclasses import dataclass, field

import numpy as np

from .gold import gold_sequence

SUBCARRIERS = 600
SYMBOLS = 14
DMRS_SYMBOLS = (2, 5, 8, 11)
DATA_SYMBOLS = (0, 1, 3, 4, 6, 7, 9, 10, 12)
CODED_SYMBOLS = DATA_SYMBOLS + (13,)        # rate matching counts the gap symbol
COLUMNS = len(CODED_SYMBOLS)
GAP_SYMBOL = 13

PSCCH_PRBS = 2
PSCCH_BITS = 480
PSCCH_C_INIT = 510
PSCCH_SHIFTS = (0, 3, 6, 9)

# Base sequence of group 8 for two resource blocks, TS 36.211 table 5.5.1.2-2
PSCCH_PHI = (-3, 1, 3, -3, 1, -1, -3, 3, -3, 3, -1, -1,
             -1, -1, 1, -3, -3, -3, 1, -3, -3, -3, 1, -3)

# Inter-column permutation of the convolutional sub-block interleaver, TS 36.212 table 5.1.4-2
CONVOLUTIONAL_PERMUTATION = (1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
                             0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30)
GENERATORS = (0o133, 0o171, 0o165)


@dataclass
class Pool:
    first_prb: int = 0
    subchannel_size: int = 5
    subchannels: int = 10


@dataclass
class Ue:
    subchannel: int                   # PSCCH candidate
    length: int                       # subchannels of the PSSCH
    mcs: int = 0
    cyclic_shift: int = 0             # PSCCH shift index 0..3
    priority: int = 0
    reservation: int = 0
    time_gap: int = 0
    retransmission: int = 0
    retransmission_start: int = 0     # subchannel of the other transmission
    power_db: float = 0.0
    seed: int = 0


@dataclass
class UeSignal:
    ue: Ue
    sci: int
    crc: int
    pscch_coded: np.ndarray
    first_subcarrier: int
    prbs: int
    modulation: int                   # 0 QPSK, 1 16QAM, 2 64QAM
    pssch_coded: np.ndarray = field(default=None)


def is_smooth(number):
    for radix in (2, 3, 5):
        while number % radix == 0:
            number //= radix
    return number == 1


def pssch_prbs(pool, length):
    count = pool.subchannel_size * length - PSCCH_PRBS
    while count > 0 and not is_smooth(count):
        count -= 1
    return count


def modulation_order(mcs):
    if mcs <= 10:
        return 2
    if mcs <= 20:
        return 4
    return 6


# SCI FORMAT 1

def resource_bits(subchannels):
    return int(np.ceil(np.log2(subchannels * (subchannels + 1) / 2))) if subchannels > 1 else 0


def resource_indication(subchannels, length, start):
    if length - 1 <= subchannels // 2:
        return subchannels * (length - 1) + start
    return subchannels * (subchannels - length + 1) + (subchannels - 1 - start)


def sci_format1(ue, pool):
    fields = [
        (ue.priority, 3),
        (ue.reservation, 4),
        (resource_indication(pool.subchannels, ue.length, ue.retransmission_start),
         resource_bits(pool.subchannels)),
        (ue.time_gap, 4),
        (ue.mcs, 5),
        (ue.retransmission, 1),
        (0, 1),
    ]
    value = 0
    width = 0
    for field_value, bits in fields:
        assert 0 <= field_value < (1 << bits)
        value = (value << bits) | field_value
        width += bits
    return value << (32 - width)


def int_to_bits(value, width):
    return np.array([(value >> (width - 1 - n)) & 1 for n in range(width)], dtype=np.uint8)


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


# CODING

def crc16(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return register


def tail_biting_encode(bits):
    length = len(bits)
    streams = np.zeros((3, length), dtype=np.uint8)
    for k in range(length):
        for stream, generator in enumerate(GENERATORS):
            total = 0
            for delay in range(7):
                if (generator >> (6 - delay)) & 1:
                    total ^= int(bits[(k - delay) % length])
            streams[stream, k] = total
    return streams


def convolutional_rate_match(streams, output_length):
    length = streams.shape[1]
    rows = -(-length // 32)
    dummies = rows * 32 - length
    circular = []
    for stream in streams:
        padded = [None] * dummies + list(stream)
        matrix = [padded[r * 32:(r + 1) * 32] for r in range(rows)]
        for column in CONVOLUTIONAL_PERMUTATION:
            for r in range(rows):
                circular.append(matrix[r][column])
    valid = [bit for bit in circular if bit is not None]
    return np.array([valid[k % len(valid)] for k in range(output_length)], dtype=np.uint8)


def channel_interleave(coded, order, columns=COLUMNS):
    vectors = np.asarray(coded).reshape(-1, order)
    rows = len(vectors) // columns
    assert rows * columns == len(vectors)
    return vectors.reshape(rows, columns, order).transpose(1, 0, 2).reshape(-1)


# MODULATION

def modulate(bits, order):
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, order)
    sign_i = 1 - 2 * bits[:, 0]
    sign_q = 1 - 2 * bits[:, 1]
    if order == 2:
        return (sign_i + 1j * sign_q) / np.sqrt(2)
    if order == 4:
        return (sign_i * (1 + 2 * bits[:, 2]) + 1j * sign_q * (1 + 2 * bits[:, 3])) / np.sqrt(10)
    magnitude_i = 4 + (2 * bits[:, 2] - 1) * (1 + 2 * bits[:, 4])
    magnitude_q = 4 + (2 * bits[:, 3] - 1) * (1 + 2 * bits[:, 5])
    return (sign_i * magnitude_i + 1j * sign_q * magnitude_q) / np.sqrt(42)


def transform_precode(symbols, length):
    blocks = np.asarray(symbols).reshape(-1, length)
    return np.fft.fft(blocks, axis=1) / np.sqrt(length)


# REFERENCE SIGNALS

def largest_prime_below(number):
    for candidate in range(number - 1, 1, -1):
        if all(candidate % d for d in range(2, int(candidate ** 0.5) + 1)):
            return candidate
    raise ValueError(number)


def base_sequence(group, length):
    if length == 24:
        assert group == 8
        return np.exp(1j * np.pi * np.array(PSCCH_PHI) / 4)
    assert length >= 36
    prime = largest_prime_below(length)
    q_bar = prime * (group + 1) / 31
    root = int(np.floor(q_bar + 0.5))
    m = np.arange(length) % prime
    return np.exp(-1j * np.pi * root * m * (m + 1) / prime)


def shifted_sequence(group, length, shift):
    n = np.arange(length)
    return np.exp(1j * 2 * np.pi * shift * n / 12) * base_sequence(group, length)


def pssch_groups(n_id, subframe_number):
    """Sequence group of each of the four DMRS symbols (group hopping, TS 36.211 clause 9.8)."""
    hopping = gold_sequence(n_id // 30, 8 * 40)
    shift = (n_id // 16) % 30
    groups = []
    for index in range(4):
        slot = 4 * subframe_number + index
        f_gh = sum(int(hopping[8 * slot + i]) << i for i in range(8)) % 30
        groups.append((f_gh + shift) % 30)
    return groups


def pssch_dmrs(n_id, subframe_number, length):
    shift = (n_id // 2) % 8
    cover = (1, -1, 1, -1) if n_id % 2 else (1, 1, 1, 1)
    groups = pssch_groups(n_id, subframe_number)
    return [cover[index] * shifted_sequence(groups[index], length, shift) for index in range(4)]


def pscch_dmrs(cyclic_shift):
    return shifted_sequence(8, 24, PSCCH_SHIFTS[cyclic_shift])


# TRANSMITTER

def pscch_coded_bits(sci):
    payload = int_to_bits(sci, 32)
    crc = crc16(payload)
    encoded = tail_biting_encode(np.concatenate([payload, int_to_bits(crc, 16)]))
    return convolutional_rate_match(encoded, PSCCH_BITS), crc


def map_channel(grid, coded, order, c_init, first_subcarrier, length, dmrs, amplitude):
    interleaved = channel_interleave(coded, order)
    scrambled = interleaved ^ gold_sequence(c_init, len(interleaved))
    spread = transform_precode(modulate(scrambled, order), length)
    for column, symbol in enumerate(CODED_SYMBOLS):
        if symbol != GAP_SYMBOL:
            grid[symbol, first_subcarrier:first_subcarrier + length] += amplitude * spread[column]
    for index, symbol in enumerate(DMRS_SYMBOLS):
        grid[symbol, first_subcarrier:first_subcarrier + length] += amplitude * dmrs[index]


def transmit(ues, pool, subframe_number):
    """Frequency-domain subframe (14 x 600) of the given UEs and what each sent."""
    grid = np.zeros((SYMBOLS, SUBCARRIERS), dtype=complex)
    signals = []
    for ue in ues:
        amplitude = 10 ** (ue.power_db / 20)
        first_prb = pool.first_prb + ue.subchannel * pool.subchannel_size

        # PSCCH
        sci = sci_format1(ue, pool)
        pscch_coded, crc = pscch_coded_bits(sci)
        reference = pscch_dmrs(ue.cyclic_shift)
        map_channel(grid, pscch_coded, 2, PSCCH_C_INIT, 12 * first_prb, 24,
                    [reference] * 4, amplitude)

        # PSSCH
        prbs = pssch_prbs(pool, ue.length)
        order = modulation_order(ue.mcs)
        length = 12 * prbs
        first_subcarrier = 12 * (first_prb + PSCCH_PRBS)
        random = np.random.default_rng(ue.seed)
        pssch_coded = random.integers(0, 2, length * COLUMNS * order).astype(np.uint8)
        c_init = crc * 2 ** 14 + subframe_number * 2 ** 9 + 510
        map_channel(grid, pssch_coded, order, c_init, first_subcarrier, length,
                    pssch_dmrs(crc, subframe_number, length), amplitude)

        signals.append(UeSignal(ue=ue, sci=sci, crc=crc, pscch_coded=pscch_coded,
                                first_subcarrier=first_subcarrier, prbs=prbs,
                                modulation={2: 0, 4: 1, 6: 2}[order], pssch_coded=pssch_coded))
    grid[GAP_SYMBOL] = 0
    return grid, signals
