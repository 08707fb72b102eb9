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

# The overrun run ends with the aborts aimed at the busy and pending terms of
# the enable, and must still meet both.
if grep -q "gating check: [1-9][0-9]* aborts with a gain sum and no access in flight, [1-9][0-9]* with accesses still travelling" \
     "$BUILD/overrun.log"; then
  echo "overrun: aborts with a gain sum and with accesses travelling both seen"
else
  grep "gating check:" "$BUILD/overrun.log"
  echo "overrun: an abort aimed at the busy or pending term missed its cycle"
  exit 1
fi

# COPIES THAT THE BENCH CANNOT TELL APART
# Each passes the bench and must fail the check for its own reason: the
# enable without the units' busy loses a gain sum returned in an abort's
# cycle, the enable without the crossbar's pending flag stops reads on their
# way after an abort, and a pending flag held high keeps the processing clock
# running through the workload's idle window.
copy_run() {
  name=$1 test=$2 module=$3 reason=$4
  files=$(echo "$FILES" | sed "s#rtl/$module.sv#$BUILD/$name.sv#")
  $SIMULATE --timescale 1ns/1ps $files $BENCH $CHECK --top slrx_tb +test=$test +seed=1 \
    +period_ns=0.941176 > "$BUILD/$name.log" 2>&1 || true
  if grep -q "BENCH PASS" "$BUILD/$name.log" && grep -q "GATING CHECK FAIL" "$BUILD/$name.log" \
     && grep -q "$reason" "$BUILD/$name.log"; then
    echo "$name: BENCH PASS and GATING CHECK FAIL as they must"
  else
    grep "ERROR\|BENCH\|GATING\|gating check:" "$BUILD/$name.log" | tail -12
    echo "$name: expected BENCH PASS and GATING CHECK FAIL with \"$reason\""
    exit 1
  fi
}

sed -e 's/^  assign process_clock_enable = \(.*\)units_busy | /  assign process_clock_enable = \1/' \
  rtl/slrx_seq.sv > "$BUILD/seq_without_busy.sv"
sed -e 's/^  assign process_clock_enable = \(.*\) | xbar_unit_pending/  assign process_clock_enable = \1/' \
  rtl/slrx_seq.sv > "$BUILD/seq_without_pending.sv"
sed -e 's/^      unit_pending = unit_pending | (|unit_select\[b\]);$/      unit_pending = unit_pending | 1'"'"'b1;/' \
  rtl/slrx_xbar.sv > "$BUILD/xbar_pending_held.sv"
grep -qxF '  assign process_clock_enable = !job_waiting | subframe_start | xbar_unit_pending | !rst_n;' \
  "$BUILD/seq_without_busy.sv"
grep -qxF '  assign process_clock_enable = !job_waiting | subframe_start | units_busy | !rst_n;' \
  "$BUILD/seq_without_pending.sv"
grep -qxF "      unit_pending = unit_pending | 1'b1;" "$BUILD/xbar_pending_held.sv"

copy_run seq_without_busy abort_busy slrx_seq "demapper gain sum [0-9] differs"
copy_run seq_without_pending abort_busy slrx_seq "with the processing clock stopped"
copy_run xbar_pending_held workload slrx_xbar "processing clock edges in the idle window"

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
