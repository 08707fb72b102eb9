#!/bin/sh
set -e
: "${SIMULATE:?run this through the top Makefile, which sets SIMULATE}"
: "${VERILATE:?run this through the top Makefile, which sets VERILATE}"
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-build}/viterbi/unit
mkdir -p "$BUILD"

# MODEL
python3 -m pytest -q tests/unit/viterbi

# BENCH, THREE SEEDS
for seed in 1 2 3; do
  python3 tests/unit/viterbi/viterbi_vectors.py "$BUILD/vectors_$seed.txt" --seed $seed
  $SIMULATE -f tests/unit/viterbi/viterbi.f --top tb_slrx_viterbi --seed $seed +seed=$seed \
    +vectors="$BUILD/vectors_$seed.txt" > "$BUILD/sim_$seed.log" 2>&1 || true
  tail -3 "$BUILD/sim_$seed.log"
  grep -q "VITERBI PASS" "$BUILD/sim_$seed.log"
done

# SAME BENCH BUILT BY VERILATOR
$VERILATE --binary --timing -Wno-fatal -f tests/unit/viterbi/viterbi.f \
  --top-module tb_slrx_viterbi -j 2 --Mdir "$BUILD/verilator" > "$BUILD/verilator.log" 2>&1
"$BUILD/verilator/Vtb_slrx_viterbi" +seed=4 +vectors="$BUILD/vectors_2.txt" > "$BUILD/verilator_run.log" 2>&1 || true
grep -q "VITERBI PASS" "$BUILD/verilator_run.log"
echo "Verilator build: VITERBI PASS"

# GOLD SEQUENCE GENERATOR
python3 tests/unit/viterbi/gold_vectors.py "$BUILD/gold.txt"
$SIMULATE rtl/slrx_pkg.sv rtl/slrx_gold.sv tests/unit/viterbi/tb_slrx_gold.sv --top tb_slrx_gold \
  --seed 1 +vectors="$BUILD/gold.txt" > "$BUILD/gold.log" 2>&1 || true
tail -2 "$BUILD/gold.log"
grep -q "GOLD PASS" "$BUILD/gold.log"

# BENCH ON A WRONG EXPECTATION
# One expected sum word and one expected SCI are changed; the bench must fail.
sed -e '0,/^S 7a0 ./s//S 7a0 f/' -e '0,/^C 1 \([0-9a-f]*\)00 /s//C 1 \101 /' \
  "$BUILD/vectors_1.txt" > "$BUILD/vectors_bad.txt"
$SIMULATE -f tests/unit/viterbi/viterbi.f --top tb_slrx_viterbi --seed 1 \
  +vectors="$BUILD/vectors_bad.txt" > "$BUILD/sim_bad.log" 2>&1 || true
tail -1 "$BUILD/sim_bad.log"
grep -q "VITERBI FAIL: 3 errors" "$BUILD/sim_bad.log"
