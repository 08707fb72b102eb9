"""SCI decoder model: sum packing, rate recovery, decoding of the transmitter's PSCCH, SCI fields."""

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from slrx_model import tx, viterbi  # noqa: E402
from slrx_model.fixed import saturate  # noqa: E402

AMPLITUDE = 600
SHIFT = 4


def received_columns(sci, random, noise):
    """Sample words of the nine data columns, as the 24-point IDFT leaves them."""
    coded, crc = tx.pscch_coded_bits(sci)
    scrambled = tx.channel_interleave(coded, 2) ^ viterbi.PSCCH_SCRAMBLING
    columns = []
    for column in range(9):
        words = [0, 0, 0]
        for k in range(24):
            parts = []
            for bit in range(2):
                value = AMPLITUDE * (1 - 2 * int(scrambled[(column * 24 + k) * 2 + bit]))
                value += random.normal(0, noise) if noise else 0
                parts.append(int(saturate(int(np.floor(value + 0.5)), 16)) & 0xFFFF)
            words[k // 8] |= (parts[0] | (parts[1] << 16)) << (32 * (k % 8))
        columns.append(words)
    return columns, crc


def receive(memory, candidate, columns):
    for column, words in enumerate(columns):
        memory[viterbi.SAMPLE_BASE:viterbi.SAMPLE_BASE + 3] = words
        viterbi.accumulate(memory, candidate, column, column == 0, SHIFT)


# PACKING

def test_sums_fill_the_45_words_once():
    places = set()
    for candidate in range(10):
        for index in range(viterbi.SUM_COUNT):
            places.add(viterbi.sum_location(candidate, index))
    assert len(places) == 1440
    assert {word for word, _ in places} == set(range(1952, 1997))


def test_first_column_clears_and_neighbour_survives():
    random = np.random.default_rng(5)
    memory = [int.from_bytes(random.bytes(32), "little") for _ in range(2048)]
    before = list(memory)
    viterbi.accumulate(memory, 3, 0, True, SHIFT)
    sums = viterbi.read_sums(memory, 3)
    touched = {viterbi.sum_position(k, 0, bit) for k in range(24) for bit in range(2)}
    assert all(sums[p] == 0 for p in range(144) if p not in touched)
    assert viterbi.read_sums(before, 2) == viterbi.read_sums(memory, 2)


def test_sums_saturate():
    memory = [0] * 2048
    memory[2000:2003] = [(0x7FFF | (0x8000 << 16)) * sum(1 << (32 * s) for s in range(8))] * 3
    for column in range(9):
        viterbi.accumulate(memory, 0, column, column == 0, 0)
    sums = viterbi.read_sums(memory, 0)
    assert max(sums) == 127 and min(sums) == -128


# CODE STRUCTURE

def test_stream_positions_follow_the_rate_matcher():
    streams = np.zeros((3, 48), dtype=np.uint8)
    for t in range(48):
        streams[0, t] = t % 2
        streams[1, t] = (t >> 1) % 2
        streams[2, t] = (t >> 2) % 2
    circular = tx.convolutional_rate_match(streams, 144)
    for t in range(48):
        for stream in range(3):
            assert circular[48 * stream + viterbi.STREAM_POSITIONS[t]] == streams[stream, t]


def test_crc16_check_value():
    # CRC-16 with generator 0x1021 and zero start over the ASCII digits 1 to 9
    bits = [(byte >> (7 - n)) & 1 for byte in b"123456789" for n in range(8)]
    assert tx.crc16(bits) == 0x31C3


def test_modulo_metrics_decide_like_unbounded_ones():
    random = np.random.default_rng(7)
    for trial in range(40):
        if trial % 2:
            sums = [int(v) for v in random.choice([-128, 127], 144)]
        else:
            sums = [int(v) for v in random.integers(-128, 128, 144)]
        metrics = [0] * viterbi.STATES
        exact = [0] * viterbi.STATES
        for step in range(viterbi.TRELLIS_STEPS):
            if step < 144:
                position = viterbi.STREAM_POSITIONS[step % 48]
                soft = [sums[s * 48 + position] for s in range(3)]
            else:
                soft = [0, 0, 0]
            branch = viterbi.branch_metrics(soft)
            metrics, decisions = viterbi.add_compare_select(metrics, branch)
            expected = 0
            updated = []
            for state in range(viterbi.STATES):
                even = 2 * (state & 31)
                label = viterbi.branch_outputs(even, state >> 5)
                from_even = exact[even] + branch[label]
                from_odd = exact[even + 1] + branch[label ^ 7]
                expected |= (from_odd > from_even) << state
                updated.append(max(from_even, from_odd))
            exact = updated
            assert max(exact) - min(exact) + 384 < viterbi.METRIC_MODULUS // 2
            assert decisions == expected


def test_search_steps_find_the_best_final_state():
    random = np.random.default_rng(11)
    sums = [int(v) for v in random.integers(-60, 60, 144)]
    metrics = [0] * viterbi.STATES
    for step in range(144):
        position = viterbi.STREAM_POSITIONS[step % 48]
        metrics, _ = viterbi.add_compare_select(
            metrics, viterbi.branch_metrics([sums[s * 48 + position] for s in range(3)]))
    half = viterbi.METRIC_MODULUS // 2
    best = max(metrics, key=lambda m: (m - metrics[0] + half) % viterbi.METRIC_MODULUS)
    rows = []
    searched = list(metrics)
    for _ in range(viterbi.SEARCH_STEPS):
        searched, decisions = viterbi.add_compare_select(searched, [0] * 8)
        rows.append(decisions)
    state = 0
    for decisions in reversed(rows):
        state = ((state & 31) << 1) | ((decisions >> state) & 1)
    assert metrics[state] == best


# DECODING

@pytest.mark.parametrize("noise", [0, 300])
def test_decoder_recovers_the_transmitted_sci(noise):
    random = np.random.default_rng(noise + 1)
    for trial in range(12):
        sci = int(random.integers(0, 1 << 32)) & ~0xFF
        candidate = trial % 10
        memory = [0] * 2048
        columns, crc = received_columns(sci, random, noise)
        receive(memory, candidate, columns)
        crc_ok, decoded, n_id = viterbi.decode(memory, candidate)
        assert crc_ok and decoded == sci and n_id == crc


def test_noise_alone_fails_the_crc():
    random = np.random.default_rng(3)
    failures = 0
    for _ in range(5):
        memory = [0] * 2048
        for column in range(9):
            memory[2000:2003] = [int.from_bytes(random.bytes(32), "little") for _ in range(3)]
            viterbi.accumulate(memory, 7, column, column == 0, 8)
        failures += not viterbi.decode(memory, 7)[0]
    assert failures == 5


def test_sums_without_information_fail():
    # Every sum zero decodes as the all-zero block, whose CRC passes.
    zero = viterbi.decode_sums([0] * viterbi.SUM_COUNT)
    assert zero["crc_ok"] and zero["sci"] == 0 and not zero["passed"]

    # 47 sums that agree with the all-zero word still leave it undetermined.
    sums = [0] * viterbi.SUM_COUNT
    for index in range(0, 3 * 47, 3):
        sums[index] = 20
    few = viterbi.decode_sums(sums)
    assert few["nonzero_sums"] == 47 and few["crc_ok"] and not few["passed"]


def test_all_zero_sci_with_soft_input_passes():
    random = np.random.default_rng(5)
    memory = [0] * 2048
    columns, crc = received_columns(0, random, 0)
    receive(memory, 2, columns)
    passed, decoded, n_id = viterbi.decode(memory, 2)
    assert passed and decoded == 0 and n_id == crc == 0


# SCI FORMAT 1

def test_fields_match_the_transmitter():
    pool = tx.Pool(first_prb=0, subchannel_size=5, subchannels=10)
    ue = tx.Ue(subchannel=2, length=3, mcs=17, priority=5, reservation=9, time_gap=11,
               retransmission=1, retransmission_start=4)
    fields = viterbi.sci_fields(tx.sci_format1(ue, pool))
    assert fields == {"priority": 5, "resource_reservation": 9,
                      "frequency_resource": tx.resource_indication(10, 3, 4), "time_gap": 11,
                      "mcs": 17, "retransmission_index": 1, "transmission_format": 0,
                      "reserved": 0}


@pytest.mark.parametrize("subchannels", [10, 7, 3])
def test_allocation_from_every_valid_riv(subchannels):
    pool = tx.Pool(first_prb=3, subchannel_size=5, subchannels=subchannels)
    for length in range(1, subchannels + 1):
        for start in range(subchannels - length + 1):
            for mcs, modulation in ((4, 0), (15, 1), (27, 2)):
                ue = tx.Ue(subchannel=start, length=length, mcs=mcs, retransmission_start=start)
                sci = tx.sci_format1(ue, pool)
                allocation = viterbi.pssch_allocation(sci, start, 5, subchannels, pool_first_prb=3)
                assert allocation == (3 + 5 * start + 2, tx.pssch_prbs(pool, length), modulation)


def test_allocation_refuses_reserved_mcs_and_overhang():
    pool = tx.Pool()
    sci = tx.sci_format1(tx.Ue(subchannel=0, length=4, mcs=28), pool)
    assert viterbi.pssch_allocation(sci, 0, 5, 10) == (2, 18, 2)
    assert viterbi.pssch_allocation(sci, 7, 5, 10) is None
    assert viterbi.pssch_allocation(sci | (30 << 10), 0, 5, 10) is None
