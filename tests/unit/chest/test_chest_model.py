import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from slrx_model import cfar, channel, chest, dmrs, tx  # noqa: E402

SCALE = 32768
PASSING_SCALE = 0x80                   # threshold factor 8.0
RANK = 5


def buffer_of(ues, snr_db, seed):
    grid, signals = tx.transmit(ues, tx.Pool(), 3)
    link = channel.Channel(snr_db=snr_db, seed=seed)
    received, _ = channel.receive(grid, link)
    real, imag = channel.quantize(received, link)
    memory = [0] * 2048
    for symbol in range(13):
        for antenna in range(2):
            chest.write_samples(memory, chest.sample_address(symbol, antenna, 0),
                                [int(v) for v in real[antenna, symbol]],
                                [int(v) for v in imag[antenna, symbol]])
    return memory, signals


# REFERENCE SEQUENCES

@pytest.mark.parametrize("shift", range(4))
def test_pscch_reference_is_the_standard_sequence(shift):
    cos_values, sin_values = dmrs.pscch_reference(shift)
    ideal = tx.pscch_dmrs(shift) * SCALE
    assert np.max(np.abs(cos_values - ideal.real)) < 1.0
    assert np.max(np.abs(sin_values - ideal.imag)) < 1.0
    assert set(cos_values) <= {23171, -23170} and set(sin_values) <= {23171, -23170}


def test_pssch_groups_follow_the_hopping_formula():
    for n_id in (0, 1, 29, 30, 4711, 65535):
        for subframe in range(10):
            assert dmrs.hopping_groups(n_id, subframe) == tx.pssch_groups(n_id, subframe)


@pytest.mark.parametrize("prbs", dmrs.PSSCH_PRBS)
def test_pssch_reference_is_the_standard_sequence(prbs):
    length = 12 * prbs
    for n_id, subframe in ((0, 0), (12345, 4), (65535, 9), (40001, 7)):
        ideal = tx.pssch_dmrs(n_id, subframe, length)
        for index in range(4):
            cos_values, sin_values = dmrs.pssch_reference(length, n_id, subframe, index)
            error = np.abs(cos_values + 1j * sin_values - ideal[index] * SCALE)
            assert np.max(error) < 4.0


# LS ESTIMATES

def test_estimates_match_floating_point():
    generator = np.random.default_rng(3)
    length = 96
    y_real = generator.integers(-20000, 20000, length)
    y_imag = generator.integers(-20000, 20000, length)
    r_real, r_imag = dmrs.pssch_reference(length, 777, 5, 2)
    h_real, h_imag = chest.ls_products(list(y_real), list(y_imag), r_real, r_imag)
    ideal = (y_real + 1j * y_imag) * np.conj(tx.pssch_dmrs(777, 5, length)[2])
    assert np.max(np.abs(np.array(h_real) - ideal.real)) < 4.0
    assert np.max(np.abs(np.array(h_imag) - ideal.imag)) < 4.0


def test_estimates_round_and_saturate():
    h_real, h_imag = chest.ls_products([-32768, 32767, 3], [-32768, 32767, 0],
                                       [-32768, 23170, 16384], [-32768, -23170, 0])
    assert (h_real[0], h_imag[0]) == (32767, 0)
    assert h_real[2] == 2 and h_imag[2] == 0


def test_pssch_estimates_recover_the_channel():
    memory, signals = buffer_of([tx.Ue(subchannel=0, length=10, seed=4)], 40.0, 4)
    signal = signals[0]
    length = 12 * signal.prbs
    before = chest.read_samples(memory, chest.sample_address(8, 1, signal.first_subcarrier), length)
    chest.pssch_estimate(memory, signal.first_subcarrier, length, signal.crc, 3)
    after = chest.read_samples(memory, chest.sample_address(8, 1, signal.first_subcarrier), length)
    received = np.array(before[0]) + 1j * np.array(before[1])
    estimate = np.array(after[0]) + 1j * np.array(after[1])
    ideal = received * np.conj(tx.pssch_dmrs(signal.crc, 3, length)[2])
    assert np.max(np.abs(estimate - ideal)) < 4.0
    # the estimates follow a smooth channel across the allocation
    smooth = np.mean(np.abs(np.diff(estimate))) / np.mean(np.abs(estimate))
    assert smooth < 0.3


# DELAY PROFILE AND OS-CFAR

def test_insertion_sorter_sorts():
    generator = np.random.default_rng(5)
    for _ in range(50):
        values = [int(v) for v in generator.integers(0, 1000, 9)]
        assert cfar.insertion_sort(values) == sorted(values)


@pytest.mark.parametrize("shift", range(4))
def test_clean_pscch_peaks_at_its_shift(shift):
    cos_values, sin_values = dmrs.pscch_reference(shift)
    rows = [chest.ls_products([int(v) // 4 for v in cos_values], [int(v) // 4 for v in sin_values],
                              *dmrs.pscch_reference(0))] * 4
    energy = cfar.delay_profile(rows)
    assert int(np.argmax(energy)) == 3 * shift
    passed, best, _ = cfar.os_cfar(energy, RANK, PASSING_SCALE)
    assert passed and best == shift


@pytest.mark.parametrize("seed", range(4))
def test_cfar_passes_a_pscch_and_fails_inside_a_pssch(seed):
    ue = tx.Ue(subchannel=0, length=10, cyclic_shift=seed % 4, seed=seed)
    memory, _ = buffer_of([ue], 3.0, seed)
    passed, shift, _ = chest.pscch_test(memory, 0, RANK, PASSING_SCALE)
    assert passed and shift == seed % 4
    for candidate in range(1, 10):
        passed, _, _ = chest.pscch_test(memory, 60 * candidate, RANK, PASSING_SCALE)
        assert not passed


@pytest.mark.parametrize("seed", range(4))
def test_cfar_fails_on_noise(seed):
    memory, _ = buffer_of([], 3.0, 100 + seed)
    for candidate in range(10):
        passed, _, _ = chest.pscch_test(memory, 60 * candidate, RANK, PASSING_SCALE)
        assert not passed
