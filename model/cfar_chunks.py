"""OS-CFAR ratio E(n*) / OS of PSSCH chunks, noise-only candidates and PSCCHs.

Random scenes of the transmitter and channel models, 4 to 38 dB SNR, go
through the cyclic-shift test of the model. For every SNR the script prints,
for the 24-subcarrier PSSCH chunks and for the noise-only candidates, the
fraction with E(n*) / OS above 4 at rank 5, the largest ratio and the
fraction that pass at rank 5 and scale 8.0, and for the PSCCHs the fraction
that pass and the smallest ratio. It then counts how often a 48-PRB PSSCH on
candidate 0 at 14 dB SNR has a chunk that passes at that setting, so that
the PSCCH estimates of that candidate overwrite two of its PRBs of DMRS. The
seed is fixed, so every run gives the same figures.

Run from the top of the repository: python3 model/cfar_chunks.py
"""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from slrx_model import cfar, channel, chest, dmrs, tx  # noqa: E402

SNRS = tuple(range(4, 39, 2))
RANK = 5
SCALE = 0x80                          # 8.0 in Q4.4
SEED = 21
POOL = tx.Pool()
CANDIDATES = POOL.subchannels
WORDS = 2048


def candidate_first(candidate):
    return 12 * (POOL.first_prb + candidate * POOL.subchannel_size)


def random_ues(random):
    """One to four UEs on disjoint subchannels, each PSCCH on its first subchannel."""
    ues = []
    free = list(range(CANDIDATES))
    for _ in range(random.integers(1, 5)):
        if not free:
            break
        start = int(random.choice(free))
        room = 1
        while start + room in free:
            room += 1
        length = int(random.integers(1, room + 1))
        for subchannel in range(start, start + length):
            free.remove(subchannel)
        ues.append(tx.Ue(subchannel=start, length=length, mcs=int(random.integers(0, 29)),
                         cyclic_shift=int(random.integers(0, 4)),
                         priority=int(random.integers(0, 8)),
                         reservation=int(random.integers(0, 16)),
                         time_gap=int(random.integers(0, 16)),
                         power_db=float(random.uniform(-3, 3)),
                         seed=int(random.integers(0, 1 << 30))))
    return ues


def classify(signals):
    """Candidate -> 'pscch', 'pssch' (its 24 subcarriers inside a PSSCH) or 'noise'."""
    kinds = {}
    for candidate in range(CANDIDATES):
        first = candidate_first(candidate)
        kind = "noise"
        for signal in signals:
            if signal.ue.subchannel == candidate:
                kind = "pscch"
            elif (signal.first_subcarrier <= first
                  and first + 24 <= signal.first_subcarrier + 12 * signal.prbs):
                kind = "pssch"
            elif (first < signal.first_subcarrier + 12 * signal.prbs
                  and signal.first_subcarrier < first + 24):
                kind = "partial"
        kinds[candidate] = kind
    return kinds


def test_candidates(ues, snr_db, subframe_number, channel_seed):
    """E(n*) / OS at rank 5 and the outcome at scale 8.0 of every candidate, with the kinds."""
    grid, signals = tx.transmit(ues, POOL, subframe_number)
    fading = channel.Channel(snr_db=snr_db, seed=channel_seed)
    received, _ = channel.receive(grid, fading)
    real, imag = channel.quantize(received, fading)

    memory = [0] * WORDS
    for symbol in (2, 5):
        for antenna in range(2):
            chest.write_samples(memory, chest.sample_address(symbol, antenna, 0),
                                [int(v) for v in real[antenna, symbol]],
                                [int(v) for v in imag[antenna, symbol]])

    outcomes = []
    for candidate in range(CANDIDATES):
        outcomes.append(candidate_test(memory, candidate))
    return outcomes, classify(signals)


def candidate_test(memory, candidate):
    """PSCCH_TEST of one candidate as the model runs it, with its order statistic kept."""
    r_real, r_imag = dmrs.pscch_reference(0)
    rows = []
    for symbol in (2, 5):
        for antenna in range(2):
            address = chest.sample_address(symbol, antenna, candidate_first(candidate))
            y_real, y_imag = chest.read_samples(memory, address, dmrs.PSCCH_LENGTH)
            rows.append(chest.ls_products(y_real, y_imag, r_real, r_imag))
    energy = cfar.delay_profile(rows)
    passed, shift, statistic = cfar.os_cfar(energy, RANK, SCALE)
    ratio = energy[3 * shift] / statistic if statistic else float("inf")
    return ratio, passed


def random_scene(job):
    snr_db, seed = job
    random = np.random.default_rng(seed)
    ues = random_ues(random)
    outcomes, kinds = test_candidates(ues, snr_db, int(random.integers(0, 10)),
                                      int(random.integers(0, 1 << 30)))
    return snr_db, [(kinds[c], ratio, passed) for c, (ratio, passed) in enumerate(outcomes)]


def wide_pssch_scene(seed):
    """One UE on candidate 0 with a 48-PRB PSSCH at 14 dB SNR."""
    random = np.random.default_rng(seed)
    ue = tx.Ue(subchannel=0, length=10, mcs=int(random.integers(0, 29)),
               cyclic_shift=int(random.integers(0, 4)), priority=int(random.integers(0, 8)),
               reservation=int(random.integers(0, 16)), time_gap=int(random.integers(0, 16)),
               seed=int(random.integers(0, 1 << 30)))
    outcomes, _ = test_candidates([ue], 14.0, int(random.integers(0, 10)),
                                  int(random.integers(0, 1 << 30)))
    chunks = outcomes[1:]
    return max(ratio for ratio, _ in chunks), sum(passed for _, passed in chunks)


def percent(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenes", type=int, default=1000, help="random scenes per SNR")
    parser.add_argument("--wide", type=int, default=10000, help="48-PRB scenes at 14 dB")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()

    seeds = np.random.SeedSequence(SEED)
    scene_seeds, wide_seeds = seeds.spawn(2)
    jobs = [(snr, int(s.generate_state(1)[0]))
            for snr, row in zip(SNRS, scene_seeds.spawn(len(SNRS)))
            for s in row.spawn(arguments.scenes)]
    wide_jobs = [int(s.generate_state(1)[0]) for s in wide_seeds.spawn(arguments.wide)]

    with multiprocessing.Pool(arguments.processes) as workers:
        scenes = workers.map(random_scene, jobs, chunksize=8)
        wide = workers.map(wide_pssch_scene, wide_jobs, chunksize=8)

    print(f"rank {RANK}, scale {SCALE / 16:.1f}, seed {SEED}, "
          f"{arguments.scenes} random scenes per SNR, channel model defaults")
    print(f"{'SNR':>4} {'PSSCH chunks':>12} {'>4 %':>6} {'pass %':>7} {'largest':>8}"
          f" {'noise':>6} {'>4 %':>6} {'pass %':>7} {'largest':>8}"
          f" {'PSCCH':>6} {'pass %':>7} {'smallest':>9}")
    totals = {"pssch": [0, 0, 0, 0.0], "noise": [0, 0, 0, 0.0]}
    pscch_totals = [0, 0]
    for snr in SNRS:
        counts = {"pssch": [0, 0, 0, 0.0], "noise": [0, 0, 0, 0.0]}
        pscch = [0, 0, float("inf")]
        for scene_snr, candidates in scenes:
            if scene_snr != snr:
                continue
            for kind, ratio, passed in candidates:
                if kind in counts:
                    row = counts[kind]
                    row[0] += 1
                    row[1] += ratio > 4
                    row[2] += passed
                    row[3] = max(row[3], ratio)
                elif kind == "pscch":
                    pscch[0] += 1
                    pscch[1] += passed
                    pscch[2] = min(pscch[2], ratio)
        pscch_totals[0] += pscch[0]
        pscch_totals[1] += pscch[1]
        line = f"{snr:>4}"
        for kind in ("pssch", "noise"):
            number, above, passes, largest = counts[kind]
            line += (f" {number:>{12 if kind == 'pssch' else 6}} {percent(above, number):6.2f}"
                     f" {percent(passes, number):7.2f} {largest:8.1f}")
            total = totals[kind]
            total[0] += number
            total[1] += above
            total[2] += passes
            total[3] = max(total[3], largest)
        line += f" {pscch[0]:>6} {percent(pscch[1], pscch[0]):7.2f} {pscch[2]:9.1f}"
        print(line)
    line = " all"
    for kind in ("pssch", "noise"):
        number, above, passes, largest = totals[kind]
        line += (f" {number:>{12 if kind == 'pssch' else 6}} {percent(above, number):6.2f}"
                 f" {percent(passes, number):7.2f} {largest:8.1f}")
    print(line)
    for kind, name in (("pssch", "PSSCH chunks"), ("noise", "noise-only candidates")):
        number, above, passes, _ = totals[kind]
        print(f"{name}: {above} of {number} above 4, {passes} pass")
    print(f"PSCCHs: {pscch_totals[1]} of {pscch_totals[0]} pass")

    losing = sum(1 for _, passes in wide if passes)
    several = sum(1 for _, passes in wide if passes > 1)
    print(f"48-PRB PSSCH on candidate 0 at 14 dB: {len(wide)} scenes, "
          f"{losing} ({percent(losing, len(wide)):.2f}%) with a chunk that passes "
          f"({several} with more than one), "
          f"largest chunk ratio {max(ratio for ratio, _ in wide):.1f}")


if __name__ == "__main__":
    main()
