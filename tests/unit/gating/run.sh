#!/bin/sh
set -e
: "${SIMULATE:?run this through the top Makefile, which sets SIMULATE}"
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-build}/gating/unit
mkdir -p "$BUILD"

# The check is bound into the design, so the top-level bench runs unchanged
# and the sign-off's own bench never sees it.
FILES="$(cat rtl/files.f) sim/fakeram7_256x256.v sim/fakeram_256x64.v sim/ICGx2_ASAP7_75t_L.v"
BENCH="tb/slrx_tb_fft.sv tb/slrx_tb_sink.sv tb/slrx_tb_axil.sv tb/slrx_tb_ports.sv tb/slrx_tb.sv"
CHECK="tb/slrx_gating_check.sv tb/slrx_gating_bind.sv"

# EVERY BENCH RUN WITH THE CHECK
for run in workload two_ues false_alarm heaviest zeros_over_ones core_reset cfg_reset overrun commit \
           backpressure large_and_small overlap; do
  log="$BUILD/$run.log"
  $SIMULATE --timescale 1ns/1ps $FILES $BENCH $CHECK --top slrx_tb +test=$run +seed=1 \
    +period_ns=0.941176 > "$log" 2>&1 || true
  if grep -q "BENCH PASS" "$log" && grep -q "GATING CHECK PASS" "$log"; then
    echo "$run: BENCH PASS, GATING CHECK PASS"
  else
    tail -20 "$log"
    exit 1
  fi
done

# CHECK ON A LATE ENABLE
# The wake on the awaited symbol comes one cycle late. The outputs stay
# bit-exact, one cycle later, so the bench passes and the check must fail.
sed -e 's/^  assign job_waiting = state == IDLE || (state == WAIT_SYMBOL \&\& !needed_symbol_done);$/  logic symbol_done_late;\n  always_ff @(posedge clk) symbol_done_late <= needed_symbol_done;\n  assign job_waiting = state == IDLE || (state == WAIT_SYMBOL \&\& !symbol_done_late);/' \
  rtl/slrx_seq.sv > "$BUILD/slrx_seq_late.sv"
grep -q symbol_done_late "$BUILD/slrx_seq_late.sv"
LATE=$(echo "$FILES" | sed "s#rtl/slrx_seq.sv#$BUILD/slrx_seq_late.sv#")
$SIMULATE --timescale 1ns/1ps $LATE $BENCH $CHECK --top slrx_tb +test=workload \
  +period_ns=0.941176 > "$BUILD/late.log" 2>&1 || true
grep -q "BENCH PASS" "$BUILD/late.log"
grep -q "GATING CHECK FAIL" "$BUILD/late.log"
echo "late enable: BENCH PASS and GATING CHECK FAIL as they must"
