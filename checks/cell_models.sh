#!/usr/bin/env bash
# Kit cell models for netlist simulation, with LVT and SLVT names made from the RVT files
set -euo pipefail
out=$1
source_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
for file in "$source_dir"/asap7sc7p5t_*.v; do
    name=$(basename "$file" .v)
    cp "$file" "$out/$name.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g; s/\baltos_\([a-z_]*\)/altos_\1_l/g' "$file" > "$out/${name}_L.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g; s/\baltos_\([a-z_]*\)/altos_\1_sl/g' "$file" > "$out/${name}_SL.v"
done
ls "$out"/*.v > "$out/cells.f"
