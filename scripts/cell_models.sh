#!/usr/bin/env bash
# ASAP7 cell models for simulation

set -u -o pipefail

output=${1:?usage: scripts/cell_models.sh OUTPUT.v}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
library=$flow_home/platforms/asap7/lib/NLDM

# Take the slow files, which carry the same functions as every other corner. The clock gate has no function there,
# so its model comes from sim/.
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=$(ls "$library"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* 2>/dev/null | head -1)
    if [ -z "$found" ]; then
      echo "cell_models: no $group $vt Liberty file in $library"
      exit 1
    fi
    libraries+=("$found")
  done
done

command -v yosys >/dev/null || { echo "cell_models: yosys not found"; exit 1; }
echo "cell_models: writing $output from ${#libraries[@]} Liberty files"
mkdir -p "$(dirname "$output")"
yosys -q -l "${output%.v}.log" \
  -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $output" || exit 1
