#!/usr/bin/env bash
# Scan shift simulation in Poppy
set -uo pipefail

usage="usage: scan_shift.sh OUT_DIR NETLIST CHAIN_TABLE"
out_dir=${1:?$usage}
netlist=${2:?$usage}
table=${3:?$usage}
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
timeout_s=${SCAN_TIMEOUT_S:-1200}

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
bench="$root/tb/cqm_scan_tb.sv"
macro_models=("$root"/tb/models/fakeram_256x64.v "$root"/tb/models/fakeregfile_128x64.v)
for file in "$netlist" "$table" "$bench" "${macro_models[@]}"; do
  [[ -r $file ]] || fail "missing $file"
done
mkdir -p "$out_dir" || fail "cannot make $out_dir"
out_dir=$(cd "$out_dir" && pwd)
table=$(cd "$(dirname "$table")" && pwd)/$(basename "$table")

# Make the cell models
"$root/scripts/cell_models.sh" "$out_dir/cells" > "$out_dir/cells.txt" || fail "no cell models"
cell_args=()
while read -r model; do
  cell_args+=(-v "$model")
done < "$out_dir/cells.txt"

# Shift through every chain
log="$out_dir/scan_shift.log"
echo "scan_shift: $netlist, chains from $table, log $log"
timeout --kill-after=30 "$timeout_s" \
  poppy sim --top cqm_scan_tb --threads "$threads" -nospecify \
    "${cell_args[@]}" "${macro_models[@]}" "$netlist" "$bench" "+scan_table=$table" 2>&1 \
  | tee "$log" | grep --line-buffered '^scan\|SCAN\|ERROR\|rror:'
code=${PIPESTATUS[0]}
if (( code == 124 || code == 137 )); then
  fail "timed out after $timeout_s s"
elif (( code != 0 )); then
  fail "simulator exit code $code"
elif ! grep -qx 'SCAN PASS' "$log" || grep -q 'SCAN FAIL' "$log"; then
  fail "no SCAN PASS line"
fi
echo "scan_shift: every chain shifts"
