import math

from . import idft

WORDS = 2048
BANKS = 8
WORDS_PER_SYMBOL = 75
RECEIVED_SYMBOLS = 13
SUBCARRIERS = 600
WP_BASE = 1952
WP_WORDS = 72
SUMS_BASE = 1952
SUMS_WORDS = 45
PSCCH_SCRATCH_BASE = 2000
PSCCH_SCRATCH_WORDS = 24
PSCCH_WORK_BASE = 2003
DATA_SYMBOLS = (0, 1, 3, 4, 6, 7, 9, 10, 12)


def bank(word):
    return word % BANKS


def data_word(symbol, antenna, word):
    return (2 * symbol + antenna) * WORDS_PER_SYMBOL + word


def check_buffer_map():
    """Regions of the buffer map fit the 2,048 words and keep their stated distances."""
    last_data = data_word(RECEIVED_SYMBOLS - 1, 1, WORDS_PER_SYMBOL - 1)
    assert last_data < WP_BASE, "the subframe runs into the working plane"
    assert WP_BASE + WP_WORDS <= WORDS
    assert WP_BASE <= SUMS_BASE and SUMS_BASE + SUMS_WORDS <= PSCCH_SCRATCH_BASE
    assert PSCCH_SCRATCH_BASE + PSCCH_SCRATCH_WORDS <= WP_BASE + WP_WORDS
    for symbol in range(RECEIVED_SYMBOLS):
        for word in range(WORDS_PER_SYMBOL):
            antenna0 = data_word(symbol, 0, word)
            assert bank(antenna0) != bank(data_word(symbol, 1, word)), "antennas share a bank"
            if word:
                assert bank(antenna0) == (bank(antenna0 - 1) + 1) % BANKS
    return True


def array_words(length, base):
    return set(range(base // 8, (base + length + 7) // 8))


def check_transform(length, source, destination, work_base, allowed):
    """The transform's arrays stay in their own words and inside the allowed words."""
    idft.check_access(length, source, destination, work_base)
    for base in idft.array_bases(length, source, destination, work_base):
        outside = array_words(length, base) - allowed
        assert not outside, f"{length} points at {source}: array words {sorted(outside)[:4]}"


def pssch_placements():
    """Every PSSCH the sequencer can transform: sizes, starts on four subcarriers, data symbols."""
    for length in idft.SIZES:
        for first in range(0, SUBCARRIERS - length + 1, 4):
            for symbol in DATA_SYMBOLS:
                yield length, data_word(symbol, 0, 0) * 8 + first


def check_transforms():
    working_plane = set(range(WP_BASE, WP_BASE + WP_WORDS))
    for length, address in pssch_placements():
        check_transform(length, address, address, WP_BASE,
                        working_plane | array_words(length, address))

    # The PSCCH transform keeps off the rate-recovery sums
    scratch = set(range(PSCCH_SCRATCH_BASE, PSCCH_SCRATCH_BASE + PSCCH_SCRATCH_WORDS))
    samples = PSCCH_SCRATCH_BASE * 8
    check_transform(24, samples, samples, PSCCH_WORK_BASE, scratch)
    return True


def pass_balance(length):
    """Per pass, the largest share of its read words in one bank against an even eighth."""
    shares = []
    for words in idft.read_words(length, 0, 0, WP_BASE):
        counts = [0] * BANKS
        for word in words:
            counts[bank(word)] += 1
        shares.append(max(counts) / math.ceil(len(words) / BANKS))
    return shares


def report():
    check_buffer_map()
    check_transforms()
    print("buffer map and every PSSCH and PSCCH transform placement check out")
    print("length  passes  worst bank load of a pass against an even share")
    for length in sorted(set(idft.SIZES + [24])):
        shares = pass_balance(length)
        print(f"{length:6d}  {len(shares):6d}  {max(shares):5.2f}")


if __name__ == "__main__":
    report()
