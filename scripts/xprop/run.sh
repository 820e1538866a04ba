#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

usage() {
  echo "usage: scripts/xprop/run.sh rtl | netlist [NETLIST.v] | files NAME FILE..." >&2
  exit 2
}

fail() {
  echo "xprop $mode: $1"
  echo "xprop $mode: FAIL"
  exit 1
}

mode=${1:-}
[ -n "$mode" ] || usage
shift

root=$(pwd)
[ -f "$root/rtl/wse_engine.sv" ] || { echo "xprop: run from the repository root"; exit 2; }
models=("$root/sim/fakeram7_64x256.sv" "$root/sim/ICGx1_ASAP7_75t_L.sv")

# Collect the design files
case $mode in
  rtl)
    design=("$root"/rtl/*.sv "${models[@]}")
    work=$root/build/checks/xprop/rtl
    ;;
  netlist)
    netlist=${1:-$root/build/flow/results/asap7/wse_engine/base/1_2_yosys.v}
    [ -f "$netlist" ] || fail "no synthesized netlist at $netlist"
    work=$root/build/checks/xprop/netlist
    mkdir -p "$work"

    # Build the cell models and make sure every cell of the netlist has one
    scripts/cell_models.sh "$work/asap7_cells.v" || fail "the cell models could not be built"
    known=$(grep -ho '^module [A-Za-z0-9_]*' "$work/asap7_cells.v" "${models[@]}" | awk '{print $2}' | sort -u)
    used=$(grep -oE '^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s|^\s*fakeram7_64x256\s' "$netlist" | tr -d ' ' | sort -u)
    missing=$(comm -13 <(echo "$known") <(echo "$used"))
    [ -z "$missing" ] || fail "no model for: $(echo $missing)"
    echo "xprop $mode: $(echo "$used" | wc -l) cell types in $netlist"
    design=("$netlist" "$work/asap7_cells.v" "${models[@]}")
    ;;
  files)
    name=${1:-}
    [ -n "$name" ] && [ $# -ge 2 ] || usage
    shift
    design=("$@")
    work=$root/build/checks/xprop/$name
    ;;
  *)
    usage
    ;;
esac

mkdir -p "$work"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# Compile and run
echo "xprop $mode: compiling ${#design[@]} files"
iverilog -g2012 -s xprop_tb -o "$work/xprop.vvp" "$root/scripts/xprop/xprop_tb.sv" "${design[@]}" \
  > "$work/compile.log" 2>&1
status=$?
cat "$work/compile.log"
[ $status -eq 0 ] || fail "iverilog stopped with status $status"

echo "xprop $mode: simulating"
timeout 1800 vvp -n "$work/xprop.vvp" 2>&1 | tee "$work/sim.log"
status=$?
[ $status -eq 0 ] || fail "vvp stopped with status $status"

# Judge by the testbench's own verdict
if grep -q '^xprop: RESULT PASS$' "$work/sim.log" && ! grep -q 'RESULT FAIL' "$work/sim.log"; then
  echo "xprop $mode: PASS"
  exit 0
fi
fail "the testbench reported unknown control outputs or did not finish"
