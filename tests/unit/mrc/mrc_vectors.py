"""Buffer images and combining jobs with the model's results for tb_slrx_mrc."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from slrx_model import mrc  # noqa: E402

DATA_SYMBOLS = (0, 1, 3, 4, 6, 7, 9, 10, 12)
PRB_COUNTS = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36, 40, 45, 48)


def random_sample(generator, level):
    if level == "full":
        return generator.randint(-32768, 32767), generator.randint(-32768, 32767)
    return int(generator.gauss(0, 3000)), int(generator.gauss(0, 3000))


def random_memory(generator):
    memory = []
    for _ in range(2048):
        level = "full" if generator.random() < 0.15 else "normal"
        word = 0
        for slot in range(8):
            i, q = random_sample(generator, level)
            i = max(-32768, min(32767, i))
            q = max(-32768, min(32767, q))
            word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * slot)
        memory.append(word)
    return memory


def random_job(generator, index):
    pscch = index % 4 == 1
    symbol = DATA_SYMBOLS[index % len(DATA_SYMBOLS)]
    if pscch:
        length = 24
    else:
        length = 12 * generator.choice(PRB_COUNTS)
    if index in (0, 2):
        length = 576
    if index in (6, 7):
        length = 12
    first_prb = generator.randint(0, 50 - length // 12)
    first_subcarrier = 12 * first_prb
    shift = generator.choice([0, 3, 10, 11, 12, 12, 12, 13, 14, 15])
    gains = [generator.randint(0, 65535), generator.randint(8000, 30000)]
    return pscch, symbol, first_subcarrier, length, shift, gains


def main(folder, seed, count):
    generator = random.Random(seed)
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    memory = random_memory(generator)
    write_image(folder / "image_initial.hex", memory)
    lines = []
    for index in range(count):
        pscch, symbol, first_subcarrier, length, shift, gains = random_job(generator, index)
        gain_sum = mrc.run(memory, pscch, symbol, first_subcarrier, length, shift, gains)
        write_image(folder / f"image_{index}.hex", memory)
        lines.append(f"{int(pscch):x} {symbol:x} {first_subcarrier:x} {length:x} {shift:x} "
                     f"{gains[0]:x} {gains[1]:x} {gain_sum:x}")
    (folder / "jobs.txt").write_text("\n".join(lines) + "\n")


def write_image(path, memory):
    path.write_text("\n".join(f"{word:064x}" for word in memory) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]))
