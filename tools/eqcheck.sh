#!/usr/bin/env bash
# Equivalence of a netlist and the RTL
set -euo pipefail

build=$1
netlist=$2
out=$3
template=$(realpath "${4:-$(dirname "$0")/eqcheck.yaml.in}")
reference=${REFERENCE:-synth/ref.v}

# Run in the real folder, because the checker refuses paths through links and inputs beside its job
cd -P "$build"
rm -rf "$out"
mkdir -p "$out"
for input in "$netlist" "$reference" "$reference.boxes"; do
    test -s "$input" || { echo "missing $input"; exit 1; }
done

# Fill in the job
liberty=$(printf "'%s', " $LIBERTY)
sed -e "s|@NETLIST@|$netlist|" -e "s|@REFERENCE@|$reference|g" -e "s|@DESIGN@|$DESIGN|g" \
    -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL_S@|$WALL_S|" -e "s|@OUT@|$out|g" \
    "$template" > "$out/job.yaml"

# Only exit 0 is a proof. The checker's code is passed on, so that a case can
# tell a difference (1) from no answer (2), which can hide a real difference.
echo "checking $netlist against $reference with $THREADS threads, at most $WALL_S s"
status=0
timeout $((WALL_S + 600)) "$EQUIV_TOOL" --config "$out/job.yaml" > "$out/stdout.txt" 2>&1 || status=$?
tail -20 "$out/stdout.txt"
if [ "$status" -ne 0 ]; then
    echo "equivalence check failed with exit $status"
    exit "$status"
fi
touch "$out/pass"
echo "equivalence check passed"
