import numpy as np
import pytest

from slrx_model import channel, subframe, tx

POOL = tx.Pool()


def llr_values(beats):
    values = []
    for data, _, _ in beats:
        for j in range(8):
            field = (data >> (6 * j)) & 0x3F
            values.append(field - 64 if field & 0x20 else field)
    return np.array(values)


def receive(ues, subframe_number, fading, candidates=0x3FF):
    grid, signals = tx.transmit(ues, POOL, subframe_number)
    received, _ = channel.receive(grid, fading)
    real, imag = channel.quantize(received, fading)
    block = subframe.Block()
    writes = subframe.Registers(candidates=candidates, subframe_number=subframe_number).words()
    for address, value in writes.items():
        block.write(address, value)
    block.write(subframe.ADDRESS_COMMIT, 1)
    return block, block.subframe(channel.fft_beats(real, imag)), signals


@pytest.fixture(scope="module")
def round_trip():
    ues = [tx.Ue(subchannel=0, length=2, mcs=6, cyclic_shift=1, priority=3, seed=1),
           tx.Ue(subchannel=2, length=3, mcs=15, cyclic_shift=2, time_gap=5, seed=2),
           tx.Ue(subchannel=5, length=5, mcs=26, cyclic_shift=3, reservation=2, seed=3)]
    fading = channel.Channel(snr_db=45, taps=2, max_delay=2, k_factor_db=25, seed=4)
    return receive(ues, 6, fading)


def test_every_sci_decodes(round_trip):
    _, result, signals = round_trip
    beats = [signal.sci | (signal.crc << 32) | (signal.ue.subchannel << 48) for signal in signals]
    assert result.sci_beats == beats


def by_candidate(result, signals):
    """Each LLR packet with the signal of its UE, in the order the packets were sent."""
    sent = {signal.ue.subchannel: signal for signal in signals}
    return [(packet, sent[packet.candidate]) for packet in result.packets]


def test_llr_signs_match_the_sent_bits(round_trip):
    _, result, signals = round_trip
    assert sorted(packet.candidate for packet in result.packets) == [0, 2, 5]
    for packet, signal in by_candidate(result, signals):
        order = 2 * (signal.modulation + 1)
        values = llr_values(packet.beats).reshape(-1, 10, order)
        bits = signal.pssch_coded.reshape(-1, 10, order)
        assert values.shape[0] == 12 * signal.prbs
        assert not values[:, 9].any()
        data = values[:, :9]
        assert np.count_nonzero(data) > 0.95 * data.size
        assert ((data < 0) == (bits[:, :9] == 1))[data != 0].all()


def test_llr_packet_framing(round_trip):
    _, result, signals = round_trip
    for packet, signal in by_candidate(result, signals):
        users = [user for _, _, user in packet.beats]
        lasts = [last for _, last, _ in packet.beats]
        assert len(packet.beats) == 12 * signal.prbs * 10 * 2 * (signal.modulation + 1) // 8
        assert users[0] == 1 | (packet.candidate << 2) | (signal.modulation << 6)
        assert all(user == users[0] & ~1 for user in users[1:])
        assert lasts == [0] * (len(lasts) - 1) + [1]


def test_counters_after_one_subframe(round_trip):
    block, result, _ = round_trip
    assert block.counters[subframe.ADDRESS_SUBFRAMES] == 1
    assert block.counters[subframe.ADDRESS_SCI_OK] == 3
    assert block.counters[subframe.ADDRESS_CFAR_PASSES] == len(result.passes)


def test_shadows_load_only_at_a_subframe_start_after_commit():
    block = subframe.Block()
    block.write(subframe.ADDRESS_CANDIDATES, 0x155)
    block.write(subframe.ADDRESS_SUBFRAME, 7)
    silence = [0] * 7800
    first = block.subframe(silence)
    assert first.registers.candidates == 0 and first.subframe_number == 1

    block.write(subframe.ADDRESS_COMMIT, 1)
    block.write(subframe.ADDRESS_CANDIDATES, 0x001)
    second = block.subframe(silence)
    assert second.registers.candidates == 0x001 and second.subframe_number == 7

    third = block.subframe(silence)
    assert third.registers.candidates == 0x001 and third.subframe_number == 8


def test_buffer_map():
    assert subframe.data_word(12, 1, 74) == 1949
    assert subframe.WP_BASE + 72 == 2024 <= subframe.WORDS
    assert subframe.PSCCH_SCRATCH_BASE + 24 == 2024
    for symbol in range(13):
        for word in range(75):
            antenna0 = subframe.data_word(symbol, 0, word)
            antenna1 = subframe.data_word(symbol, 1, word)
            assert antenna0 % 8 != antenna1 % 8


def test_candidates_inside_a_pssch_fail_cfar(round_trip):
    _, result, _ = round_trip
    assert result.passes == [0, 2, 5]
