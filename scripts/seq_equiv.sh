#!/usr/bin/env bash
# Sequential equivalence of a netlist and its RTL
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: LIBERTY='LIB...' seq_equiv.sh OUT_DIR NETLIST RTL_FILE..." >&2
  exit 2
fi
out=$1
netlist=$2
shift 2
rtl_files=("$@")
scripts=$(cd "$(dirname "$0")" && pwd)
time_limit=${SEQ_EQUIV_TIME_LIMIT:-3600}
memory_limit=${SEQ_EQUIV_MEMORY_KB:-12000000}

# Exit 0 is a proof and 1 a difference that the prover found. Anything else
# exits 2: a missing input, a crash, a time-out, a register name that stands
# for more than one register, or an answer that the script cannot read. A
# register that only one side has is cut into a free input (see
# seq_equiv_pairs.py): the proof holds for any value of it, and where an
# output or a paired next state reads it the prover finds a difference.
fail() {
  echo "seq_equiv: NO ANSWER: $*"
  exit 2
}

# Check the inputs
for file in "$netlist" "${rtl_files[@]}" "$scripts"/seq_equiv.tcl "$scripts"/seq_equiv_cells.v \
            "$scripts"/seq_equiv_macros.v "$scripts"/seq_equiv_tick.v "$scripts"/seq_equiv_pairs.py; do
  test -s "$file" || fail "missing $file"
done
libraries=()
for library in ${LIBERTY:-}; do
  test -s "$library" || fail "missing $library"
  # Take combinational cells only, since the models replace the sequential ones
  case $(basename "$library") in
    *_SEQ_*) ;;
    *) libraries+=("$(realpath "$library")") ;;
  esac
done
test ${#libraries[@]} -gt 0 || fail "no cell libraries in LIBERTY"
for command in yosys yosys-abc python3; do
  command -v $command > /dev/null || fail "$command is not on PATH"
done

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
netlist=$(realpath "$netlist")
rtl_paths=()
for file in "${rtl_files[@]}"; do
  rtl_paths+=("$(realpath "$file")")
done

# Make the cell models for each threshold voltage
cp "$scripts"/seq_equiv_cells.v "$out"/cells_rvt.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/' "$scripts"/seq_equiv_cells.v > "$out"/cells_lvt.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' "$scripts"/seq_equiv_cells.v > "$out"/cells_slvt.v

# Run one step with the time and memory caps, and record its time and peak memory
run_step() {
  local name=$1
  shift
  (
    ulimit -v "$memory_limit"
    /usr/bin/time -f "%e %M" -o "$out/$name.usage" timeout "$time_limit" "$@"
  ) > "$out/$name.log" 2>&1
  local status=$?
  if [ -s "$out/$name.usage" ]; then
    read -r seconds kilobytes < <(tail -1 "$out/$name.usage")
    echo "seq_equiv: $name took ${seconds} s, peak $((kilobytes / 1024)) MB, exit $status"
  fi
  if [ $status -eq 124 ]; then
    echo "seq_equiv: $name timed out after $time_limit s"
  fi
  return $status
}

# Build the two models
echo "seq_equiv: RTL ${#rtl_paths[@]} files, netlist $netlist, results in $out"
export YOSYS_MAX_THREADS=2 SEQ_EQUIV_TICK="$scripts"/seq_equiv_tick.v
SEQ_EQUIV_SIDE=rtl SEQ_EQUIV_AIGER="$out"/rtl.aig SEQ_EQUIV_FILES="${rtl_paths[*]}" \
SEQ_EQUIV_MODELS="$out/cells_rvt.v $scripts/seq_equiv_macros.v" \
  run_step rtl_model yosys -c "$scripts"/seq_equiv.tcl \
  || { tail -20 "$out"/rtl_model.log; fail "the RTL model failed, see $out/rtl_model.log"; }
SEQ_EQUIV_SIDE=netlist SEQ_EQUIV_AIGER="$out"/netlist.aig SEQ_EQUIV_FILES="$netlist" \
SEQ_EQUIV_MODELS="$out/cells_rvt.v $out/cells_lvt.v $out/cells_slvt.v $scripts/seq_equiv_macros.v" \
SEQ_EQUIV_LIBERTY="${libraries[*]}" \
  run_step netlist_model yosys -c "$scripts"/seq_equiv.tcl \
  || { tail -20 "$out"/netlist_model.log; fail "the netlist model failed, see $out/netlist_model.log"; }
for side in rtl netlist; do
  echo "seq_equiv: $side model: $(head -1 "$out/$side.aig" | \
    awk '{print $3 " inputs, " $4 " registers, " $5 " outputs, " $6 " AND gates"}')"
done

# Pair the registers by name, and cut those without a partner into free inputs
run_step pairs python3 "$scripts"/seq_equiv_pairs.py "$out"/rtl.aig "$out"/netlist.aig \
  "$out"/rtl_paired.aig "$out"/netlist_paired.aig
status=$?
grep '^seq_equiv_pairs:' "$out"/pairs.log
test $status -eq 0 || fail "registers could not be paired"

# Prove each register pair's next state and each output equal, given equal
# register pairs and any value of the free inputs. This is the induction step;
# the base case holds because both sides start at zero.
echo "seq_equiv: proving, at most $time_limit s"
run_step prove yosys-abc -c "cec -v $out/rtl_paired.aig $out/netlist_paired.aig"
status=$?
grep -E "equivalent|EQUIVALENT|UNDECIDED|^Verification|^Output" "$out"/prove.log | cut -c1-200 | head -20
if [ $status -eq 124 ]; then
  fail "the proof timed out after $time_limit s"
elif [ $status -ne 0 ]; then
  fail "the prover stopped with exit $status"
elif grep -q "NOT EQUIVALENT" "$out"/prove.log; then
  # Name what differs. The prover calls a register's next state after the
  # register, with _in appended.
  sed -n 's/^Verification failed for at least [0-9]* outputs: *//p' "$out"/prove.log | tr ' ' '\n' | grep . | \
    grep -v '^\.\.\.$' | sed -e 's/^\(.*\)_in$/seq_equiv: differs at the next state of register \1/' -e t -e 's/^/seq_equiv: differs at output /'
  echo "seq_equiv: DIFFERENT: the netlist does not match the RTL"
  exit 1
elif grep -q "^Networks are equivalent" "$out"/prove.log; then
  touch "$out"/pass
  echo "seq_equiv: PASS: the netlist matches the RTL"
  exit 0
fi
fail "no verdict in $out/prove.log"
