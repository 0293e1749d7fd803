#!/usr/bin/env bash
# Net activity of one testbench run in Poppy
set -uo pipefail

usage="usage: power_activity.sh OUT_DIR NETLIST TEST"
out_dir=${1:?$usage}
netlist=${2:?$usage}
test_name=${3:?$usage}
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
timeout_s=${POWER_SIM_TIMEOUT_S:-2400}

fail() {
  echo "power_activity: FAIL $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
read -r -a rtl_files <<< "${RTL_FILES:?RTL_FILES is not set}"
read -r -a bench_files <<< "${BENCH_FILES:?BENCH_FILES is not set}"
for file in "$netlist" "${rtl_files[@]}" "${bench_files[@]}"; do
  [[ -r $file ]] || fail "missing $file"
done
mkdir -p "$out_dir" || fail "cannot make $out_dir"
out_dir=$(cd "$out_dir" && pwd)

# Make the cell models
"$root/scripts/cell_models.sh" "$out_dir/cells" > "$out_dir/cells.txt" || fail "no cell models"
cell_args=()
while read -r model; do
  cell_args+=(-v "$model")
done < "$out_dir/cells.txt"

# Run the simulator, stopping at the end of the window when one is given.
# Registers, cell states and memory arrays start at 0 rather than X, so that data which the run never writes
# holds a steady value instead of leaving nets unknown in the window.
simulate() {
  local label=$1
  shift
  timeout --kill-after=30 "$timeout_s" \
    poppy sim --top cqm_tb --threads "$threads" -nospecify --x-initial 0 -initreg 0 \
      --status "$out_dir/$test_name.$label.status" --status-ended "$@" "+test=$test_name" \
      > "$out_dir/$test_name.$label.log" 2>&1
  code=$?
  if (( code == 124 || code == 137 )); then
    fail "$label run of $test_name timed out after $timeout_s s"
  fi
}

# Find the window of the run on the RTL
echo "power_activity: $test_name on the RTL, for the window"
rtl_log="$out_dir/$test_name.rtl.log"
simulate rtl "${cell_args[@]}" "${rtl_files[@]}" "${bench_files[@]}"
grep -qx 'BENCH PASS' "$rtl_log" && (( code == 0 )) || fail "RTL run of $test_name failed (exit code $code), see $rtl_log"
begin_ns=$(awk -v key="${test_name}_begin_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$rtl_log")
end_ns=$(awk -v key="${test_name}_end_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$rtl_log")
[[ $begin_ns =~ ^[0-9]+$ && $end_ns =~ ^[0-9]+$ ]] && (( end_ns > begin_ns )) \
  || fail "no ${test_name}_begin_ns and ${test_name}_end_ns figures in $rtl_log"
echo "power_activity: window $begin_ns ns to $end_ns ns"

# Record the net activity of the netlist in the window
echo "power_activity: $test_name on $netlist"
net_log="$out_dir/$test_name.netlist.log"
activity="$out_dir/$test_name.saif"
rm -f "$activity"
packages=()
for file in "${rtl_files[@]}"; do
  [[ $file == *_pkg.sv ]] && packages+=("$file")
done
simulate netlist "${cell_args[@]}" "${packages[@]}" "$netlist" "${bench_files[@]}" \
  --activity "$activity" --activity-scope cqm_tb.dut --activity-from "${begin_ns}000" -timeout "${end_ns}000"
status=$(cat "$out_dir/$test_name.netlist.status" 2> /dev/null)
[[ $status == *"timeout "* ]] || fail "netlist run of $test_name ended before the window closed (exit code $code), see $net_log"
net_begin=$(awk -v key="${test_name}_begin_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$net_log")
[[ $net_begin == "$begin_ns" ]] || fail "the window opens at ${net_begin:-no} ns on the netlist and $begin_ns ns on the RTL"
grep -q '^(DURATION ' "$activity" 2> /dev/null || fail "no activity written to $activity"
echo "power_activity: wrote $activity"
