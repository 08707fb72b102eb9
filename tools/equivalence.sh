#!/usr/bin/env bash
set -euo pipefail

kind=$1
shift
threads=${EQUIVALENCE_THREADS:-8}
budget=${EQUIVALENCE_BUDGET:-2400}
root=$(pwd -P)

# LIBRARIES
libs=()
for vt in LVT SLVT; do
  libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$PLATFORM_DIR/lib/NLDM/fakeram7_256x256.lib" "$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib")
lib_args=()
lib_list=""
for lib in "${libs[@]}"; do
  real=$(realpath "$lib")
  lib_args+=(--lib "$real")
  lib_list+="${lib_list:+, }'$real'"
done

# WORK FOLDER
# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real folder with its inputs one level below.
prepare() {
  mkdir -p "$1"
  work=$(cd "$1" && pwd -P)
  rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
  mkdir -p "$work/in"
}

# The chains drive scan_out only in the placed netlist, so the port leaves
# every netlist and the reference.
without_scan_out() {
  python3 "$root/tools/netlist_without_port.py" scan_out < "$1" > "$2"
}

case $kind in
  rtl)
    file_list=$1
    netlist=$2
    hints=$3
    prepare "$4"
    sources=()
    while read -r line; do
      line=${line%%#*}
      [[ -z "${line// }" ]] && continue
      [[ "$line" = /* ]] && sources+=("$line") || sources+=("$root/$line")
    done < "$file_list"
    gatesyn ref --top slrx "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" "${sources[@]}" \
      > "$work/reference.log" 2>&1
    without_scan_out "$netlist" "$work/in/net.v"
    cp -r "$(realpath "$hints")" "$work/in/hints"

    # The RTL leaves some values open (reads that can pass the end of an array,
    # division by zero). The reference writes them as x, which the netlist may
    # fill with any value. Both resets are held first, since ready flags and
    # state codes agree only from reset on.
    cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'slrx'
verilog_design2_top: 'slrx'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
clock_gates: as_enables
constants: {scan_en: 0, scan_mode: 0}
reset: {core_rst_n: 0, cfg_rst_n: 0}
reset_cycles: 4
control_rule: off
hints: ['in/hints']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
    ;;
  layout)
    prepare "$3"
    without_scan_out "$1" "$work/in/synthesized.v"
    without_scan_out "$2" "$work/in/placed.v"

    # Registers stay free, since the lockup latches of the chains have no
    # partner in the synthesized netlist.
    cat > "$work/job.yaml" <<JOB
input_paths: ['in/synthesized.v', 'in/placed.v']
verilog_design1_top: 'slrx'
verilog_design2_top: 'slrx'
liberty_files: [$lib_list]
mode: replace
golden_x: free
clock: ['core_clk', 'cfg_clk']
constants: {scan_en: 0, scan_mode: 0}
reset: {core_rst_n: 0, cfg_rst_n: 0}
reset_cycles: 4
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
    ;;
  *)
    echo "equivalence.sh: the first word is rtl or layout" >&2
    exit 2
    ;;
esac

# Several clocks need control_rule off, which leaves glitches and crossings to
# sign-off. Functional mode holds scan_en and scan_mode low.
cd "$work"
eqcheck --config job.yaml
