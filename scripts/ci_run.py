"""Runs every CI step in order and prints a closing count of passed and failed steps."""

import subprocess
import sys
import time

STEPS = [
    ("model tests", ["make", "model-test"]),
    ("unit benches", ["make", "unit-test"]),
    ("four-state reset check", ["make", "xcheck"]),
    ("four-state check fails without reset", ["make", "xcheck-bad"]),
    ("sign-off lock, design, bench, mutants", ["make", "mutants"]),
    ("flow through global placement", ["make", "ci-flow"]),
]


def main():
    only = set(sys.argv[1:])
    passed = 0
    failed = 0
    for name, command in STEPS:
        if only and name not in only:
            continue
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"=== {name}: passed in {seconds:.0f} s", flush=True)
        else:
            failed += 1
            print(f"=== {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
