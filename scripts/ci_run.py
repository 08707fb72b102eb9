"""Runs the CI steps in lanes side by side and prints a closing count of passed and failed steps."""

import pathlib
import subprocess
import sys
import threading
import time

# Lane one holds the simulations and sign-off's function checks, lane two the
# flow through global placement, so that both keep the cores busy. Coverage
# builds the bench once more with its own instrumentation, so it runs in a
# lane of its own on three cores beside the mutants.
LANES = [
    [
        ("model tests", ["make", "model-test"]),
        ("unit benches", ["make", "unit-test"]),
        ("four-state reset check", ["make", "xcheck"]),
        ("four-state check fails without reset", ["make", "xcheck-bad"]),
        ("sign-off lock, design, bench, mutants", ["make", "mutants"]),
    ],
    [
        ("flow through global placement", ["make", "ci-flow"]),
    ],
    [
        ("sign-off lock, design, bench, coverage", ["make", "coverage", "SIGNOFF_JOBS=3"]),
    ],
]

LOGS = pathlib.Path("build/ci")


def run_lane(steps, results, lock):
    for name, command in steps:
        log = LOGS / (name.replace(" ", "_").replace(",", "") + ".log")
        start = time.time()
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with lock:
            results.append((name, result.returncode, seconds, log))
            state = "passed" if result.returncode == 0 else f"FAILED (exit {result.returncode})"
            print(f"=== {name}: {state} in {seconds:.0f} s, log {log}", flush=True)
            if result.returncode != 0:
                print(log.read_text()[-4000:], flush=True)


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    results = []
    lock = threading.Lock()
    threads = [threading.Thread(target=run_lane, args=(steps, results, lock)) for steps in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    passed = sum(1 for _, code, _, _ in results if code == 0)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
