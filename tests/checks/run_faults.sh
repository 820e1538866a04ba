#!/usr/bin/env bash
# Failure demonstrations of the checks

set -u -o pipefail

work=build/checks/faults
mkdir -p "$work"
passed=0
failed=0

checker=(openroad -no_init -no_splash -exit -threads 2)

# Run one check and compare its outcome, and the line that explains it, with what the input calls for.
expect() {
  local outcome=$1 name=$2 reason=$3
  shift 3
  echo "check-faults: $name, expected to $outcome"
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(xprop|check_[a-z]+|scan_shift)[^:]*: ' "$work/$name.log" | grep -E "$reason|: (PASS|FAIL)$" | head -n 6 | sed 's/^/    /'
  local seen=0
  grep -qE "$reason" "$work/$name.log" && seen=1
  if [ "$outcome" = fail ] && [ $status -ne 0 ] && [ $seen -eq 1 ]; then
    echo "check-faults: $name failed as expected"
    passed=$((passed + 1))
  elif [ "$outcome" = pass ] && [ $status -eq 0 ] && [ $seen -eq 1 ]; then
    echo "check-faults: $name passed as expected"
    passed=$((passed + 1))
  else
    echo "check-faults: $name ended with status $status, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Build the inputs
python3 tests/checks/make_netlists.py "$work" || exit 1
for name in clocks_balanced clocks_skewed fanout_40; do
  NETLIST=$work/$name.v DATABASE=$work/$name.odb "${checker[@]}" tests/checks/make_database.tcl > "$work/$name.odb.log" 2>&1 \
    || { echo "check-faults: could not build $name.odb"; exit 1; }
done
for floorplan in bad:45:1.6 good:54:1.6 narrow:54:1.5; do
  IFS=: read -r name utilisation aspect <<< "$floorplan"
  NETLIST=$work/floorplan.v UTILISATION=$utilisation ASPECT=$aspect DATABASE=$work/floorplan_$name.odb \
    "${checker[@]}" tests/checks/make_floorplan.tcl > "$work/floorplan_$name.odb.log" 2>&1 \
    || { echo "check-faults: could not build floorplan_$name.odb"; exit 1; }
done

# Unknown control output
expect fail xprop_stub 'm_axis_tvalid is unknown' scripts/xprop/run.sh files stub tests/checks/xprop_stub.sv

# Enable copy fanout
expect fail fanout_60 'worst 60 sinks' env CHECK_INPUT=$work/fanout_60.v "${checker[@]}" scripts/check_fanout.tcl
expect pass fanout_40 'worst 40 sinks' env CHECK_INPUT=$work/fanout_40.v "${checker[@]}" scripts/check_fanout.tcl

# SLVT share, with SLVT fill, decap and taps that must not count
expect fail vt_heavy 'SLVT 4 of 10 ' env CHECK_INPUT=$work/vt_heavy.v "${checker[@]}" scripts/check_vt.tcl
expect pass vt_light 'SLVT 3 of 10 ' env CHECK_INPUT=$work/vt_light.v "${checker[@]}" scripts/check_vt.tcl

# Clock insertion and skew
expect fail clocks_skewed 'FAIL crossing skew' env CHECK_INPUT=$work/clocks_skewed.odb "${checker[@]}" scripts/check_clocks.tcl
expect pass clocks_balanced 'PASS crossing skew' env CHECK_INPUT=$work/clocks_balanced.odb "${checker[@]}" scripts/check_clocks.tcl
expect fail clocks_no_tree 'clock tree is not built' env CHECK_INPUT=$work/fanout_40.odb "${checker[@]}" scripts/check_clocks.tcl

# Utilisation and aspect
expect fail floorplan_bad 'FAIL utilisation' env CHECK_INPUT=$work/floorplan_bad.odb "${checker[@]}" scripts/check_utilisation.tcl
expect fail floorplan_narrow 'FAIL aspect' env CHECK_INPUT=$work/floorplan_narrow.odb "${checker[@]}" scripts/check_utilisation.tcl
expect pass floorplan_good 'PASS aspect' env CHECK_INPUT=$work/floorplan_good.odb "${checker[@]}" scripts/check_utilisation.tcl

# Scan shift, with one scan enable tied low
expect fail scan_broken 'chain 4: .* [1-9][0-9]* wrong' \
  python3 scripts/scan_shift/run.py "$work/scan_broken.v" --work "$work/scan_broken"
expect pass scan_good 'RESULT PASS' python3 scripts/scan_shift/run.py "$work/scan_good.v" --work "$work/scan_good"

echo "check-faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
