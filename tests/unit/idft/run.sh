#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/idft/unit}
mkdir -p "$BUILD"

# SINE AND COSINE
python3 "$ROOT/tests/unit/idft/sincos_vectors.py" "$BUILD/sincos.hex"
poppy sim "$ROOT/rtl/slrx_sincos.sv" "$ROOT/tests/unit/idft/tb_slrx_sincos.sv" \
  --top tb_slrx_sincos --seed 1 +vectors="$BUILD/sincos.hex" | tee "$BUILD/sincos.log"
grep -q "all 65536 angles match" "$BUILD/sincos.log"
