"""Writes c_init values and the first 1,008 bits of their Gold sequences for the generator bench."""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from slrx_model.gold import gold_sequence  # noqa: E402

LENGTH = 1008                          # a whole number of outputs for 1, 8 and 28 a cycle


def main():
    random = np.random.default_rng(4)
    values = [510, 0, (1 << 31) - 1, 0x1234 * 2 ** 14 + 7 * 2 ** 9 + 510]
    values += [int(v) for v in random.integers(0, 1 << 31, 4)]
    lines = []
    for c_init in values:
        bits = gold_sequence(c_init, LENGTH)
        word = sum(int(bit) << n for n, bit in enumerate(bits))
        lines.append(f"{c_init:08x} {word:0{LENGTH // 4}x}")
    pathlib.Path(sys.argv[1]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
