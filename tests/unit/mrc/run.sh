#!/bin/sh
set -e
: "${SIMULATE:?run this through the top Makefile, which sets SIMULATE}"
: "${VERILATE:?run this through the top Makefile, which sets VERILATE}"
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-build}/mrc/unit
mkdir -p "$BUILD"

# VECTORS
for seed in 1 2; do
  python3 tests/unit/mrc/mrc_vectors.py "$BUILD/vectors$seed" $seed 24
done

# BENCH AT EVERY LANE COUNT, WITH AND WITHOUT REFUSALS
# The package is copied with another LANES, since the bench cannot override it.
for lanes in 1 2 3; do
  sed "s/parameter int LANES = 2;/parameter int LANES = $lanes;/" rtl/slrx_pkg.sv > "$BUILD/slrx_pkg_lanes$lanes.sv"
  for seed in 1 2; do
    for refuse in 0 30; do
      log="$BUILD/lanes${lanes}_seed${seed}_refuse$refuse.log"
      $SIMULATE "$BUILD/slrx_pkg_lanes$lanes.sv" -f tests/unit/mrc/mrc.f --top tb_slrx_mrc \
        --seed $seed +vectors="$BUILD/vectors$seed" +refuse=$refuse > "$log" 2>&1 || true
      grep "MRC PASS" "$log" || { tail -20 "$log"; exit 1; }
    done
  done
done

# SAME BENCH BUILT BY VERILATOR
$VERILATE --binary --timing -Wno-fatal -j 2 --top-module tb_slrx_mrc --Mdir "$BUILD/verilator" \
  rtl/slrx_pkg.sv -f tests/unit/mrc/mrc.f > "$BUILD/verilator.log" 2>&1
"$BUILD/verilator/Vtb_slrx_mrc" +vectors="$BUILD/vectors1" +refuse=50 > "$BUILD/verilator_run.log" 2>&1 || true
grep "MRC PASS" "$BUILD/verilator_run.log" || { tail -20 "$BUILD/verilator_run.log"; exit 1; }

# BENCH ON A WRONG EXPECTATION
# One combined sample of the first job's image is changed; the bench must fail.
rm -rf "$BUILD/vectors_bad"
cp -r "$BUILD/vectors1" "$BUILD/vectors_bad"
sed -i '11y/0123456789abcdef/123456789abcdef0/' "$BUILD/vectors_bad/image_0.hex"
$SIMULATE rtl/slrx_pkg.sv -f tests/unit/mrc/mrc.f --top tb_slrx_mrc --seed 1 \
  +vectors="$BUILD/vectors_bad" +refuse=0 > "$BUILD/bad.log" 2>&1 || true
grep -q "MRC FAIL" "$BUILD/bad.log"
echo "wrong expectation: MRC FAIL as it must"
