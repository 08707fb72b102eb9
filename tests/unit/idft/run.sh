#!/bin/sh
set -e
: "${SIMULATE:?run this through the top Makefile, which sets SIMULATE}"
: "${VERILATE:?run this through the top Makefile, which sets VERILATE}"
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/idft/unit}
HERE=$ROOT/tests/unit/idft
mkdir -p "$BUILD"

# MODELS AGAINST FLOATING POINT
(cd "$ROOT/model" && python3 -m slrx_model.sincos && python3 -m slrx_model.idft) | tee "$BUILD/model.txt"

# SINE AND COSINE
python3 "$HERE/sincos_vectors.py" "$BUILD/sincos.hex"
$SIMULATE "$ROOT/rtl/slrx_sincos.sv" "$HERE/tb_slrx_sincos.sv" \
  --top tb_slrx_sincos --seed 1 +vectors="$BUILD/sincos.hex" > "$BUILD/sincos.log"
grep "angles match" "$BUILD/sincos.log"

# BUTTERFLIES AT FULL SCALE
# The transform cases stay far from saturation, so every radix and stage shift is also run on
# inputs up to full scale, and once on a wrong expectation that the bench must report.
python3 "$HERE/butterfly_vectors.py" "$BUILD/butterfly.txt"
$SIMULATE "$ROOT/rtl/slrx_idft_butterfly.sv" "$HERE/tb_slrx_idft_butterfly.sv" \
  --top tb_slrx_idft_butterfly --seed 1 +vectors="$BUILD/butterfly.txt" > "$BUILD/butterfly.log"
grep "cases bit-exact" "$BUILD/butterfly.log"
awk 'NR == 1000 { $10 = "12345678" } { print }' "$BUILD/butterfly.txt" > "$BUILD/butterfly_wrong.txt"
if $SIMULATE "$ROOT/rtl/slrx_idft_butterfly.sv" "$HERE/tb_slrx_idft_butterfly.sv" \
     --top tb_slrx_idft_butterfly --seed 1 +vectors="$BUILD/butterfly_wrong.txt" > "$BUILD/butterfly_wrong.log" 2>&1; then
  echo "the butterfly bench passed a wrong expectation"
  exit 1
fi
grep -c "butterfly outputs differ" "$BUILD/butterfly_wrong.log"

# FILE LISTS FOR LANES 1 TO 3
for lanes in 1 2 3; do
  sed "s/parameter int LANES = [0-9];/parameter int LANES = $lanes;/" "$ROOT/rtl/slrx_pkg.sv" > "$BUILD/slrx_pkg_lanes$lanes.sv"
  {
    echo "$BUILD/slrx_pkg_lanes$lanes.sv"
    for name in slrx_sincos slrx_idft_plan slrx_idft_rotate slrx_idft_butterfly slrx_idft; do
      echo "$ROOT/rtl/$name.sv"
    done
  } > "$BUILD/idft_lanes$lanes.f"
done

# VECTORS
python3 "$HERE/idft_vectors.py" "$BUILD/aligned" --offset 0 --seed 5
python3 "$HERE/idft_vectors.py" "$BUILD/half" --offset 4 --seed 6
python3 "$HERE/idft_vectors.py" "$BUILD/any" --seed 7

# RUNS
for lanes in 1 2 3; do
  for set in aligned half any; do
    for refuse in 0 30; do
      log="$BUILD/idft_lanes${lanes}_${set}_refuse$refuse.log"
      $SIMULATE -f "$BUILD/idft_lanes$lanes.f" "$HERE/tb_slrx_idft.sv" --top tb_slrx_idft \
        --seed $((lanes + refuse)) +vectors="$BUILD/$set" +refuse=$refuse > "$log"
      grep "bit-exact" "$log"
    done
  done
done
for lanes in 1 2 3; do
  log="$BUILD/idft_lanes${lanes}_abort.log"
  $SIMULATE -f "$BUILD/idft_lanes$lanes.f" "$HERE/tb_slrx_idft.sv" --top tb_slrx_idft \
    --seed $((lanes + 50)) +vectors="$BUILD/any" +refuse=20 +abort=37 > "$log"
  grep "bit-exact" "$log"
done

for lanes in 1 2 3; do
  for set in aligned:0 half:4; do
    sed -n "s/^FIGURE idft_cycles length=\([0-9]*\) lanes=[0-9] cycles=\([0-9]*\)/${set#*:} $lanes \1 \2/p" \
      "$BUILD/idft_lanes${lanes}_${set%:*}_refuse0.log"
  done
done > "$BUILD/cycles.txt"
python3 "$HERE/check_cycles.py" "$BUILD/cycles.txt" > "$BUILD/cycle_table.txt" || { cat "$BUILD/cycle_table.txt"; exit 1; }
cat "$BUILD/cycle_table.txt"

# A WRONG EXPECTATION MUST FAIL
cp -r "$BUILD/aligned" "$BUILD/wrong"
python3 - "$BUILD/wrong/expect_3.hex" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
lines[1000] = ("f" if lines[1000][0] != "f" else "0") + lines[1000][1:]
open(sys.argv[1], "w").write("\n".join(lines))
PY
if $SIMULATE -f "$BUILD/idft_lanes2.f" "$HERE/tb_slrx_idft.sv" --top tb_slrx_idft --seed 1 \
     +vectors="$BUILD/wrong" > "$BUILD/wrong.log" 2>&1; then
  echo "the bench passed a wrong expectation"
  exit 1
fi
grep -c "words differ" "$BUILD/wrong.log"

# VERILATOR BUILD
rm -rf "$BUILD/verilated"
$VERILATE --binary --timing -j 2 --top-module tb_slrx_idft -Mdir "$BUILD/verilated" \
  -f "$BUILD/idft_lanes2.f" "$HERE/tb_slrx_idft.sv" > "$BUILD/verilate.log" 2>&1
"$BUILD/verilated/Vtb_slrx_idft" +vectors="$BUILD/any" +refuse=30 | grep "bit-exact"
echo "IDFT UNIT PASS"
