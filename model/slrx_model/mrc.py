"""Two-antenna maximum ratio combining of one symbol with interpolated estimates."""

from .fixed import narrow

WORDS_PER_SYMBOL = 75
PSCCH_SCRATCH_BASE = 2000

# Estimates of DMRS symbols 2, 5, 8 and 11 are three symbols apart
WEIGHT_NEAR = 21845                 # 2/3 in Q1.15
WEIGHT_FAR = 10923                  # 1/3 in Q1.15, the two add up to 2^15

NEIGHBOURS = {
    0: (2, None), 1: (2, None), 3: (2, 5), 4: (5, 2), 6: (5, 8),
    7: (8, 5), 9: (8, 11), 10: (11, 8), 12: (11, None),
}


def word_address(symbol, antenna, word):
    return (2 * symbol + antenna) * WORDS_PER_SYMBOL + word


def get_sample(memory, word, slot):
    field = (memory[word] >> (32 * slot)) & 0xFFFFFFFF
    return _signed16(field & 0xFFFF), _signed16(field >> 16)


def set_sample(memory, word, slot, sample):
    field = (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)
    mask = 0xFFFFFFFF << (32 * slot)
    memory[word] = (memory[word] & ~mask) | (field << (32 * slot))


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def interpolate(near, far):
    """One component of an estimate between two DMRS symbols; far is None outside them."""
    if far is None:
        return near
    return narrow(WEIGHT_NEAR * near + WEIGHT_FAR * far, 15, 16)


def apply_gain(value, gain):
    """Symbol-0 sample component times its unsigned Q2.14 antenna gain."""
    return narrow(value * gain, 14, 16)


def combine(received, estimates, shift):
    """MRC of one resource element: received and estimates are two (I, Q) pairs each."""
    real = 0
    imag = 0
    power = 0
    for (y_i, y_q), (h_i, h_q) in zip(received, estimates):
        real += h_i * y_i + h_q * y_q
        imag += h_i * y_q - h_q * y_i
        power += h_i * h_i + h_q * h_q
    return (narrow(real, shift, 16), narrow(imag, shift, 16)), narrow(power, shift, 16, signed=False)


def run(memory, pscch, symbol, first_subcarrier, length, mrc_shift, gains):
    """Combine one symbol in `memory` (2,048 words of 256 bits) and return gain_sum."""
    near, far = NEIGHBOURS[symbol]
    outputs = []
    gain_sum = 0
    for index in range(length):
        subcarrier = first_subcarrier + index
        word = subcarrier // 8
        slot = subcarrier % 8
        received = []
        estimates = []
        for antenna in range(2):
            y_i, y_q = get_sample(memory, word_address(symbol, antenna, word), slot)
            if symbol == 0:
                y_i = apply_gain(y_i, gains[antenna])
                y_q = apply_gain(y_q, gains[antenna])
            received.append((y_i, y_q))
            near_i, near_q = get_sample(memory, word_address(near, antenna, word), slot)
            if far is None:
                estimates.append((near_i, near_q))
            else:
                far_i, far_q = get_sample(memory, word_address(far, antenna, word), slot)
                estimates.append((interpolate(near_i, far_i), interpolate(near_q, far_q)))
        combined, power = combine(received, estimates, mrc_shift)
        outputs.append(combined)
        gain_sum += power

    for index, sample in enumerate(outputs):
        if pscch:
            set_sample(memory, PSCCH_SCRATCH_BASE + index // 8, index % 8, sample)
        else:
            subcarrier = first_subcarrier + index
            set_sample(memory, word_address(symbol, 0, subcarrier // 8), subcarrier % 8, sample)

    # At most 576 x 65535, so the 32-bit sum never saturates
    return gain_sum
