import argparse
import math
from dataclasses import dataclass

from . import idft

SYMBOL_SPACING = 1200                # minimum, first beat to first beat
SUBCARRIERS = 600
BOUND = 17000
DATA_SYMBOLS = (0, 1, 3, 4, 6, 7, 9, 10, 12)
PSCCH_LENGTH = 24
JOB_OVERHEAD = 3                     # sequencer cycles from one job's busy falling to the next start
SYMBOL_DONE_LATENCY = 4              # last beat of a symbol to its symbol_done
OUTPUT_LATENCY = 2                   # LLR beat from the demapper's FIFO to the port


# UNIT CYCLE COUNTS
# Every figure assumes that no crossbar request is refused.

def inverse_dft_cycles(length, lanes):
    """The inverse DFT model's bound, which its bench holds every measured count to."""
    return idft.cycle_bound(length, lanes)


def combining_cycles(length, lanes, symbol):
    """Cycles a word group of eight subcarriers, and start and drain (combining section)."""
    interpolated = symbol not in (0, 1, 12)
    per_group = {1: 8, 2: 4, 3: 3.5 if interpolated else 3}[lanes]
    return math.ceil(per_group * math.ceil(length / 8)) + 20


def pscch_test_cycles(lanes):
    # Channel estimation bench: 223 cycles at LANES = 2, of which 96 products a lane
    return math.ceil(192 / lanes) + 127


def pscch_estimate_cycles(lanes):
    return math.ceil(48 / lanes) + 8


def pssch_estimate_cycles(length, lanes):
    # Channel estimation bench: 1,264 cycles for 576 subcarriers at LANES = 2
    return math.ceil(4 * length / lanes) + 112


def accumulate_cycles():
    return 40


def decode_cycles():
    return 271


def demap_cycles(length, modulation_order):
    """Demapper section: one beat a cycle after about 118 cycles, QPSK ten beats in 16 cycles."""
    beats = length * 10 * modulation_order // 8
    if modulation_order == 2:
        return 16 * (length // 4) + 78
    return beats + 118


def agc_cycles():
    return 107


# WORKLOADS

@dataclass
class Case:
    name: str
    candidates: int                  # enabled
    passing: int                     # passing CFAR, all with a passing SCI
    pssch_length: int                # subcarriers of each PSSCH
    modulation_order: int
    first_subcarrier: int = 24


WORKLOAD = Case("workload: 10 candidates, one 48-PRB 64QAM PSSCH", 10, 1, 576, 6)
HEAVIEST = Case("heaviest decode: ten 3-PRB 64QAM PSSCHs", 10, 10, 36, 6)


def job(cycles):
    return cycles + JOB_OVERHEAD


def pscch_column(lanes, column):
    return (job(combining_cycles(PSCCH_LENGTH, lanes, DATA_SYMBOLS[column]))
            + job(inverse_dft_cycles(PSCCH_LENGTH, lanes))
            + job(accumulate_cycles()))


def phase_cycles(case, lanes, phase):
    """PSCCH work started by symbol 5, 8, 11 or 12."""
    columns = ((0, 1, 2, 3), (4, 5), (6, 7), (8,))[phase]
    cycles = 0
    if phase == 0:
        cycles += case.candidates * job(pscch_test_cycles(lanes))
        cycles += case.passing * 2 * job(pscch_estimate_cycles(lanes))
    elif phase < 3:
        cycles += case.passing * job(pscch_estimate_cycles(lanes))
    cycles += case.passing * sum(pscch_column(lanes, column) for column in columns)
    return cycles


def pssch_rows(case, lanes):
    """Estimates, combining beside the inverse DFT, and the LLR stream of one PSSCH."""
    length = case.pssch_length
    estimate = job(pssch_estimate_cycles(length, lanes))
    steps = 0
    for step in range(len(DATA_SYMBOLS) + 1):
        combine = 0
        transform = 0
        if step < len(DATA_SYMBOLS):
            combine = combining_cycles(length, lanes, DATA_SYMBOLS[step])
        if step > 0:
            transform = inverse_dft_cycles(length, lanes)
        steps += job(max(combine, transform))
    stream = job(demap_cycles(length, case.modulation_order))
    return estimate, steps, stream


def budget(case, lanes, spacing=SYMBOL_SPACING):
    """Rows of the budget from the last beat of symbol 12 to the last LLR beat."""
    symbol_done = {k: k * spacing + SUBCARRIERS + SYMBOL_DONE_LATENCY for k in range(13)}

    # PSCCH phases wait for their symbol
    time = 0
    for phase, symbol in enumerate((5, 8, 11)):
        time = max(time, symbol_done[symbol]) + phase_cycles(case, lanes, phase)
    carried = max(0, time - symbol_done[12])

    estimate, steps, stream = pssch_rows(case, lanes)
    rows = [("symbol_done of symbol 12", SYMBOL_DONE_LATENCY),
            ("PSCCH work carried past symbol 12", carried),
            ("symbol 12 of each passing candidate", phase_cycles(case, lanes, 3)),
            ("SCI decodes", case.passing * job(decode_cycles())),
            ("PSSCH estimates, four DMRS symbols", case.passing * estimate),
            ("PSSCH combining beside the inverse DFT", case.passing * steps),
            ("LLR stream", case.passing * stream),
            ("output FIFO and register", OUTPUT_LATENCY)]
    return rows


def phase_load(case, lanes):
    """PSCCH work of symbols 5, 8 and 11, each against the three symbols to the next DMRS."""
    return {symbol: phase_cycles(case, lanes, phase) for phase, symbol in enumerate((5, 8, 11))}


def report(lanes_values=(1, 2, 3)):
    lines = []
    for case in (WORKLOAD, HEAVIEST):
        lines.append(case.name)
        lines.append(f"  {'step':46s}" + "".join(f"{'LANES=' + str(n):>10s}" for n in lanes_values))
        tables = [budget(case, lanes) for lanes in lanes_values]
        for index, (label, _) in enumerate(tables[0]):
            lines.append(f"  {label:46s}" + "".join(f"{table[index][1]:>10,d}" for table in tables))
        totals = [sum(cycles for _, cycles in table) for table in tables]
        lines.append(f"  {'total after symbol 12, against ' + format(BOUND, ',d'):46s}"
                     + "".join(f"{total:>10,d}" for total in totals))
        loads = [phase_load(case, lanes) for lanes in lanes_values]
        for symbol in (5, 8, 11):
            label = f"PSCCH work after symbol {symbol}, of {3 * SYMBOL_SPACING:,d}"
            lines.append(f"  {label:46s}" + "".join(f"{load[symbol]:>10,d}" for load in loads))
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cycle budget of the subframe schedule")
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3])
    arguments = parser.parse_args()
    print(report(tuple(arguments.lanes)))


if __name__ == "__main__":
    main()
