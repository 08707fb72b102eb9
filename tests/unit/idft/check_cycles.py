"""Hold measured inverse DFT cycles between the model's floor and bound and print the table."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from slrx_model.idft import chunk_cycles, cycle_bound  # noqa: E402


def main(path):
    table = {}
    for line in pathlib.Path(path).read_text().split("\n"):
        if not line.strip():
            continue
        offset, lanes, length, cycles = (int(word) for word in line.split())
        table[(length, lanes, offset)] = cycles
    if not table:
        raise SystemExit("no cycle figures")
    failures = 0
    print("length  lanes  offset 0  offset 4  floor  bound")
    for length, lanes in sorted({(length, lanes) for length, lanes, _ in table}):
        floor = chunk_cycles(length, lanes)
        bound = cycle_bound(length, lanes)
        measured = [table.get((length, lanes, offset)) for offset in (0, 4)]
        for value in measured:
            if value is None or not floor <= value <= bound:
                failures += 1
        text = "  ".join(f"{value if value is not None else '-':>8}" for value in measured)
        print(f"{length:6d}  {lanes:5d}  {text}  {floor:5d}  {bound:5d}")
    if failures:
        raise SystemExit(f"{failures} cycle counts outside the model's floor and bound")


if __name__ == "__main__":
    main(sys.argv[1])
