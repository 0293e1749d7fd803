#!/usr/bin/env bash
# Four-state reset check in Poppy
set -uo pipefail

usage="usage: xcheck.sh OUT_DIR rtl|NETLIST"
out_dir=${1:?$usage}
design=${2:?$usage}
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
timeout_s=${XCHECK_TIMEOUT_S:-900}
starts=${XCHECK_STARTS:-random:1 0 1}

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
mkdir -p "$out_dir" || fail "cannot make $out_dir"
out_dir=$(cd "$out_dir" && pwd)

# Collect the design files
if [[ $design == rtl ]]; then
  read -r -a design_files <<< "${RTL_FILES:?RTL_FILES is not set}"
  label=rtl
else
  design_files=("$design")
  label=$(basename "$(dirname "$design")")
fi
for file in "${design_files[@]}"; do
  [[ -r $file ]] || fail "missing design file $file"
done
bench="$root/tb/cqm_xcheck_tb.sv"
macro_models=("$root"/tb/models/fakeram_256x64.v "$root"/tb/models/fakeregfile_128x64.v)
for file in "$bench" "${macro_models[@]}"; do
  [[ -r $file ]] || fail "missing $file"
done

# Make the cell models
"$root/scripts/cell_models.sh" "$out_dir/cells" > "$out_dir/cells.txt" || fail "no cell models"
cell_args=()
while read -r model; do
  cell_args+=(-v "$model")
done < "$out_dir/cells.txt"

# Run once for each start of the SRAM arrays. They power up to some pattern of ones and
# zeros that no reset clears, so each run gives them a definite one instead of X.
status=0
for start in $starts; do
  log="$out_dir/$label.${start//:/_}.log"
  echo "xcheck: $label, SRAM arrays from $start, log $log"
  timeout --kill-after=30 "$timeout_s" \
    poppy sim --top cqm_xcheck_tb --threads "$threads" -nospecify \
      --two-state="$start" --two-state-module fakeram_256x64 --two-state-module fakeregfile_128x64 \
      "${cell_args[@]}" "${macro_models[@]}" "${design_files[@]}" "$bench" 2>&1 | tee "$log" | grep --line-buffered '^xcheck\|XCHECK\|ERROR\|rror:'
  code=${PIPESTATUS[0]}
  if (( code == 124 || code == 137 )); then
    echo "xcheck: FAIL $label from $start timed out after $timeout_s s"
    status=1
  elif (( code != 0 )); then
    echo "xcheck: FAIL $label from $start, simulator exit code $code"
    status=1
  elif ! grep -qx 'XCHECK PASS' "$log" || grep -q 'XCHECK FAIL' "$log"; then
    echo "xcheck: FAIL $label from $start, no XCHECK PASS line"
    status=1
  else
    echo "xcheck: $label from $start passed"
  fi
done

if (( status == 0 )); then
  echo "XCHECK PASS $label"
else
  echo "XCHECK FAIL $label"
fi
exit $status
