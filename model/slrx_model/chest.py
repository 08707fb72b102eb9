from . import cfar, dmrs
from .fixed import narrow

WORDS_PER_SYMBOL = 75
SAMPLES_PER_WORD = 8


def sample_address(symbol, antenna, subcarrier):
    return (2 * symbol + antenna) * WORDS_PER_SYMBOL * SAMPLES_PER_WORD + subcarrier


def read_samples(memory, address, count):
    """I and Q lists of count samples from a sample address."""
    real = []
    imag = []
    for n in range(count):
        word, slot = divmod(address + n, SAMPLES_PER_WORD)
        field = (memory[word] >> (32 * slot)) & 0xFFFFFFFF
        real.append(_signed16(field & 0xFFFF))
        imag.append(_signed16(field >> 16))
    return real, imag


def write_samples(memory, address, real, imag):
    for n in range(len(real)):
        word, slot = divmod(address + n, SAMPLES_PER_WORD)
        field = (real[n] & 0xFFFF) | ((imag[n] & 0xFFFF) << 16)
        mask = 0xFFFFFFFF << (32 * slot)
        memory[word] = (memory[word] & ~mask) | (field << (32 * slot))


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def ls_products(y_real, y_imag, r_real, r_imag):
    """h = y * conj(r) of each sample, rounded and saturated to 16 bits."""
    h_real = []
    h_imag = []
    for n in range(len(y_real)):
        re, im = cfar.conjugate_product(y_real[n], y_imag[n], int(r_real[n]), int(r_imag[n]))
        h_real.append(narrow(re, 15, 16))
        h_imag.append(narrow(im, 15, 16))
    return h_real, h_imag


# JOBS

def pscch_test(memory, first, rank, scale):
    """PSCCH_TEST: pass, best cyclic shift index and its energy E(n*) for the candidate at
    subcarrier first."""
    r_real, r_imag = dmrs.pscch_reference(0)
    rows = []
    for symbol in (2, 5):
        for antenna in range(2):
            y_real, y_imag = read_samples(memory, sample_address(symbol, antenna, first),
                                          dmrs.PSCCH_LENGTH)
            rows.append(ls_products(y_real, y_imag, r_real, r_imag))
    energy = cfar.delay_profile(rows)
    passed, shift, _ = cfar.os_cfar(energy, rank, scale)
    return passed, shift, energy[3 * shift]


def pscch_estimate(memory, first, symbol, shift):
    """PSCCH_EST: estimates of one DMRS symbol of a candidate, both antennas, in place."""
    r_real, r_imag = dmrs.pscch_reference(shift)
    for antenna in range(2):
        address = sample_address(symbol, antenna, first)
        y_real, y_imag = read_samples(memory, address, dmrs.PSCCH_LENGTH)
        write_samples(memory, address, *ls_products(y_real, y_imag, r_real, r_imag))


def pssch_estimate(memory, first, length, n_id, subframe_number):
    """PSSCH_EST: estimates of the four DMRS symbols, both antennas, in place."""
    for index, symbol in enumerate(dmrs.DMRS_SYMBOLS):
        r_real, r_imag = dmrs.pssch_reference(length, n_id, subframe_number, index)
        for antenna in range(2):
            address = sample_address(symbol, antenna, first)
            y_real, y_imag = read_samples(memory, address, length)
            write_samples(memory, address, *ls_products(y_real, y_imag, r_real, r_imag))
