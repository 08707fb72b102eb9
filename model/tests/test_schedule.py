import subprocess
import sys
from pathlib import Path

import pytest

from slrx_model import idft, schedule

REPOSITORY = Path(__file__).resolve().parents[2]

# FIGURE subframe_cycles of the bench's workload run, with the package's LANES set to 1, 2 and 3
BENCH_WORKLOAD = {1: 19473, 2: 14336, 3: 14137}


def test_workload_follows_the_bench():
    for lanes, measured in BENCH_WORKLOAD.items():
        assert abs(schedule.total(schedule.WORKLOAD, lanes) - measured) <= 0.03 * measured


def test_workload_meets_the_bound_at_one_and_two_lanes():
    for lanes in (1, 2):
        assert schedule.total(schedule.WORKLOAD, lanes) <= schedule.BOUND[lanes]


def test_workload_misses_the_bound_at_three_lanes():
    # Known miss, stated by the specification. The inverse DFT runs at LANES 3 as at 2,
    # so a third lane saves little against a bound about 4,000 cycles lower.
    assert schedule.total(schedule.WORKLOAD, 3) > schedule.BOUND[3]


def test_heaviest_case_against_the_bound_of_each_lanes_value():
    within = {}
    for lanes in (1, 2, 3):
        assert schedule.total(schedule.HEAVIEST, lanes) > schedule.BOUND[lanes]
        rows = dict(schedule.budget(schedule.HEAVIEST, lanes, schedule.FFT_SPACING))
        assert rows["PSCCH work carried past symbol 12"] == 0
        within[lanes] = sum(rows.values()) <= schedule.BOUND[lanes]
    # at the FFT's spacing only the larger bound of LANES 1 holds the case
    assert within == {1: True, 2: False, 3: False}


def test_budget_falls_with_more_lanes():
    for case in (schedule.WORKLOAD, schedule.HEAVIEST):
        assert schedule.total(case, 1) > schedule.total(case, 2) >= schedule.total(case, 3)


def test_workload_pscch_work_ends_before_the_next_dmrs_symbol():
    for lanes in (1, 2, 3):
        rows = dict(schedule.budget(schedule.WORKLOAD, lanes))
        assert rows["PSCCH work carried past symbol 12"] == 0
        for cycles in schedule.phase_load(schedule.WORKLOAD, lanes).values():
            assert cycles < 3 * schedule.MINIMUM_SPACING


# UNIT FIGURES AGAINST THEIR SECTIONS

def test_unit_figures_give_the_measured_counts():
    assert schedule.pssch_estimate_cycles(24, 576, 4) == 2414
    assert schedule.combining_cycles(576, 1, 3) == 594
    assert schedule.combining_cycles(576, 2, 3) == 306
    assert schedule.demap_cycles(576, 2) == 1752
    assert schedule.demap_cycles(576, 4) == pytest.approx(2978, abs=3)
    assert schedule.demap_cycles(576, 6) == 4445


def test_measured_transforms_lie_within_the_inverse_dft_model():
    for length, counts in schedule.INVERSE_DFT_MEASURED.items():
        for lanes, count in zip((1, 2, 2), counts):
            assert idft.chunk_cycles(length, lanes) < count <= idft.cycle_bound(length, lanes)


def test_unlisted_transforms_take_the_model_bound():
    assert schedule.inverse_dft_cycles(96, 2) == idft.cycle_bound(96, 2)


# OUTPUTS

def run_schedule(*arguments):
    return subprocess.run([sys.executable, "-m", "slrx_model.schedule", *arguments],
                          capture_output=True, text=True, check=True, cwd=REPOSITORY / "model").stdout


def test_report_prints_every_lane_count():
    output = run_schedule()
    assert "LANES=1" in output and "LANES=3" in output
    assert output.count("total after symbol 12") == 2
    assert "17,000" in output and "28,000" in output and "13,000" in output


def test_specification_holds_the_generated_table():
    table = run_schedule("--rst").strip()
    specification = (REPOSITORY / "doc/specification.rst").read_text()
    assert table in specification, "run python3 -m slrx_model.schedule --rst and update Subframe bound"


def test_generated_cases_match_the_model():
    result = subprocess.run([sys.executable, str(REPOSITORY / "tests/cases/generate.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
