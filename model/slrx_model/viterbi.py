import numpy as np

from .fixed import narrow, saturate
from .gold import gold_sequence
from .tx import CONVOLUTIONAL_PERMUTATION, GENERATORS, crc16

SUMS_BASE = 1952
SAMPLE_BASE = 2000
PSCCH_C_INIT = 510
PSCCH_SAMPLES = 24
PSCCH_COLUMNS = 10                    # the gap column 9 is punctured
SUM_COUNT = 144                       # three streams of 48 soft bits
STREAM_LENGTH = 48
BLOCK_BITS = 48                       # SCI and CRC: fewer non-zero sums leave the decode undetermined
SUM_BITS = 8

STATES = 64
PASSES = 3
SEARCH_STEPS = 6                      # zero-metric steps that find the best final state
TRELLIS_STEPS = PASSES * STREAM_LENGTH + SEARCH_STEPS
FIRST_KEPT_STEP = STREAM_LENGTH       # decisions of the first pass are never read
SURVIVOR_ROWS = TRELLIS_STEPS - FIRST_KEPT_STEP
METRIC_BITS = 13
METRIC_MODULUS = 1 << METRIC_BITS

PSCCH_SCRAMBLING = gold_sequence(PSCCH_C_INIT, PSCCH_SAMPLES * PSCCH_COLUMNS * 2)


# SUM PACKING

def sum_location(candidate, index):
    """Buffer word and byte lane of soft bit `index` (0..143) of a candidate.

    Candidates 2j and 2j+1 share the nine words from 1952 + 9j. The even one
    fills the first four words upward, the odd one the last four downward,
    and the middle word holds the last 16 sums of both (even low, odd high).
    """
    base = SUMS_BASE + 9 * (candidate // 2)
    odd = candidate % 2
    if index >= 128:
        return base + 4, index - 128 + 16 * odd
    word = index // 32
    return (base + 8 - word if odd else base + word), index % 32


def sum_words(candidate):
    """Word addresses of a candidate in access order, the shared middle word last."""
    base = SUMS_BASE + 9 * (candidate // 2)
    if candidate % 2:
        return [base + 8, base + 7, base + 6, base + 5, base + 4]
    return [base, base + 1, base + 2, base + 3, base + 4]


def read_sums(memory, candidate):
    sums = []
    for index in range(SUM_COUNT):
        word, lane = sum_location(candidate, index)
        value = (memory[word] >> (8 * lane)) & 0xFF
        sums.append(value - 256 if value & 0x80 else value)
    return sums


def write_sums(memory, candidate, sums):
    for index, value in enumerate(sums):
        word, lane = sum_location(candidate, index)
        memory[word] &= ~(0xFF << (8 * lane))
        memory[word] |= (int(value) & 0xFF) << (8 * lane)


# ACCUMULATE

def pscch_samples(memory):
    samples = []
    for k in range(PSCCH_SAMPLES):
        field = (memory[SAMPLE_BASE + k // 8] >> (32 * (k % 8))) & 0xFFFFFFFF
        samples.append((_signed16(field & 0xFFFF), _signed16(field >> 16)))
    return samples


def sum_position(k, column, bit):
    """Circular-buffer position of bit `bit` of sample `k` in `column`, modulo 144."""
    return ((k * PSCCH_COLUMNS + column) * 2 + bit) % SUM_COUNT


def accumulate(memory, candidate, column, first, pscch_llr_shift):
    """One PSCCH data column of one candidate into its rate-recovery sums, in place."""
    sums = [0] * SUM_COUNT if first else read_sums(memory, candidate)
    if 0 <= column < 9:
        for k, parts in enumerate(pscch_samples(memory)):
            for bit, part in enumerate(parts):
                llr = narrow(part, pscch_llr_shift, SUM_BITS)
                if PSCCH_SCRAMBLING[(column * PSCCH_SAMPLES + k) * 2 + bit]:
                    llr = -llr
                position = sum_position(k, column, bit)
                sums[position] = saturate(sums[position] + llr, SUM_BITS)
    write_sums(memory, candidate, sums)


# DECODE

def stream_positions():
    """Position of coded bit d_t of each stream among the 48 valid sub-block outputs."""
    dummies = 32 * 2 - STREAM_LENGTH
    order = []
    for column in CONVOLUTIONAL_PERMUTATION:
        for row in range(2):
            index = row * 32 + column - dummies
            if index >= 0:
                order.append(index)
    positions = [0] * STREAM_LENGTH
    for position, index in enumerate(order):
        positions[index] = position
    return positions


STREAM_POSITIONS = stream_positions()


def branch_outputs(state, bit):
    """Coded bits (d0 in bit 0) of input `bit` from `state` (newest input in bit 5)."""
    register = (bit << 6) | state
    value = 0
    for stream, generator in enumerate(GENERATORS):
        value |= (bin(register & generator).count("1") & 1) << stream
    return value


def branch_metrics(soft):
    """Agreement metric of each of the 8 output labels: the sum of |r| where the label agrees."""
    metrics = []
    for label in range(8):
        total = 0
        for stream in range(3):
            value = soft[stream]
            total += max(0, -value) if (label >> stream) & 1 else max(0, value)
        metrics.append(total)
    return metrics


def add_compare_select(metrics, branch):
    """One trellis step in modulo arithmetic; the odd predecessor wins only when strictly better."""
    updated = [0] * STATES
    decisions = 0
    for state in range(STATES):
        even = 2 * (state & 31)
        label = branch_outputs(even, state >> 5)
        from_even = (metrics[even] + branch[label]) % METRIC_MODULUS
        from_odd = (metrics[even + 1] + branch[label ^ 7]) % METRIC_MODULUS
        difference = (from_even - from_odd) % METRIC_MODULUS
        if difference >= METRIC_MODULUS // 2:
            updated[state] = from_odd
            decisions |= 1 << state
        else:
            updated[state] = from_even
    return updated, decisions


def decode_sums(sums):
    """Tail-biting Viterbi decode of a candidate's 144 sums, with every internal result."""
    metrics = [0] * STATES
    rows = []
    for step in range(TRELLIS_STEPS):
        if step < PASSES * STREAM_LENGTH:
            position = STREAM_POSITIONS[step % STREAM_LENGTH]
            soft = [sums[stream * STREAM_LENGTH + position] for stream in range(3)]
        else:
            soft = [0, 0, 0]
        metrics, decisions = add_compare_select(metrics, branch_metrics(soft))
        if step >= FIRST_KEPT_STEP:
            rows.append(decisions)

    # The six zero-metric steps carry the best final metric to every state,
    # so the traceback may start from state 0.
    state = 0
    bits = []
    for step in range(TRELLIS_STEPS - 1, FIRST_KEPT_STEP - 1, -1):
        bits.append(state >> 5)
        state = ((state & 31) << 1) | ((rows[step - FIRST_KEPT_STEP] >> state) & 1)
    decoded = bits[::-1][:STREAM_LENGTH]

    sci = _bits_to_int(decoded[:32])
    n_id = _bits_to_int(decoded[32:])
    # With fewer non-zero sums than the block has bits, two or more words tie
    # on every metric and the compares pick one, the all-zero word when every
    # sum is zero; such a decode fails whatever its CRC gives.
    nonzero = sum(1 for value in sums if value != 0)
    crc_ok = crc16(decoded[:32]) == n_id
    return {
        "rows": rows,
        "bits": decoded,
        "sci": sci,
        "n_id": n_id,
        "crc_ok": crc_ok,
        "nonzero_sums": nonzero,
        "passed": crc_ok and nonzero >= BLOCK_BITS,
    }


def decode(memory, candidate):
    """(passed, sci, n_id): the SCI passes when its CRC holds and at least 48 sums are non-zero."""
    result = decode_sums(read_sums(memory, candidate))
    return result["passed"], result["sci"], result["n_id"]


def sci_beat(sci, n_id, candidate):
    return sci | (n_id << 32) | (candidate << 48)


# SCI FORMAT 1

def resource_field_bits(subchannels):
    """Width of the frequency resource field, ceil(log2(N (N + 1) / 2))."""
    count = subchannels * (subchannels + 1) // 2
    return (count - 1).bit_length()


def sci_fields(sci, subchannels=10):
    """Fields of a 32-bit SCI format 1 payload, first transmitted bit in bit 31."""
    widths = (
        ("priority", 3),
        ("resource_reservation", 4),
        ("frequency_resource", resource_field_bits(subchannels)),
        ("time_gap", 4),
        ("mcs", 5),
        ("retransmission_index", 1),
        ("transmission_format", 1),
    )
    fields = {}
    position = 32
    for name, width in widths:
        position -= width
        fields[name] = (sci >> position) & ((1 << width) - 1)
    fields["reserved"] = sci & ((1 << position) - 1)
    return fields


def resource_length(riv, subchannels):
    """Subchannel count L of a resource indication value (TS 36.213 clause 14.1.1.4C)."""
    quotient, remainder = divmod(riv, subchannels)
    if quotient + remainder < subchannels:
        return quotient + 1
    return subchannels - quotient + 1


def modulation_of(mcs):
    """0 QPSK, 1 16QAM, 2 64QAM by the PUSCH table; None for the reserved 29 to 31."""
    if mcs > 28:
        return None
    return 0 if mcs <= 10 else 1 if mcs <= 20 else 2


def pssch_allocation(sci, candidate, subchannel_size, subchannels, pool_first_prb=0):
    """First PRB, PRB count and modulation of the PSSCH that an SCI on `candidate` announces.

    The PSSCH starts at the third PRB of the candidate's subchannel and spans
    L subchannels less the two PSCCH PRBs, cut down to the largest count of
    the form 2^a 3^b 5^c. None when it leaves the pool, has no PRB or the MCS
    is reserved.
    """
    fields = sci_fields(sci, subchannels)
    length = resource_length(fields["frequency_resource"], subchannels)
    modulation = modulation_of(fields["mcs"])
    prbs = min(length * subchannel_size - 2, 48)
    while prbs > 0 and not _smooth(prbs):
        prbs -= 1
    if candidate + length > subchannels or prbs <= 0 or modulation is None:
        return None
    first_prb = pool_first_prb + candidate * subchannel_size + 2
    return first_prb, prbs, modulation


def _smooth(number):
    for radix in (2, 3, 5):
        while number % radix == 0:
            number //= radix
    return number == 1


def _bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value
