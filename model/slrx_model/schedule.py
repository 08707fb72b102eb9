import argparse
import math
from dataclasses import dataclass

SYMBOL_SPACING = 1200                # minimum, first beat to first beat
SUBCARRIERS = 600
BOUND = 17000
DATA_SYMBOLS = 9
PSCCH_LENGTH = 24
JOB_OVERHEAD = 3                     # sequencer cycles from one job's busy falling to the next start
OUTPUT_LATENCY = 4                   # LLR beat from the demapper's output register to the port


# UNIT CYCLE COUNTS

def radices(length):
    stages = []
    while length % 4 == 0:
        stages.append(4)
        length //= 4
    for radix in (2, 3, 5):
        while length % radix == 0:
            stages.append(radix)
            length //= radix
    assert length == 1
    return stages


def idft_cycles(length, lanes):
    rate = 2 * lanes
    drain = 14                       # read latency, butterfly and twiddle pipeline, write
    return sum(math.ceil(length / rate) + drain for _ in radices(length))


def mrc_cycles(length, lanes):
    return math.ceil(length / lanes) + 16


def pscch_test_cycles(lanes):
    correlations = 4 * 2 * 2 * PSCCH_LENGTH      # shifts, DMRS symbols, antennas
    return math.ceil(correlations / lanes) + PSCCH_LENGTH + PSCCH_LENGTH + 24


def pscch_estimate_cycles(lanes):
    return math.ceil(PSCCH_LENGTH / lanes) + 20


def pssch_estimate_cycles(length, lanes):
    return math.ceil(4 * length / lanes) + 40


def accumulate_cycles():
    return 2 * PSCCH_LENGTH + 12


def decode_cycles():
    return 3 * 48 + 48 + 16 + 20     # three passes, traceback, CRC, SCI beat


def demap_cycles(length, modulation_order):
    return length * 10 * modulation_order // 8 + 12


def agc_cycles():
    return 40


# WORKLOADS

@dataclass
class Case:
    name: str
    candidates: int                  # enabled
    passing: int                     # passing CFAR, all with a passing SCI
    pssch_length: int                # subcarriers of each PSSCH
    modulation_order: int


WORKLOAD = Case("workload: 10 candidates, one 48-PRB 64QAM PSSCH", 10, 1, 576, 6)
HEAVIEST = Case("heaviest decode: ten 3-PRB 64QAM PSSCHs", 10, 10, 36, 6)


def job(cycles):
    return cycles + JOB_OVERHEAD


def pscch_column(lanes):
    return (job(mrc_cycles(PSCCH_LENGTH, lanes)) + job(idft_cycles(PSCCH_LENGTH, lanes))
            + job(accumulate_cycles()))


def phase_cycles(case, lanes, phase):
    """PSCCH work started by symbol 5, 8, 11 or 12."""
    columns = (4, 2, 2, 1)[phase]
    cycles = 0
    if phase == 0:
        cycles += case.candidates * job(pscch_test_cycles(lanes))
        cycles += case.passing * 2 * job(pscch_estimate_cycles(lanes))
    elif phase < 3:
        cycles += case.passing * job(pscch_estimate_cycles(lanes))
    cycles += case.passing * columns * pscch_column(lanes)
    return cycles


def pssch_rows(case, lanes):
    length = case.pssch_length
    estimate = job(pssch_estimate_cycles(length, lanes))
    combine = job(mrc_cycles(length, lanes))
    transform = job(idft_cycles(length, lanes))
    steps = combine + (DATA_SYMBOLS - 1) * max(combine, transform) + transform
    stream = job(demap_cycles(length, case.modulation_order))
    return estimate, steps, stream


def budget(case, lanes, spacing=SYMBOL_SPACING):
    """Rows of the budget from the last beat of symbol 12 to the last LLR beat."""
    symbol_end = {k: k * spacing + SUBCARRIERS + 3 for k in range(13)}

    # PSCCH phases wait for their symbol
    time = 0
    for phase, symbol in enumerate((5, 8, 11)):
        time = max(time, symbol_end[symbol]) + phase_cycles(case, lanes, phase)
    last_beat = symbol_end[12] - 3
    carried = max(0, time - symbol_end[12])

    rows = [("PSCCH work carried past symbol 12", carried),
            ("symbol 12 of each passing candidate", 3 + phase_cycles(case, lanes, 3)),
            ("SCI decodes", case.passing * job(decode_cycles()))]
    estimate, steps, stream = pssch_rows(case, lanes)
    rows += [("PSSCH estimates, four DMRS symbols", case.passing * estimate),
             ("PSSCH combining beside the inverse DFT", case.passing * steps),
             ("LLR stream", case.passing * stream),
             ("output register", OUTPUT_LATENCY)]
    return rows, last_beat


def phase_load(case, lanes, spacing=SYMBOL_SPACING):
    """PSCCH work of symbols 5, 8 and 11 against the time to the next DMRS symbol."""
    return [(symbol, phase_cycles(case, lanes, phase), 3 * spacing)
            for phase, symbol in enumerate((5, 8, 11))]


def report(lanes_values=(1, 2, 3)):
    lines = []
    for case in (WORKLOAD, HEAVIEST):
        lines.append(case.name)
        header = f"  {'step':44s}" + "".join(f"{'LANES=' + str(lanes):>11s}" for lanes in lanes_values)
        lines.append(header)
        tables = [budget(case, lanes)[0] for lanes in lanes_values]
        for index, (label, _) in enumerate(tables[0]):
            lines.append(f"  {label:44s}" + "".join(f"{table[index][1]:>11,d}" for table in tables))
        totals = [sum(cycles for _, cycles in table) for table in tables]
        lines.append(f"  {'total after symbol 12, against ' + format(BOUND, ',d'):44s}"
                     + "".join(f"{total:>11,d}" for total in totals))
        for symbol in (5, 8, 11):
            loads = [dict((s, (w, a)) for s, w, a in phase_load(case, lanes))[symbol]
                     for lanes in lanes_values]
            label = f"PSCCH work after symbol {symbol} (of {loads[0][1]:,d})"
            lines.append(f"  {label:44s}" + "".join(f"{work:>11,d}" for work, _ in loads))
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cycle budget of the subframe schedule")
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3])
    arguments = parser.parse_args()
    print(report(tuple(arguments.lanes)))


if __name__ == "__main__":
    main()
