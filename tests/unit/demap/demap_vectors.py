"""Buffer image, demapper jobs and the model's LLR beats for tb_slrx_demap."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from slrx_model import demap  # noqa: E402


def random_memory(generator):
    memory = []
    for _ in range(2048):
        spread = generator.choice([500, 3000, 12000, 40000])
        word = 0
        for slot in range(8):
            i = max(-32768, min(32767, int(generator.gauss(0, spread))))
            q = max(-32768, min(32767, int(generator.gauss(0, spread))))
            word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * slot)
        memory.append(word)
    return memory


def random_job(generator, index):
    modulation = index % 3
    prbs = generator.choice(demap.PRB_COUNTS)
    if index < 3:
        prbs = 48
    elif index < 6:
        prbs = 1
    first_prb = generator.randint(0, 50 - prbs)
    length = 12 * prbs
    n_id = generator.randint(0, 65535)
    subframe_number = generator.randint(0, 9)
    candidate = generator.randint(0, 9)
    llr_shift = generator.choice([0, 3, 5, 6, 6, 7, 8, 9, 12, 15])
    symbol0_weight = generator.choice([0, 3, 8, 8, 11, 15])
    level = generator.choice([200, 2000, 8000, 30000, 120000])
    gain_sums = [generator.randint(0, length * level) for _ in range(9)]
    if index == 7:
        gain_sums[4] = (1 << 32) - 1
    return (12 * first_prb, length, modulation, n_id, subframe_number, candidate, llr_shift,
            symbol0_weight, gain_sums)


def main(folder, seed, count):
    generator = random.Random(seed)
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    memory = random_memory(generator)
    (folder / "image.hex").write_text("\n".join(f"{word:064x}" for word in memory) + "\n")
    jobs = []
    for index in range(count):
        job = random_job(generator, index)
        (first, length, modulation, n_id, subframe_number, candidate, llr_shift, weight,
         gain_sums) = job
        values = demap.llrs(memory, first, length, modulation, n_id, subframe_number, llr_shift,
                            weight, gain_sums)
        stream = demap.beats(values, candidate, modulation)
        lines = [f"{int(last):x}{user:02x}{data:012x}" for data, last, user in stream]
        (folder / f"beats_{index}.hex").write_text("\n".join(lines) + "\n")
        fields = [first, length, modulation, n_id, subframe_number, candidate, llr_shift, weight,
                  len(stream)] + gain_sums
        jobs.append(" ".join(f"{value:x}" for value in fields))
    (folder / "jobs.txt").write_text("\n".join(jobs) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]))
