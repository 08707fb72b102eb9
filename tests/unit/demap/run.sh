#!/bin/sh
set -e
: "${SIMULATE:?run this through the top Makefile, which sets SIMULATE}"
: "${VERILATE:?run this through the top Makefile, which sets VERILATE}"
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-build}/mrc/demap
mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)

# MODEL AGAINST A SMALL TRANSMITTER
python3 -m pytest -q tests/unit/demap/test_demap_model.py

# THE COMMITTED SCALE TABLE IS THE GENERATOR'S
(cd model && python3 -m slrx_model.demap "$BUILD/slrx_demap_scale.sv")
cmp "$BUILD/slrx_demap_scale.sv" rtl/slrx_demap_scale.sv

# EVERY EXPONENT OF THE TABLE IS AT LEAST 18
# The threshold product keeps only its bits from 16 up, and the narrowing shifts by e - 18.
python3 - "$BUILD/slrx_demap_scale.sv" <<'CHECK'
import re
import sys
exponents = [int(value) for value in re.findall(r"exponent = 6'd(\d+);", open(sys.argv[1]).read())]
low = [value for value in exponents if 0 < value < 18]
if low:
    sys.exit(f"scale table exponents below 18: {low}")
print(f"scale table exponents from {min(value for value in exponents if value > 0)}")
CHECK

# VECTORS
for seed in 1 2; do
  python3 tests/unit/demap/demap_vectors.py "$BUILD/vectors$seed" $seed 16
done

# BENCH AT FULL RATE, THEN WITH REFUSALS AND A SLOW SINK
for seed in 1 2; do
  for setting in "0 100" "30 70" "60 15"; do
    set -- $setting
    log="$BUILD/seed${seed}_refuse$1_ready$2.log"
    $SIMULATE -f tests/unit/demap/demap.f --top tb_slrx_demap --seed $seed \
      +vectors="$BUILD/vectors$seed" +refuse=$1 +ready=$2 > "$log" 2>&1 || true
    grep "DEMAP PASS" "$log" || { tail -20 "$log"; exit 1; }
  done
done

# SAME BENCH BUILT BY VERILATOR
$VERILATE --binary --timing -Wno-fatal -j 2 --top-module tb_slrx_demap --Mdir "$BUILD/verilator" \
  -f tests/unit/demap/demap.f > "$BUILD/verilator.log" 2>&1
"$BUILD/verilator/Vtb_slrx_demap" +vectors="$BUILD/vectors2" +refuse=40 +ready=50 \
  > "$BUILD/verilator_run.log" 2>&1 || true
grep "DEMAP PASS" "$BUILD/verilator_run.log" || { tail -20 "$BUILD/verilator_run.log"; exit 1; }

# BENCH ON A WRONG EXPECTATION
# One LLR of the second job is changed; the bench must fail.
rm -rf "$BUILD/vectors_bad"
cp -r "$BUILD/vectors1" "$BUILD/vectors_bad"
sed -i '8y/0123456789abcdef/123456789abcdef0/' "$BUILD/vectors_bad/beats_1.hex"
$SIMULATE -f tests/unit/demap/demap.f --top tb_slrx_demap --seed 1 \
  +vectors="$BUILD/vectors_bad" +refuse=0 +ready=100 > "$BUILD/bad.log" 2>&1 || true
grep -q "DEMAP FAIL" "$BUILD/bad.log"
echo "wrong expectation: DEMAP FAIL as it must"
