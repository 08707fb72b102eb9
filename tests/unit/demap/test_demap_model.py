"""Combining and demapper models against a small transmitter at high SNR."""

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from slrx_model import demap, mrc  # noqa: E402
from slrx_model.gold import gold_sequence  # noqa: E402
from slrx_model.tx import channel_interleave, modulate, transform_precode  # noqa: E402

DMRS_SYMBOLS = (2, 5, 8, 11)
SCALE = 4096.0                        # received level in LSB for a unit channel and symbol
MRC_SHIFT = 12
LLR_SHIFT = 7


def quantize(values):
    real = np.clip(np.floor(values.real + 0.5), -32768, 32767).astype(int)
    imag = np.clip(np.floor(values.imag + 0.5), -32768, 32767).astype(int)
    return real, imag


def store(memory, symbol, antenna, first, values):
    real, imag = quantize(values)
    for index in range(len(values)):
        subcarrier = first + index
        mrc.set_sample(memory, mrc.word_address(symbol, antenna, subcarrier // 8), subcarrier % 8,
                       (int(real[index]), int(imag[index])))


def inverse_dft(memory, symbol, first, length):
    """Floating-point stand-in of the inverse DFT with the scaling 2^-S(M)."""
    values = np.zeros(length, dtype=complex)
    for index in range(length):
        subcarrier = first + index
        i, q = mrc.get_sample(memory, mrc.word_address(symbol, 0, subcarrier // 8), subcarrier % 8)
        values[index] = i + 1j * q
    output = np.fft.ifft(values) * length * 2.0 ** -demap.total_shift(length)
    store(memory, symbol, 0, first, output)


def transmit_and_receive(modulation, prbs, first, n_id, subframe_number, seed):
    random = np.random.default_rng(seed)
    order = demap.ORDERS[modulation]
    length = 12 * prbs
    coded = random.integers(0, 2, length * demap.COLUMNS * order).astype(np.uint8)

    # TRANSMITTER
    interleaved = channel_interleave(coded, order)
    c_init = n_id * 2 ** 14 + subframe_number * 2 ** 9 + 510
    scrambled = interleaved ^ gold_sequence(c_init, len(interleaved))
    spread = transform_precode(modulate(scrambled, order), length)

    # CHANNEL, CONSTANT IN TIME, SMOOTH ACROSS SUBCARRIERS
    subcarriers = np.arange(length)
    responses = []
    for _ in range(2):
        delay = random.uniform(0, 4)
        gain = random.standard_normal() + 1j * random.standard_normal()
        responses.append(gain / np.sqrt(2) * np.exp(-2j * np.pi * subcarriers * delay / 1024))
    symbol0_gains = (0.7, 1.3)

    # RECEIVED BUFFER
    memory = [0] * 2048
    for antenna in range(2):
        for symbol in DMRS_SYMBOLS:
            store(memory, symbol, antenna, first, SCALE * responses[antenna])
        for column, symbol in enumerate(demap.DATA_SYMBOLS):
            received = SCALE * responses[antenna] * spread[column]
            if symbol == 0:
                received = received / symbol0_gains[antenna]
            store(memory, symbol, antenna, first, received)
    gains = [int(round(16384 * gain)) for gain in symbol0_gains]
    return memory, coded, gains


@pytest.mark.parametrize("modulation", [0, 1, 2])
@pytest.mark.parametrize("prbs,first", [(3, 24), (8, 60), (48, 24)])
def test_llr_signs_are_the_coded_bits(modulation, prbs, first):
    n_id = 0xB3C5
    subframe_number = 7
    length = 12 * prbs
    memory, coded, gains = transmit_and_receive(modulation, prbs, first, n_id, subframe_number,
                                                seed=prbs + 10 * modulation)
    gain_sums = []
    for symbol in demap.DATA_SYMBOLS:
        gain_sums.append(mrc.run(memory, False, symbol, first, length, MRC_SHIFT, gains))
        inverse_dft(memory, symbol, first, length)
    values = np.array(demap.llrs(memory, first, length, modulation, n_id, subframe_number,
                                 LLR_SHIFT, 8, gain_sums))
    order = demap.ORDERS[modulation]
    grid = values.reshape(length, demap.COLUMNS, order)
    bits = coded.reshape(length, demap.COLUMNS, order)
    assert np.all(grid[:, 9, :] == 0)
    data = grid[:, :9, :]
    assert np.all(data != 0)
    assert np.array_equal(data < 0, bits[:, :9, :] == 1)


def test_llr_magnitude_follows_the_thresholds():
    # A 16QAM point at the inner level gives T1 - |x| = T1 / 2 exactly
    gain_sum = 1 << 20
    inner, _ = demap.thresholds(gain_sum, 48, 1)
    sample = (inner // 2, -(inner // 2))
    assert demap.raw_llr(sample, 2, inner, 0) == inner - inner // 2
    assert demap.raw_llr(sample, 1, inner, 0) < 0


def test_symbol0_weight_and_rounding():
    assert demap.scale_llr(3, 8, 0) == 3
    assert demap.scale_llr(-3, 4, 0) == -1          # -1.5 rounds half up to -1
    assert demap.scale_llr(1000, 8, 0) == 31
    assert demap.scale_llr(-1000, 8, 0) == -31
    assert demap.scale_llr(100, 0, 0) == 0


def test_beats_framing():
    values = list(range(-8, 8)) * 3
    stream = demap.beats(values, candidate=5, modulation=2)
    assert len(stream) == 6
    assert stream[0][2] == 1 | (5 << 2) | (2 << 6)
    assert stream[-1][1] and not stream[0][1]
    assert stream[0][0] & 0x3F == (-8) & 0x3F


def test_combining_matches_floating_point():
    random = np.random.default_rng(3)
    for _ in range(200):
        received = [tuple(int(v) for v in random.integers(-20000, 20000, 2)) for _ in range(2)]
        estimates = [tuple(int(v) for v in random.integers(-20000, 20000, 2)) for _ in range(2)]
        (real, imag), power = mrc.combine(received, estimates, 14)
        exact = sum(complex(*h).conjugate() * complex(*y) for h, y in zip(estimates, received))
        assert abs(real - max(-32768, min(32767, exact.real / 2 ** 14))) <= 0.5
        assert abs(imag - max(-32768, min(32767, exact.imag / 2 ** 14))) <= 0.5
        assert abs(power - min(65535, sum(abs(complex(*h)) ** 2 for h in estimates) / 2 ** 14)) <= 0.5


def test_interpolation_weights():
    assert mrc.interpolate(30000, 0) == 20000
    assert mrc.interpolate(0, 30000) == 10000
    assert mrc.interpolate(-32768, -32768) == -32768
    assert mrc.interpolate(32767, 32767) == 32767
    assert mrc.NEIGHBOURS[4] == (5, 2) and mrc.NEIGHBOURS[12] == (11, None)
