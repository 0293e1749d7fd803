#!/usr/bin/env bash
# Cell models for every threshold voltage
set -euo pipefail

out_dir=${1:?usage: cell_models.sh OUT_DIR}
model_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out_dir"

# Copy the RVT models under the LVT and SLVT cell names, since the kit has RVT models only.
shopt -s nullglob
sources=("$model_dir"/asap7sc7p5t_*_RVT_*.v)
if (( ${#sources[@]} != 5 )); then
  echo "cell_models: expected 5 RVT model files in $model_dir, found ${#sources[@]}" >&2
  exit 1
fi
for source in "${sources[@]}"; do
  name=$(basename "$source")
  cp "$source" "$out_dir/$name"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$source" > "$out_dir/${name/_RVT_/_LVT_}"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$source" > "$out_dir/${name/_RVT_/_SLVT_}"
done
ls "$out_dir"/asap7sc7p5t_*.v
