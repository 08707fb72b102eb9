from .fixed import narrow

PROFILE_BINS = 12
REFERENCE_CELLS = 9
PROFILE_SHIFT = 18               # C narrowed from the full sum to 16 bits
ENERGY_BITS = 32
SCALE_FRACTION = 4               # cfar_scale is unsigned Q4.4

# exp(j 2 pi k / 12) in Q1.15, with +1 and -1 exact (17-bit operands)
TWIDDLE_COS = (32768, 28378, 16384, 0, -16384, -28378, -32768, -28378, -16384, 0, 16384, 28378)
TWIDDLE_SIN = (0, 16384, 28378, 32768, 28378, 16384, 0, -16384, -28378, -32768, -28378, -16384)


def conjugate_product(y_real, y_imag, r_real, r_imag):
    """Full-width y * conj(r), as computed by one lane."""
    return y_real * r_real + y_imag * r_imag, y_imag * r_real - y_real * r_imag


def fold(p_real, p_imag):
    """q(m) = p(m) + p(m + 12), rounded back to 16 bits."""
    q_real = [narrow(p_real[m] + p_real[m + 12], 1, 16) for m in range(12)]
    q_imag = [narrow(p_imag[m] + p_imag[m + 12], 1, 16) for m in range(12)]
    return q_real, q_imag


def profile_energies(q_real, q_imag):
    """|C(n)|^2 of one DMRS symbol and antenna, n = 0 to 11."""
    energies = [0] * PROFILE_BINS
    for n in range(6):
        sums = [[0, 0], [0, 0]]                  # even and odd m
        for m in range(12):
            k = (n * m) % 12
            re, im = conjugate_product(q_real[m], q_imag[m], TWIDDLE_COS[k], TWIDDLE_SIN[k])
            sums[m & 1][0] += re
            sums[m & 1][1] += im
        for bin_index, sign in ((n, 1), (n + 6, -1)):
            c_real = narrow(sums[0][0] + sign * sums[1][0], PROFILE_SHIFT, 16)
            c_imag = narrow(sums[0][1] + sign * sums[1][1], PROFILE_SHIFT, 16)
            energies[bin_index] = c_real * c_real + c_imag * c_imag
    return energies


def delay_profile(rows):
    """E(n) over the four (symbol, antenna) rows of p values, saturated to 32 bits."""
    limit = (1 << ENERGY_BITS) - 1
    energy = [0] * PROFILE_BINS
    for p_real, p_imag in rows:
        squares = profile_energies(*fold(p_real, p_imag))
        energy = [min(e + s, limit) for e, s in zip(energy, squares)]
    return energy


def insertion_sort(values):
    """Linear array of cells, smallest first: each new value enters at its place and the
    cells above it move up by one."""
    cells = []
    for value in values:
        place = 0
        while place < len(cells) and cells[place] <= value:
            place += 1
        cells.insert(place, value)
    return cells


def os_cfar(energy, rank, scale):
    """Best cyclic shift index and the test: 16 E(n*) > OS * scale."""
    test_bin = max((0, 3, 6, 9), key=lambda n: (energy[n], -n))
    guard = {(test_bin - 1) % 12, test_bin, (test_bin + 1) % 12}
    cells = insertion_sort([energy[n] for n in range(PROFILE_BINS) if n not in guard])
    order = min(max(rank, 1), REFERENCE_CELLS)
    statistic = cells[order - 1]
    passed = (energy[test_bin] << SCALE_FRACTION) > statistic * scale
    return passed, test_bin // 3, statistic
