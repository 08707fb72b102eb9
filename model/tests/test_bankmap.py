import pytest

from slrx_model import bankmap


def test_buffer_map():
    assert bankmap.check_buffer_map()


def test_every_transform_placement():
    assert bankmap.check_transforms()


def test_a_pscch_transform_over_the_sums_is_caught():
    scratch = set(range(bankmap.PSCCH_SCRATCH_BASE, bankmap.PSCCH_SCRATCH_BASE + 24))
    samples = bankmap.PSCCH_SCRATCH_BASE * 8
    with pytest.raises(AssertionError):
        bankmap.check_transform(24, samples, samples, bankmap.SUMS_BASE + 40, scratch)


def test_passes_spread_over_the_banks():
    for length in (36, 96, 144, 288, 432, 576):
        assert max(bankmap.pass_balance(length)) <= 1.34
