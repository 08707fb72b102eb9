import subprocess
import sys
from pathlib import Path

from slrx_model import schedule

REPOSITORY = Path(__file__).resolve().parents[2]


def total(case, lanes):
    return sum(cycles for _, cycles in schedule.budget(case, lanes))


def test_workload_meets_the_bound_at_two_lanes():
    assert total(schedule.WORKLOAD, 2) <= schedule.BOUND


def test_budget_falls_with_more_lanes():
    for case in (schedule.WORKLOAD, schedule.HEAVIEST):
        assert total(case, 1) > total(case, 2) >= total(case, 3)


def test_workload_pscch_work_ends_before_symbol_12():
    for lanes in (1, 2, 3):
        rows = dict(schedule.budget(schedule.WORKLOAD, lanes))
        assert rows["PSCCH work carried past symbol 12"] == 0


def test_report_prints_every_lane_count():
    output = subprocess.run([sys.executable, "-m", "slrx_model.schedule"], capture_output=True,
                            text=True, check=True, cwd=REPOSITORY / "model").stdout
    assert "LANES=1" in output and "LANES=3" in output
    assert output.count("total after symbol 12") == 2


def test_generated_cases_match_the_model():
    result = subprocess.run([sys.executable, str(REPOSITORY / "tests/cases/generate.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
