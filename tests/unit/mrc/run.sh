#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/mrc/unit}
mkdir -p "$BUILD"
SOURCES="$ROOT/rtl/slrx_mrc_lane.sv $ROOT/rtl/slrx_mrc.sv $ROOT/tests/unit/mrc/tb_slrx_mrc.sv"

# VECTORS
for seed in 1 2; do
  python3 "$ROOT/tests/unit/mrc/mrc_vectors.py" "$BUILD/vectors$seed" $seed 24
done

# SIMULATOR, EVERY LANE COUNT, WITH AND WITHOUT REFUSALS
for lanes in 1 2 3; do
  sed "s/parameter int LANES = 2;/parameter int LANES = $lanes;/" "$ROOT/rtl/slrx_pkg.sv" > "$BUILD/slrx_pkg_lanes$lanes.sv"
  for seed in 1 2; do
    for refuse in 0 30; do
      log="$BUILD/lanes${lanes}_seed${seed}_refuse$refuse.log"
      poppy sim "$BUILD/slrx_pkg_lanes$lanes.sv" $SOURCES --top tb_slrx_mrc --seed $seed \
        +vectors="$BUILD/vectors$seed" +refuse=$refuse > "$log" 2>&1 || true
      grep -q "MRC PASS" "$log" || { tail -20 "$log"; echo "FAILED: $log"; exit 1; }
      grep "MRC PASS" "$log"
    done
  done
done

# VERILATOR BUILD OF THE SAME BENCH
cd "$BUILD"
poppy verilate --binary --timing -j 2 --top-module tb_slrx_mrc -Mdir verilated \
  "$ROOT/rtl/slrx_pkg.sv" $SOURCES > verilate.log 2>&1
./verilated/Vtb_slrx_mrc +vectors="$BUILD/vectors1" +refuse=50 > verilated.log 2>&1 || true
grep -q "MRC PASS" verilated.log || { tail -20 verilated.log; echo "FAILED: verilated.log"; exit 1; }
grep "MRC PASS" verilated.log
