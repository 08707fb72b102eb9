import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = ROOT / "tests" / "unit" / "front"
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build")) / "front" / "unit"

# bench, file list, vector generator or None, seeds
BENCHES = [
    ("tb_slrx_xbar", "xbar.f", None, (1, 2, 3)),
    ("tb_slrx_ingress", "ingress.f", "ingress_vectors.py", (1, 2)),
    ("tb_slrx_regs", "regs.f", None, (1, 2, 3)),
    ("tb_slrx_agc_scale", "agc_scale.f", "agc_vectors.py", (1, 2)),
    ("tb_slrx_llr_port", "llr_port.f", None, (1, 2, 3)),
]


# The simulator commands come from the environment, as the top Makefile sets
# them: SIMULATE runs a bench in four states, VERILATE builds it with
# Verilator's options.
def command(variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        sys.exit(f"{variable} is not set: run these benches through the top Makefile")
    return shlex.split(value)


def vectors(generator, seed):
    if generator is None:
        return []
    target = BUILD / f"{generator.split('_')[0]}{seed}"
    if generator == "agc_vectors.py":
        target = target.with_suffix(".txt")
    subprocess.run([sys.executable, str(HERE / generator), str(target), str(seed)], check=True)
    return [f"+vectors={target}"]


def passed(log, bench):
    return f"TB PASS {bench}" in log and f"TB FAIL {bench}" not in log


def main():
    simulate = command("SIMULATE")
    verilate = command("VERILATE")
    BUILD.mkdir(parents=True, exist_ok=True)
    results = []

    model = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                            str(HERE / "test_front_model.py")], cwd=ROOT, capture_output=True, text=True)
    (BUILD / "model.log").write_text(model.stdout + model.stderr)
    results.append(("ingress and gain model", model.returncode == 0))

    for bench, file_list, generator, seeds in BENCHES:
        for seed in seeds:
            arguments = vectors(generator, seed)
            run = subprocess.run(simulate + ["-f", str(HERE / file_list), "--top", bench, "--seed", str(seed)]
                                 + arguments, cwd=ROOT, capture_output=True, text=True)
            log = run.stdout + run.stderr
            (BUILD / f"{bench}_seed{seed}.log").write_text(log)
            results.append((f"{bench} seed {seed}", run.returncode == 0 and passed(log, bench)))

        # The same bench built by Verilator, as sign-off runs benches.
        folder = BUILD / f"verilated_{bench}"
        build = subprocess.run(verilate + ["--binary", "--timing", "-Wno-fatal", "-j", "2", "--top-module", bench,
                                           "-f", str(HERE / file_list), "--Mdir", str(folder)],
                               cwd=ROOT, capture_output=True, text=True)
        (BUILD / f"{bench}_verilate.log").write_text(build.stdout + build.stderr)
        ok = build.returncode == 0
        if ok:
            run = subprocess.run([str(folder / f"V{bench}")] + vectors(generator, 1), cwd=ROOT,
                                 capture_output=True, text=True)
            log = run.stdout + run.stderr
            (BUILD / f"{bench}_verilated.log").write_text(log)
            ok = run.returncode == 0 and passed(log, bench)
        results.append((f"{bench} verilated", ok))

    for name, ok in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}")
    failures = sum(1 for _, ok in results if not ok)
    print(f"{len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
