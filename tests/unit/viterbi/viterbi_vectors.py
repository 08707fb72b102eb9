"""Writes the command file of the SCI decoder bench from the model.

Commands, one a line, numbers in hex:
  W address word        preload a buffer word
  A candidate column first shift abort
                        ACCUMULATE job; a nonzero `abort` aborts it after that many
                        cycles, and the job is then run again
  D candidate abort     DECODE job, likewise, followed by its R and C lines
  N job                 a reserved job value, which must end at once
  S address word        expected buffer word after the last job
  R row decisions       expected survivor row of the last DECODE
  C passed sci n_id     expected result of the last DECODE
  E                     end
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from slrx_model import tx, viterbi  # noqa: E402
from slrx_model.fixed import saturate  # noqa: E402

SUM_REGION = range(viterbi.SUMS_BASE, viterbi.SUMS_BASE + 45)


def column_words(scrambled, column, amplitude, noise, random):
    """Three words of 24 received QPSK samples of one column, as the 24-point IDFT leaves them."""
    words = [0, 0, 0]
    for k in range(24):
        parts = []
        for bit in range(2):
            value = amplitude * (1 - 2 * int(scrambled[(column * 24 + k) * 2 + bit]))
            value += random.normal(0, noise) if noise else 0
            parts.append(int(saturate(int(np.floor(value + 0.5)), 16)) & 0xFFFF)
        words[k // 8] |= (parts[0] | (parts[1] << 16)) << (32 * (k % 8))
    return words


def transmitted(sci):
    coded, crc = tx.pscch_coded_bits(sci)
    return tx.channel_interleave(coded, 2) ^ viterbi.PSCCH_SCRAMBLING, crc


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random = np.random.default_rng(arguments.seed)
    lines = []
    memory = [0] * 2048

    def preload(address, word):
        memory[address] = word
        lines.append(f"W {address:x} {word:064x}")

    def expect_sums():
        for address in SUM_REGION:
            lines.append(f"S {address:x} {memory[address]:064x}")

    # Stale sums from an earlier subframe, which the first column must clear
    for address in SUM_REGION:
        preload(address, int.from_bytes(random.bytes(32), "little"))

    # CANDIDATES
    # (candidate, amplitude, noise): clean, noisy, saturating, noise alone
    cases = [(0, 300, 0), (1, 500, 350), (2, 20000, 2000), (3, 900, 0), (4, 0, 3000),
             (5, 700, 600), (6, 32767, 0), (7, 200, 150), (8, 1200, 900), (9, 400, 60)]
    shift = int(random.integers(2, 6))
    signals = {}
    for candidate, amplitude, noise in cases:
        sci = int(random.integers(0, 1 << 32)) & ~0xFF
        scrambled, crc = transmitted(sci)
        signals[candidate] = (scrambled, amplitude, noise)

    # ACCUMULATE, COLUMN BY COLUMN AS THE SEQUENCER ORDERS THEM
    abort_jobs = {(3, 0), (5, 4), (8, 8)}
    for column in range(9):
        for candidate, _, _ in cases:
            scrambled, amplitude, noise = signals[candidate]
            words = column_words(scrambled, column, amplitude, noise, random)
            for index, word in enumerate(words):
                preload(viterbi.SAMPLE_BASE + index, word)
            abort = int(random.integers(1, 13)) if (candidate, column) in abort_jobs else 0
            job_shift = shift if candidate != 6 else 0
            lines.append(f"A {candidate:x} {column:x} {int(column == 0):x} {job_shift:x} {abort:x}")
            viterbi.accumulate(memory, candidate, column, column == 0, job_shift)
            expect_sums()

    # A reserved job value does nothing, nor does the gap column
    lines.append("N 2")
    expect_sums()
    lines.append(f"A 2 9 0 {shift:x} 0")
    viterbi.accumulate(memory, 2, 9, False, shift)
    expect_sums()

    # DECODE
    abort_decodes = {1: 40, 6: 200, 9: 300}
    for candidate, _, _ in cases:
        result = viterbi.decode_sums(viterbi.read_sums(memory, candidate))
        lines.append(f"D {candidate:x} {abort_decodes.get(candidate, 0):x}")
        for row, decisions in enumerate(result["rows"]):
            lines.append(f"R {row:x} {decisions:016x}")
        lines.append(f"C {int(result['passed']):x} {result['sci']:08x} {result['n_id']:04x}")
    lines.append("E")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
