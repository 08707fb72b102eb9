import subprocess
import sys
from pathlib import Path

from slrx_model import schedule

REPOSITORY = Path(__file__).resolve().parents[2]


def total(case, lanes):
    rows, _ = schedule.budget(case, lanes)
    return sum(cycles for _, cycles in rows)


def test_workload_meets_the_bound_at_two_lanes():
    assert total(schedule.WORKLOAD, 2) <= schedule.BOUND


def test_budget_falls_with_more_lanes():
    for case in (schedule.WORKLOAD, schedule.HEAVIEST):
        assert total(case, 1) > total(case, 2) > total(case, 3)


def test_inverse_dft_stages_cover_every_size():
    for prbs in (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36, 40, 45, 48):
        product = 1
        for radix in schedule.radices(12 * prbs):
            product *= radix
        assert product == 12 * prbs


def test_report_prints_every_lane_count():
    output = subprocess.run([sys.executable, "-m", "slrx_model.schedule"], capture_output=True,
                            text=True, check=True, cwd=REPOSITORY / "model").stdout
    assert "LANES=1" in output and "LANES=3" in output
    assert output.count("total after symbol 12") == 2


def test_generated_cases_match_the_model():
    result = subprocess.run([sys.executable, str(REPOSITORY / "tests/cases/generate.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
