"""Inverse DFT of 12 N points (and 24 for PSCCH), bit-exact to slrx_idft."""

import math

from .fixed import narrow
from .sincos import sincos

SIZES = [12 * n for n in (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30,
                          32, 36, 40, 45, 48)]

WORK_WORDS = 72                  # working plane of the PSSCH
CHUNK = 4                        # samples a read brings to the lanes

# Q15 constants of the butterflies
SQRT3_HALF = 28378               # sin(pi/3)
FIVE_B = 18318                   # (cos(2 pi/5) - cos(4 pi/5)) / 2
FIVE_P = 19261                   # sin(4 pi/5)
FIVE_Q = 11904                   # sin(2 pi/5) - sin(4 pi/5)
FIVE_R = 50425                   # sin(2 pi/5) + sin(4 pi/5)


# PLAN

def plan(length):
    """Radices of the stages in order. The last stage is always radix 4."""
    rest = length // 4
    counts = {}
    for prime in (2, 3, 5):
        counts[prime] = 0
        while rest % prime == 0:
            counts[prime] += 1
            rest //= prime
    if rest != 1 or length % 4:
        raise ValueError(f"unsupported length {length}")
    radices = []
    while counts[2] and counts[3]:
        radices.append(6)
        counts[2] -= 1
        counts[3] -= 1
    radices += [5] * counts[5] + [3] * counts[3]
    while counts[2] >= 2:
        radices.append(4)
        counts[2] -= 2
    if counts[2]:
        radices.append(2)
    return radices + [4]


def _scale_exponent(product):
    exponent = 0
    while 4 ** exponent < product:
        exponent += 1
    return exponent


def stage_shifts(length):
    """Right shift of each stage, so that the running scale stays within 1/sqrt(2) of unitary."""
    shifts = []
    product = 1
    for radix in plan(length):
        shifts.append(_scale_exponent(product * radix) - _scale_exponent(product))
        product *= radix
    return shifts


def total_shift(length):
    """S(M): the output is 2^-S(M) times the unscaled inverse DFT sum."""
    return _scale_exponent(length)


def passes(length):
    """(radix, shift) of every pass."""
    return list(zip(plan(length), stage_shifts(length)))


def array_bases(length, source, destination, work_base):
    """Sample address of every array, from the source to the destination.

    Up to 288 points both intermediate arrays fit the working plane. Above, the arrays alternate
    between the working plane and the destination, counted back from the last pass, so the first
    pass may write the destination. It then works in place when the source is the destination,
    which is safe because the first stage has no twiddles and writes every position back to the
    addresses it read it from.
    """
    count = len(passes(length))
    work_a = 8 * work_base
    work_b = work_a + 8 * ((length + 7) // 8)
    bases = [source]
    for index in range(1, count):
        if 2 * ((length + 7) // 8) <= WORK_WORDS:
            bases.append(work_a if index % 2 else work_b)
        else:
            bases.append(work_a if (count - 1 - index) % 2 == 0 else destination)
    bases.append(destination)
    return bases


# ARITHMETIC

def inverse_length(length):
    return ((1 << 32) + length // 2) // length


def twiddle_angle(exponent, length):
    """16-bit angle of exp(+2 pi j exponent / length)."""
    phase = (exponent * inverse_length(length)) & 0xFFFFFFFF
    return ((phase + (1 << 15)) >> 16) & 0xFFFF


def rotate(sample, exponent, length):
    if exponent == 0:
        return sample
    cos_value, sin_value = sincos(twiddle_angle(exponent, length))
    real, imag = sample
    return (narrow(real * cos_value - imag * sin_value, 15, 16),
            narrow(real * sin_value + imag * cos_value, 15, 16))


def _add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def _sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def _scale(a, factor):
    return (a[0] * factor, a[1] * factor)


def _times_j(a):
    return (-a[1], a[0])


def _three(a, b, c):
    """3-point inverse DFT, results times 2^15."""
    total = _add(b, c)
    difference = _sub(b, c)
    base = _sub(_scale(a, 1 << 15), _scale(total, 1 << 14))
    turn = _times_j(_scale(difference, SQRT3_HALF))
    return [_scale(_add(a, total), 1 << 15), _add(base, turn), _sub(base, turn)]


def butterfly(radix, inputs):
    """Unscaled inverse DFT of `radix` points and the fraction bits of the result."""
    x = inputs
    if radix == 2:
        return [_add(x[0], x[1]), _sub(x[0], x[1])], 0
    if radix == 4:
        sum02 = _add(x[0], x[2])
        dif02 = _sub(x[0], x[2])
        sum13 = _add(x[1], x[3])
        dif13 = _times_j(_sub(x[1], x[3]))
        return [_add(sum02, sum13), _add(dif02, dif13), _sub(sum02, sum13), _sub(dif02, dif13)], 0
    if radix == 3:
        return _three(x[0], x[1], x[2]), 15
    if radix == 5:
        t1 = _add(x[1], x[4])
        t2 = _add(x[2], x[3])
        t3 = _sub(x[1], x[4])
        t4 = _sub(x[2], x[3])
        centre = _sub(_scale(x[0], 1 << 15), _scale(_add(t1, t2), 1 << 13))
        b_term = _scale(_sub(t1, t2), FIVE_B)
        p_term = _scale(_add(t3, t4), FIVE_P)
        odd1 = _times_j(_add(p_term, _scale(t3, FIVE_Q)))
        odd2 = _times_j(_sub(p_term, _scale(t4, FIVE_R)))
        even1 = _add(centre, b_term)
        even2 = _sub(centre, b_term)
        first = _scale(_add(_add(x[0], t1), t2), 1 << 15)
        return [first, _add(even1, odd1), _add(even2, odd2), _sub(even2, odd2), _sub(even1, odd1)], 15
    if radix == 6:
        # prime factor 2 x 3: input n = 3 n1 + 2 n2, output k = 3 k1 + 4 k2 (mod 6)
        pairs = [(x[0], x[3]), (x[2], x[5]), (x[4], x[1])]
        even = _three(*[_add(a, b) for a, b in pairs])
        odd = _three(*[_sub(a, b) for a, b in pairs])
        return [even[0], odd[1], even[2], odd[0], even[1], odd[2]], 15
    raise ValueError(radix)


def stage(values, radix, shift, done, length):
    """One stage: `done` is the product of the radices before it (N_s)."""
    span = length // (done * radix)
    part = length // radix
    result = [None] * length
    for group in range(done):
        for position in range(span):
            inputs = [rotate(values[group * radix * span + q * span + position],
                             (q * group * span) % length, length) for q in range(radix)]
            outputs, fraction = butterfly(radix, inputs)
            for m, value in enumerate(outputs):
                result[m * part + group * span + position] = (narrow(value[0], fraction + shift, 16),
                                                              narrow(value[1], fraction + shift, 16))
    return result


def idft(samples):
    """Bit-exact output of slrx_idft for a list of (I, Q) pairs."""
    length = len(samples)
    values = [(int(i), int(q)) for i, q in samples]
    done = 1
    for radix, shift in passes(length):
        values = stage(values, radix, shift, done, length)
        done *= radix
    return values


# ACCESS PATTERN AND CYCLES

def stage_geometry(length):
    """Per pass: radix, span S, groups N_s and the number of read chunks."""
    rows = []
    done = 1
    for radix, _ in passes(length):
        span = length // (done * radix)
        if span == 1:
            chunks = length // radix
        else:
            chunks = radix * (length // radix) // CHUNK
        rows.append((radix, span, done, chunks))
        done *= radix
    return rows


def read_words(length, source, destination, work_base):
    """Word addresses of the reads of each pass, in issue order."""
    bases = array_bases(length, source, destination, work_base)
    result = []
    for index, (radix, span, done, _) in enumerate(stage_geometry(length)):
        base = bases[index]
        words = []
        if span == 1:
            for group in range(length // 4):
                address = base + 4 * group
                words += sorted({address >> 3, (address + 3) >> 3})
        else:
            positions = length // radix
            for first in range(0, positions, CHUNK):
                group, offset = divmod(first, span)
                for q in range(radix):
                    address = base + group * radix * span + q * span + offset
                    words += sorted({address >> 3, (address + 3) >> 3})
        result.append(words)
    return result


PASS_OVERHEAD = 45               # bound a pass: setup, read latency, lanes, butterflies, last words


def chunk_cycles(length, lanes):
    """Cycles the reads of all passes take at one chunk a cycle (two at LANES = 1)."""
    per_chunk = 2 if lanes == 1 else 1
    return per_chunk * sum(chunks for _, _, _, chunks in stage_geometry(length))


def cycle_bound(length, lanes):
    """Most cycles from start to busy falling for an allocation at a multiple of 4 samples."""
    return chunk_cycles(length, lanes) + 1 + PASS_OVERHEAD * len(passes(length))


def check_access(length, source, destination, work_base):
    """Every array lies in its own words, and the passes read exactly the words they own."""
    bases = array_bases(length, source, destination, work_base)
    words = [set(range(base >> 3, (base + length + 7) >> 3)) for base in bases]
    for index, read in enumerate(read_words(length, source, destination, work_base)):
        if not set(read) <= words[index]:
            raise AssertionError(f"{length}: pass {index} reads outside its array")
        in_place = index == 0 and bases[0] == bases[1]
        if words[index] & words[index + 1] and not in_place:
            raise AssertionError(f"{length}: pass {index} reads and writes overlapping arrays")
    work = set(range(work_base, work_base + WORK_WORDS))
    for base, owned in zip(bases[1:-1], words[1:-1]):
        if base != destination and not owned <= work:
            raise AssertionError(f"{length}: an intermediate array leaves the working plane")
    return True


def report():
    import numpy as np

    rng = np.random.default_rng(7)
    print("length  stages              S(M)  rms error  max error")
    worst = 0.0
    for length in sorted(set(SIZES + [24])):
        amplitude = 3000
        real = rng.integers(-amplitude, amplitude + 1, length)
        imag = rng.integers(-amplitude, amplitude + 1, length)
        output = idft(list(zip(real.tolist(), imag.tolist())))
        exact = np.fft.ifft(real + 1j * imag) * length / 2 ** total_shift(length)
        error = np.abs(np.array([complex(*value) for value in output]) - exact)
        rms = math.sqrt(float(np.mean(error ** 2)))
        worst = max(worst, rms)
        check_access(length, 8 * 1000 + 4, 8 * 1000 + 4, 1952)
        stages = " ".join(str(radix) for radix, _ in passes(length))
        print(f"{length:6d}  {stages:18s}  {total_shift(length):4d}  {rms:9.3f}  {error.max():9.3f}")
    if worst > 2.0:
        raise SystemExit("inverse DFT error above 2 LSB rms")


if __name__ == "__main__":
    report()
