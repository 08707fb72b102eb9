#!/bin/sh
set -e
: "${SIMULATE:?run this through the top Makefile, which sets SIMULATE}"
: "${VERILATE:?run this through the top Makefile, which sets VERILATE}"
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-build}/chest/unit
mkdir -p "$BUILD"

# MODEL AGAINST FLOATING POINT
(cd model && python3 -m pytest -q ../tests/unit/chest/test_chest_model.py)

# VECTORS
python3 tests/unit/chest/chest_vectors.py "$BUILD/vectors"

run() {
  log=$1
  shift
  $SIMULATE "$@" > "$BUILD/$log" 2>&1 || true
  if ! grep -q "BENCH PASS" "$BUILD/$log"; then
    tail -20 "$BUILD/$log"
    echo "FAIL $log"
    exit 1
  fi
  echo "pass $log $(grep FIGURE "$BUILD/$log" | tr '\n' ' ')"
}

# LANES FROM THE PACKAGE, REFUSALS FROM NONE TO MOST
for set in received random; do
  for refuse in 0 30 90; do
    run "$set-refuse$refuse.log" -f tests/unit/chest/chest.f --top tb_slrx_chest --seed 1 \
      +vectors="$BUILD/vectors/$set" +refuse=$refuse
  done
done

# ONE AND THREE LANES
# The package is copied with another LANES, since the bench cannot override it.
for lanes in 1 3; do
  mkdir -p "$BUILD/lanes$lanes"
  sed "s/parameter int LANES = [0-9];/parameter int LANES = $lanes;/" rtl/slrx_pkg.sv > "$BUILD/lanes$lanes/slrx_pkg.sv"
  sed "s#^rtl/slrx_pkg.sv#$BUILD/lanes$lanes/slrx_pkg.sv#" tests/unit/chest/chest.f > "$BUILD/lanes$lanes/chest.f"
  for set in received random; do
    run "$set-lanes$lanes.log" -f "$BUILD/lanes$lanes/chest.f" --top tb_slrx_chest --seed 2 \
      +vectors="$BUILD/vectors/$set" +refuse=30
  done
done

# A WRONG EXPECTATION MUST FAIL
# The first test of the received set is given a wrong shift, then a wrong energy.
wrong() {
  name=$1
  edit=$2
  mkdir -p "$BUILD/vectors/$name"
  cp "$BUILD/vectors/received/"* "$BUILD/vectors/$name/"
  sed -i "$edit" "$BUILD/vectors/$name/jobs.hex"
  if cmp -s "$BUILD/vectors/received/jobs.hex" "$BUILD/vectors/$name/jobs.hex"; then
    echo "FAIL the wrong expectation $name was not made"
    exit 1
  fi
  $SIMULATE -f tests/unit/chest/chest.f --top tb_slrx_chest --seed 1 +vectors="$BUILD/vectors/$name" \
    +refuse=0 > "$BUILD/$name.log" 2>&1 || true
  if ! grep -q "BENCH FAIL" "$BUILD/$name.log"; then
    echo "FAIL the bench passed the wrong expectation $name"
    exit 1
  fi
  echo "pass $name.log (fails as it should)"
}

wrong wrong '2s/^0000 0000 0018 \(.*\) 0001 0002 \([0-9a-f]* [0-9a-f]*\)$/0000 0000 0018 \1 0001 0003 \2/'
wrong wrong_energy '2s/^\(0000 0000 0018 .* 0001 0002 [0-9a-f]*\) [0-9a-f]*$/\1 0000/'

# SAME BENCH BUILT BY VERILATOR
$VERILATE --binary --timing -Wno-fatal -j 2 --top-module tb_slrx_chest \
  -f tests/unit/chest/chest.f --Mdir "$BUILD/verilator" -o tb_chest > "$BUILD/verilate.log" 2>&1
"$BUILD/verilator/tb_chest" +vectors="$BUILD/vectors/random" +refuse=30 > "$BUILD/verilator-random.log" 2>&1 || true
if ! grep -q "BENCH PASS" "$BUILD/verilator-random.log"; then
  tail -20 "$BUILD/verilator-random.log"
  echo "FAIL verilator-random.log"
  exit 1
fi
echo "pass verilator-random.log"
