import numpy as np

GOLD_OFFSET = 1600  # N_C of TS 36.211 clause 7.2


def gold_sequence(c_init, length):
    total = GOLD_OFFSET + length
    x1 = np.zeros(total + 31 + 28, dtype=np.uint8)
    x2 = np.zeros(total + 31 + 28, dtype=np.uint8)
    x1[0] = 1
    for n in range(31):
        x2[n] = (int(c_init) >> n) & 1

    # The shortest feedback tap is 28 steps back, so 28 outputs come at once
    for n in range(0, total, 28):
        x1[n + 31:n + 59] = x1[n + 3:n + 31] ^ x1[n:n + 28]
        x2[n + 31:n + 59] = x2[n + 3:n + 31] ^ x2[n + 2:n + 30] ^ x2[n + 1:n + 29] ^ x2[n:n + 28]

    return (x1[GOLD_OFFSET:total] ^ x2[GOLD_OFFSET:total]).astype(np.uint8)
