import pytest

from slrx_model import channel, subframe, tx

POOL = tx.Pool()


def run(ues, fading, subframe_number=3):
    grid, signals = tx.transmit(ues, POOL, subframe_number)
    received, _ = channel.receive(grid, fading)
    beats = channel.fft_beats(*channel.quantize(received, fading))
    block = subframe.Block()
    settings = subframe.Registers(candidates=0x3FF, subframe_number=subframe_number)
    for address, value in settings.words().items():
        block.write(address, value)
    block.write(subframe.ADDRESS_COMMIT, 1)
    return block, block.subframe(beats), signals


def prb_range(result, candidate):
    first, length, _ = result.pssch[candidate]
    return first // 12, (first + length) // 12 - 1


# The example of the specification: UE A on subchannels 0 to 5 (PSSCH PRBs 2 to 28)
# and UE B, 6 dB stronger, on subchannels 4 to 9 (PSSCH PRBs 22 to 48).
@pytest.fixture(scope="module")
def overlapping():
    ues = [tx.Ue(subchannel=0, length=6, mcs=8, cyclic_shift=1, power_db=-6, seed=51),
           tx.Ue(subchannel=4, length=6, mcs=14, cyclic_shift=2, seed=52)]
    return run(ues, channel.Channel(snr_db=32, seed=53))


def test_overlap_keeps_the_stronger_pssch(overlapping):
    block, result, signals = overlapping
    assert result.passes == [0, 4]
    assert result.strength[4] > result.strength[0]
    assert prb_range(result, 0) == (2, 28)
    assert prb_range(result, 4) == (22, 48)
    assert [packet.candidate for packet in result.packets] == [4, 0]
    assert result.overlaps == [0]
    assert block.counters[subframe.ADDRESS_PSSCH_OVERLAPS] == 1


def test_overlap_sends_the_one_beat_packet(overlapping):
    _, result, signals = overlapping
    stronger, left_out = result.packets
    modulation = result.pssch[0][2]
    assert left_out.beats == [(0, 1, 0b11 | (0 << 2) | (modulation << 6))]
    assert len(stronger.beats) == 12 * 27 * 10 * 2 * (result.pssch[4][2] + 1) // 8
    assert stronger.beats[-1][1] == 1 and stronger.beats[0][2] & 0b11 == 0b01


def test_sci_beats_stay_in_candidate_order(overlapping):
    _, result, signals = overlapping
    beats = [signal.sci | (signal.crc << 32) | (signal.ue.subchannel << 48) for signal in signals]
    assert result.sci_beats == beats


def test_separate_psschs_both_go_out_stronger_first():
    ues = [tx.Ue(subchannel=0, length=4, mcs=5, cyclic_shift=0, power_db=-4, seed=61),
           tx.Ue(subchannel=5, length=5, mcs=12, cyclic_shift=3, seed=62)]
    block, result, _ = run(ues, channel.Channel(snr_db=32, seed=63))
    assert result.passes == [0, 5]
    assert result.strength[5] > result.strength[0]
    assert [packet.candidate for packet in result.packets] == [5, 0]
    assert result.overlaps == []
    assert all(len(packet.beats) > 1 for packet in result.packets)
    assert block.counters[subframe.ADDRESS_PSSCH_OVERLAPS] == 0


def test_equal_strength_takes_the_lower_candidate_first():
    # A flat, constant channel without noise gives both PSCCHs the same DMRS samples.
    ues = [tx.Ue(subchannel=6, length=2, mcs=7, cyclic_shift=2, seed=71),
           tx.Ue(subchannel=1, length=2, mcs=9, cyclic_shift=2, seed=72)]
    fading = channel.Channel(snr_db=300, taps=1, max_delay=0, doppler_hz=0, seed=73)
    _, result, _ = run(ues, fading)
    assert result.passes == [1, 6]
    assert result.strength[1] == result.strength[6]
    assert [packet.candidate for packet in result.packets] == [1, 6]


def test_order_rule():
    strength = {3: 500, 1: 500, 7: 900, 0: 20}
    assert subframe.pssch_order([0, 1, 3, 7], strength) == [7, 1, 3, 0]
