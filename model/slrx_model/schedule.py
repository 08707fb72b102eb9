import argparse
import math
from dataclasses import dataclass

from . import idft

BOUND = {1: 28000, 2: 17000, 3: 13000}  # subframe bound by LANES, about at 1 and 3
MINIMUM_SPACING = 1200               # first beat to first beat
FFT_SPACING = 76000                  # the FFT's real rate, 1 ms over 14 symbols (75,893)
SUBCARRIERS = 600
SUBCHANNEL = 60                      # subcarriers of a 5-PRB subchannel
CANDIDATES = 10
DATA_SYMBOLS = (0, 1, 3, 4, 6, 7, 9, 10, 12)
PSCCH_LENGTH = 24

# SEQUENCER
JOB_OVERHEAD = 2                     # the state that starts a job and the one that sees busy fall
SCAN = 1                             # a candidate that a loop passes over, or the end of a loop
DECODE_STORE = 2                     # frequency field division and allocation store
ORDER_SCAN = CANDIDATES + 2          # one candidate a cycle, the last comparison, the pick
OVERLAP_SCAN = CANDIDATES + 2        # one PSSCH a cycle, the last comparison, the decision
PORT_REGISTER = 1                    # LLR port register behind the demapper
SYMBOL_DONE_LATENCY = 4              # last beat of a symbol to its symbol_done
PHASE_COLUMNS = ((0, 1, 2, 3), (4, 5), (6, 7), (8,))
PHASE_SYMBOLS = (5, 8, 11, 12)


# UNIT JOB LENGTHS
# Cycles from start to busy falling with no refusals, from the unit sections.

def pscch_test_cycles():
    return 273


def pscch_estimate_cycles(first):
    return 46 if first % 8 == 0 else 54


def pssch_estimate_cycles(first, length, subframe_number):
    """Eight cycles a word pair of each DMRS symbol, the set-up, and 44 more, which gives the
    section's 2,414 cycles for 48 PRBs."""
    words = (first + length + 7) // 8 - first // 8
    setup = 66 if subframe_number < 5 else 86
    return 4 * 8 * words + setup + 44


def interpolated(symbol):
    return symbol not in (0, 1, 12)


def combining_groups(length):
    return math.ceil(length / 8)


def combining_cycles(length, lanes, symbol):
    """Cycles a group of eight subcarriers, and 18 of start and drain."""
    per_group = {1: 8, 2: 4, 3: 3.5 if interpolated(symbol) else 3}[lanes]
    return math.ceil(per_group * combining_groups(length)) + 18


def combining_accesses(length, symbol):
    """Six reads a group, or four for symbols 0, 1 and 12, and one write."""
    return combining_groups(length) * (7 if interpolated(symbol) else 5)


# Measured counts of the inverse DFT section: LANES 1, LANES 2 and 3, LANES 2 at offset 4
INVERSE_DFT_MEASURED = {
    24: (84, 71, 71),
    36: (128, 109, 104),
    60: (161, 127, 129),
    180: (457, 289, 289),
    300: (699, 414, 408),
    540: (1471, 811, 806),
    576: (1252, 677, 700),
}


def inverse_dft_cycles(length, lanes, offset=0):
    """Measured count where the inverse DFT section lists the length, else its model's bound."""
    if length not in INVERSE_DFT_MEASURED:
        return idft.cycle_bound(length, lanes)
    lanes_one, lanes_two, offset_four = INVERSE_DFT_MEASURED[length]
    if lanes == 1:
        return lanes_one
    return offset_four if offset % 8 == 4 else lanes_two


def transform_beside_combining(length, lanes, symbol, offset):
    # Combining's ports win every bank that they share with the transform. Each of
    # its accesses takes the bank that the transform asks for next with a chance of
    # one in eight, and the transform asks once a cycle, or every other cycle at LANES 1.
    rate = 0.5 if lanes == 1 else 1
    lost = math.ceil(combining_accesses(length, symbol) * rate / 8)
    return inverse_dft_cycles(length, lanes, offset) + lost


def accumulate_cycles():
    return 36


def decode_cycles():
    return 271


def jump_cycles(steps):
    """Cycles of the scrambler's jumps of 512, 64 and 8 steps, the largest first."""
    return steps // 512 + steps % 512 // 64 + math.ceil(steps % 64 / 8)


def demap_cycles(length, modulation_order):
    """First beat 13 cycles after the thresholds (83) and the scrambling ring are ready,
    then one beat a cycle, or ten beats in 11.5 cycles for QPSK."""
    ring = jump_cycles(1600) + 9 * jump_cycles(length * modulation_order)
    first_beat = max(83, ring) + 13
    beats = length * 10 * modulation_order // 8
    rate = 1.15 if modulation_order == 2 else 1
    return first_beat + math.ceil(beats * rate)


# WORKLOADS

@dataclass
class Case:
    name: str
    candidates: int                  # enabled, the first ones
    passing: int                     # the first ones pass CFAR and their SCI
    pssch_length: int                # subcarriers of each PSSCH
    modulation_order: int
    first_subcarrier: int = 24       # of the first PSSCH, each next one a subchannel higher
    subframe_number: int = 4


WORKLOAD = Case("workload: 10 candidates, one 48-PRB 64QAM PSSCH", 10, 1, 576, 6)
HEAVIEST = Case("heaviest decode: ten 3-PRB 64QAM PSSCHs", 10, 10, 36, 6, subframe_number=2)


def job(cycles):
    return cycles + JOB_OVERHEAD


def pscch_column(lanes, column):
    symbol = DATA_SYMBOLS[column]
    return (job(combining_cycles(PSCCH_LENGTH, lanes, symbol))
            + job(inverse_dft_cycles(PSCCH_LENGTH, lanes))
            + job(accumulate_cycles()))


def candidate_loop(count, cycles_each):
    """A loop over the ten candidates: the work of the first count, a scan of the rest, its end."""
    return sum(cycles_each(c) if c < count else SCAN for c in range(CANDIDATES)) + SCAN


def phase_cycles(case, lanes, phase):
    """Sequencer cycles of the PSCCH work started by symbol 5, 8, 11 or 12."""
    columns = PHASE_COLUMNS[phase]
    cycles = 0
    if phase == 0:
        cycles += candidate_loop(case.candidates, lambda c: job(pscch_test_cycles()))
    if phase < 3:
        estimates = 2 if phase == 0 else 1
        cycles += candidate_loop(case.passing,
                                 lambda c: estimates * job(pscch_estimate_cycles(c * SUBCHANNEL)))
        cycles += 1                  # PSCCH_NEXT state
    else:
        cycles += (CANDIDATES + 1) * SCAN    # no estimates after symbol 12, the loop only scans
    cycles += candidate_loop(case.passing,
                             lambda c: sum(pscch_column(lanes, column) for column in columns))
    return cycles


def pssch_rows(case, lanes, index=0):
    """Estimates, combining beside the inverse DFT, and the LLR stream of one PSSCH."""
    length = case.pssch_length
    first = case.first_subcarrier + index * SUBCHANNEL
    estimate = job(pssch_estimate_cycles(first, length, case.subframe_number))
    steps = 0
    for step in range(len(DATA_SYMBOLS) + 1):
        combine = 0
        transform = 0
        if step < len(DATA_SYMBOLS):
            symbol = DATA_SYMBOLS[step]
            combine = combining_cycles(length, lanes, symbol)
            if step > 0:
                transform = transform_beside_combining(length, lanes, symbol, first)
        else:
            transform = inverse_dft_cycles(length, lanes, first)
        steps += job(max(combine, transform))
    stream = job(demap_cycles(length, case.modulation_order))
    return estimate, steps, stream


def budget(case, lanes, spacing=MINIMUM_SPACING):
    """Rows of the budget from the last beat of symbol 12 to the last LLR beat."""
    symbol_done = {k: k * spacing + SUBCARRIERS - 1 + SYMBOL_DONE_LATENCY for k in range(13)}

    # PSCCH phases wait for their symbol
    waiting = 0
    for phase in range(3):
        begin = max(waiting, symbol_done[PHASE_SYMBOLS[phase]] + 1) + 1
        waiting = begin + phase_cycles(case, lanes, phase)
    carried = max(0, waiting - symbol_done[12] - 1)

    pssch = [pssch_rows(case, lanes, index) for index in range(case.passing)]
    decode = candidate_loop(case.passing, lambda c: job(decode_cycles()) + DECODE_STORE)
    # Every PSSCH waits for the scan that picks it and for its overlap scan.
    # The last scan, which finds nothing left, comes after the last beat.
    choice = case.passing * (ORDER_SCAN + OVERLAP_SCAN)
    rows = [("symbol_done of symbol 12 and its wait", SYMBOL_DONE_LATENCY + 2),
            ("PSCCH work carried past symbol 12", carried),
            ("symbol 12 of each passing candidate", phase_cycles(case, lanes, 3)),
            ("SCI decodes", decode),
            ("PSSCH order and overlap scans", choice),
            ("PSSCH estimates of the DMRS symbols", sum(row[0] for row in pssch)),
            ("PSSCH combining beside the inverse DFT", sum(row[1] for row in pssch)),
            ("LLR streams to the last beat",
             sum(row[2] for row in pssch) - JOB_OVERHEAD + PORT_REGISTER)]
    return rows


def total(case, lanes, spacing=MINIMUM_SPACING):
    return sum(cycles for _, cycles in budget(case, lanes, spacing))


def phase_load(case, lanes):
    """PSCCH work of symbols 5, 8 and 11, each against the three symbols to the next DMRS."""
    return {PHASE_SYMBOLS[phase]: phase_cycles(case, lanes, phase) for phase in range(3)}


def verdict(cycles, bound):
    return "met" if cycles <= bound else f"+{cycles - bound:,d}"


def report(lanes_values=(1, 2, 3), spacing=MINIMUM_SPACING):
    lines = []
    for case in (WORKLOAD, HEAVIEST):
        lines.append(f"{case.name}, symbols {spacing:,d} cycles apart")
        lines.append(f"  {'step':46s}" + "".join(f"{'LANES=' + str(n):>10s}" for n in lanes_values))
        tables = [budget(case, lanes, spacing) for lanes in lanes_values]
        for index, (label, _) in enumerate(tables[0]):
            lines.append(f"  {label:46s}" + "".join(f"{table[index][1]:>10,d}" for table in tables))
        totals = [sum(cycles for _, cycles in table) for table in tables]
        lines.append(f"  {'total after symbol 12':46s}" + "".join(f"{value:>10,d}" for value in totals))
        lines.append(f"  {'subframe bound at this LANES value':46s}"
                     + "".join(f"{BOUND[lanes]:>10,d}" for lanes in lanes_values))
        lines.append(f"  {'met, or cycles over that bound':46s}"
                     + "".join(f"{verdict(value, BOUND[lanes]):>10s}"
                               for value, lanes in zip(totals, lanes_values)))
        if spacing < FFT_SPACING:
            label = f"total at {FFT_SPACING:,d} cycles a symbol"
            lines.append(f"  {label:46s}"
                         + "".join(f"{total(case, lanes, FFT_SPACING):>10,d}" for lanes in lanes_values))
        loads = [phase_load(case, lanes) for lanes in lanes_values]
        for symbol in PHASE_SYMBOLS[:3]:
            label = f"PSCCH work after symbol {symbol}, of {3 * spacing:,d}"
            lines.append(f"  {label:46s}" + "".join(f"{load[symbol]:>10,d}" for load in loads))
        lines.append("")
    return "\n".join(lines)


def rst_table(lanes_values=(1, 2, 3)):
    """The budget table of the specification's Subframe bound section."""
    cases = (WORKLOAD, HEAVIEST)
    header = ["step"]
    for case in cases:
        name = "workload" if case is WORKLOAD else "heaviest"
        header += [f"{name}, LANES {lanes}" if index == 0 else f"LANES {lanes}"
                   for index, lanes in enumerate(lanes_values)]
    tables = [budget(case, lanes) for case in cases for lanes in lanes_values]
    body = [[label] + [f"{table[index][1]:,d}" for table in tables]
            for index, (label, _) in enumerate(tables[0])]
    body.append([f"total at {MINIMUM_SPACING:,d} cycles a symbol"]
                + [f"{sum(cycles for _, cycles in table):,d}" for table in tables])
    body.append([f"total at {FFT_SPACING:,d} cycles a symbol"]
                + [f"{total(case, lanes, FFT_SPACING):,d}" for case in cases for lanes in lanes_values])
    lines = [".. list-table:: Cycles after symbol 12, generated by "
             "``python3 -m slrx_model.schedule --rst``",
             "   :header-rows: 1",
             ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cycle budget of the subframe schedule")
    parser.add_argument("--lanes", type=int, nargs="*", choices=sorted(BOUND), default=[1, 2, 3])
    parser.add_argument("--spacing", type=int, default=MINIMUM_SPACING,
                        help="core cycles from the first beat of one symbol to the next")
    parser.add_argument("--rst", action="store_true",
                        help="print the budget table of the specification instead")
    arguments = parser.parse_args()
    if arguments.rst:
        print(rst_table(tuple(arguments.lanes)))
    else:
        print(report(tuple(arguments.lanes), arguments.spacing))


if __name__ == "__main__":
    main()
