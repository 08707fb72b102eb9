#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/mrc/demap}
mkdir -p "$BUILD"
SOURCES="$ROOT/rtl/slrx_pkg.sv $ROOT/rtl/slrx_demap_scale.sv $ROOT/rtl/slrx_demap_scramble.sv
  $ROOT/rtl/slrx_demap_levels.sv $ROOT/rtl/slrx_demap_llr.sv $ROOT/rtl/slrx_demap.sv
  $ROOT/tests/unit/demap/tb_slrx_demap.sv"

# MODEL AGAINST A SMALL TRANSMITTER
python3 -m pytest -q "$ROOT/tests/unit/demap/test_demap_model.py"

# THE COMMITTED TABLE IS THE GENERATOR'S
(cd "$ROOT/model" && python3 -m slrx_model.demap "$BUILD/slrx_demap_scale.sv")
cmp "$BUILD/slrx_demap_scale.sv" "$ROOT/rtl/slrx_demap_scale.sv"

# VECTORS
for seed in 1 2; do
  python3 "$ROOT/tests/unit/demap/demap_vectors.py" "$BUILD/vectors$seed" $seed 16
done

# SIMULATOR: FULL RATE, THEN REFUSALS AND A SLOW SINK
for seed in 1 2; do
  for setting in "0 100" "30 70" "60 15"; do
    set -- $setting
    log="$BUILD/seed${seed}_refuse$1_ready$2.log"
    poppy sim $SOURCES --top tb_slrx_demap --seed $seed +vectors="$BUILD/vectors$seed" \
      +refuse=$1 +ready=$2 > "$log" 2>&1 || true
    grep -q "DEMAP PASS" "$log" || { tail -20 "$log"; echo "FAILED: $log"; exit 1; }
    grep "DEMAP PASS" "$log"
  done
done

# VERILATOR BUILD OF THE SAME BENCH
cd "$BUILD"
poppy verilate --binary --timing -j 2 --top-module tb_slrx_demap -Mdir verilated $SOURCES \
  > verilate.log 2>&1
./verilated/Vtb_slrx_demap +vectors="$BUILD/vectors2" +refuse=40 +ready=50 > verilated.log 2>&1 || true
grep -q "DEMAP PASS" verilated.log || { tail -20 verilated.log; echo "FAILED: verilated.log"; exit 1; }
grep "DEMAP PASS" verilated.log
