import pathlib
import random
import sys
from decimal import ROUND_FLOOR, Decimal, getcontext

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from slrx_model.ingress import Ingress, beat_data, sample_field, symbol0_gain  # noqa: E402

getcontext().prec = 80


def exact_gain(p0, p1):
    if p0 == 0:
        return 16384
    value = (Decimal(p1) / Decimal(p0)).sqrt() * 16384 + Decimal("0.5")
    return min(int(value.to_integral_value(rounding=ROUND_FLOOR)), 65535)


def test_gain_is_the_exact_rounding():
    generator = random.Random(7)
    for _ in range(20000):
        p0 = generator.getrandbits(generator.randint(0, 48))
        p1 = generator.getrandbits(generator.randint(0, 48))
        assert symbol0_gain(p0, p1) == exact_gain(p0, p1)


def test_gain_ties_round_up():
    for half in (1, 3, 255, 32767, 65535, 131071):
        assert symbol0_gain(1 << 30, half * half) == min((half + 1) // 2, 65535)
        assert symbol0_gain(1 << 30, half * half - 1) == min((half - 1) // 2, 65535)


def test_gain_bounds():
    assert symbol0_gain(0, 12345) == 16384
    assert symbol0_gain(5, 0) == 0
    assert symbol0_gain(1, 16) == 65535
    assert symbol0_gain(16, 255) == exact_gain(16, 255)


def test_packing_and_powers():
    model = Ingress()
    generator = random.Random(3)
    samples = [[sample_field(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                for _ in range(2)] for _ in range(2 * 600)]
    for index, (ant0, ant1) in enumerate(samples):
        symbol, subcarrier = divmod(index, 600)
        model.beat(beat_data(ant0, ant1), subcarrier == 599, index == 0)
    assert len(model.writes) == 2 * 150
    address, word = model.writes[1]
    assert address == 75
    assert word == sum(samples[slot][1] << (32 * slot) for slot in range(8))
    assert model.symbols_done == [0, 1]
    assert not model.error_beats
    expected = []
    for symbol in range(2):
        for antenna in range(2):
            total = 0
            for subcarrier in range(600):
                field = samples[600 * symbol + subcarrier][antenna]
                i_part = ((field & 0xFFFF) ^ 0x8000) - 0x8000
                q_part = ((field >> 16) ^ 0x8000) - 0x8000
                total += i_part * i_part + q_part * q_part
            expected.append(total)
    assert model.power_reports == [tuple(expected)]
