"""Write full-scale butterfly cases for tb_slrx_idft_butterfly from the inverse DFT model."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from slrx_model.fixed import narrow  # noqa: E402
from slrx_model.idft import butterfly  # noqa: E402

EXTREMES = (-32768, -32767, -1, 0, 1, 32766, 32767)


def pack(sample):
    return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)


def value(rng, corner):
    if corner:
        return rng.choice(EXTREMES)
    return rng.randint(-32768, 32767)


def case(rng, radix, shift, corner):
    inputs = [(value(rng, corner), value(rng, corner)) for _ in range(6)]
    groups = [(0, radix)] if radix > 3 else [(0, radix), (3, radix)]
    outputs = [None] * 6
    for first, size in groups:
        results, fraction = butterfly(size, inputs[first:first + size])
        for m, (real, imag) in enumerate(results):
            outputs[first + m] = (narrow(real, fraction + shift, 16), narrow(imag, fraction + shift, 16))
    mask = sum(1 << i for i, out in enumerate(outputs) if out is not None)
    words = [f"{radix:x}", f"{shift:x}", f"{mask:02x}"]
    words += [f"{pack(sample):08x}" for sample in inputs]
    words += [f"{pack(out) if out is not None else 0:08x}" for out in outputs]
    return " ".join(words)


def main(path):
    rng = random.Random(11)
    lines = []
    for radix in (2, 3, 4, 5, 6):
        for shift in (0, 1, 2):
            for number in range(400):
                lines.append(case(rng, radix, shift, number % 2 == 1))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
