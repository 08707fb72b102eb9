import numpy as np
import pytest

from slrx_model import tx
from slrx_model.gold import gold_sequence


def serial_gold(c_init, length):
    x1 = 1
    x2 = c_init
    output = []
    for n in range(1600 + length):
        if n >= 1600:
            output.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return output


@pytest.mark.parametrize("c_init", [0, 1, 510, 0x12345678 & 0x7FFFFFFF, (0x75EE << 14) + (4 << 9) + 510])
def test_gold_sequence_matches_serial_registers(c_init):
    assert list(gold_sequence(c_init, 700)) == serial_gold(c_init, 700)


def test_crc16_check_value():
    # CRC-16 with generator 0x1021 and zero start over ASCII "123456789"
    bits = [int(b) for byte in b"123456789" for b in format(byte, "08b")]
    assert tx.crc16(bits) == 0x31C3


def test_crc_of_payload_and_crc_is_zero():
    payload = tx.int_to_bits(0x4299E000, 32)
    crc = tx.crc16(payload)
    assert tx.crc16(np.concatenate([payload, tx.int_to_bits(crc, 16)])) == 0


def test_tail_biting_encoder():
    random = np.random.default_rng(3)
    bits = random.integers(0, 2, 48)
    streams = tx.tail_biting_encode(bits)
    assert streams.shape == (3, 48)
    assert not tx.tail_biting_encode(np.zeros(48, dtype=np.uint8)).any()

    # A cyclic shift of the input shifts every output stream alike
    shifted = tx.tail_biting_encode(np.roll(bits, 5))
    assert (shifted == np.roll(streams, 5, axis=1)).all()

    # One input bit in the middle gives each generator's taps
    impulse = np.zeros(48, dtype=np.uint8)
    impulse[10] = 1
    response = tx.tail_biting_encode(impulse)
    for stream, generator in enumerate(tx.GENERATORS):
        taps = [(generator >> (6 - delay)) & 1 for delay in range(7)]
        assert list(response[stream, 10:17]) == taps


def test_rate_matching_repeats_all_coded_bits():
    random = np.random.default_rng(4)
    streams = random.integers(0, 2, (3, 48)).astype(np.uint8)
    output = tx.convolutional_rate_match(streams, 480)
    assert len(output) == 480
    assert (output[:144] == output[144:288]).all()
    assert sorted(output[:144]) == sorted(streams.reshape(-1))

    # Stream 0 comes first, column 1 of the permutation first, rows in order
    assert output[0] == streams[0, 1 + 32 - 16]


def test_channel_interleaver_writes_rows_and_reads_columns():
    order = 2
    coded = np.arange(24 * 10 * order)
    interleaved = tx.channel_interleave(coded, order)
    assert list(interleaved[:4]) == [0, 1, 20, 21]
    assert list(interleaved[48:50]) == [2, 3]


@pytest.mark.parametrize("order", [2, 4, 6])
def test_constellations_have_unit_power(order):
    labels = np.array([[(v >> (order - 1 - b)) & 1 for b in range(order)] for v in range(1 << order)])
    points = tx.modulate(labels.reshape(-1), order)
    assert np.mean(np.abs(points) ** 2) == pytest.approx(1.0)
    assert len(set(np.round(points, 6))) == 1 << order


def test_constellation_points_of_the_tables():
    assert tx.modulate([0, 0, 1, 0], 4)[0] == pytest.approx((3 + 1j) / np.sqrt(10))
    assert tx.modulate([1, 0, 0, 1], 4)[0] == pytest.approx((-1 + 3j) / np.sqrt(10))
    assert tx.modulate([0, 0, 0, 0, 0, 0], 6)[0] == pytest.approx((3 + 3j) / np.sqrt(42))
    assert tx.modulate([0, 0, 0, 1, 0, 0], 6)[0] == pytest.approx((3 + 5j) / np.sqrt(42))
    assert tx.modulate([0, 0, 1, 1, 1, 1], 6)[0] == pytest.approx((7 + 7j) / np.sqrt(42))
    assert tx.modulate([1, 1, 0, 0, 1, 1], 6)[0] == pytest.approx((-1 - 1j) / np.sqrt(42))


def test_reference_sequences_have_constant_amplitude():
    for shift in range(4):
        assert np.allclose(np.abs(tx.pscch_dmrs(shift)), 1)
    for length in (36, 96, 432, 576):
        for symbol in tx.pssch_dmrs(0x75EE, 4, length):
            assert np.allclose(np.abs(symbol), 1)


def test_pscch_shifts_are_orthogonal():
    for a in range(4):
        for b in range(4):
            product = np.vdot(tx.pscch_dmrs(a), tx.pscch_dmrs(b))
            assert abs(product) == pytest.approx(24 if a == b else 0, abs=1e-9)


def test_pssch_cover_and_shift_follow_n_id():
    for n_id, cover in ((0x1234, (1, 1, 1, 1)), (0x1235, (1, -1, 1, -1))):
        sequences = tx.pssch_dmrs(n_id, 0, 36)
        groups = tx.pssch_groups(n_id, 0)
        for index, sign in enumerate(cover):
            expected = sign * tx.shifted_sequence(groups[index], 36, (n_id // 2) % 8)
            assert np.allclose(sequences[index], expected)


@pytest.mark.parametrize("length, prbs", [(1, 3), (2, 8), (8, 36), (10, 48), (4, 18), (6, 27)])
def test_pssch_size(length, prbs):
    assert tx.pssch_prbs(tx.Pool(), length) == prbs


def test_sci_format1_fields():
    ue = tx.Ue(subchannel=0, length=10, mcs=24, priority=2, reservation=1, time_gap=3)
    sci = tx.sci_format1(ue, tx.Pool())
    assert sci >> 29 == 2
    assert (sci >> 25) & 0xF == 1
    assert (sci >> 19) & 0x3F == 19
    assert (sci >> 15) & 0xF == 3
    assert (sci >> 10) & 0x1F == 24
    assert sci & 0x3FF == 0


@pytest.mark.parametrize("length", range(1, 11))
def test_resource_indication_round_trip(length):
    for start in range(10 - length + 1):
        riv = tx.resource_indication(10, length, start)
        quotient, remainder = divmod(riv, 10)
        decoded = quotient + 1 if quotient + remainder < 10 else 10 - quotient + 1
        assert decoded == length
        assert riv < 55


def test_subframe_grid():
    ues = [tx.Ue(subchannel=0, length=2, mcs=8, seed=1), tx.Ue(subchannel=2, length=8, mcs=16, seed=2)]
    grid, signals = tx.transmit(ues, tx.Pool(), 7)
    assert grid.shape == (14, 600)
    assert not grid[13].any()
    assert signals[0].first_subcarrier == 24 and signals[0].prbs == 8
    assert signals[1].first_subcarrier == 144 and signals[1].prbs == 36
    occupied = np.abs(grid[list(tx.DMRS_SYMBOLS)]) > 0.5
    assert occupied[:, :576].all() and not grid[:, 576:].any()

    # Transform precoding keeps unit power per resource element
    assert np.mean(np.abs(grid[0, 144:576]) ** 2) == pytest.approx(1.0, rel=0.1)
