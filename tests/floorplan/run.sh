#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
lefs=$FLOW_HOME/platforms/asap7/lef
out=${BUILD:-$here/../../build}/tests/floorplan
mkdir -p "$out"
passed=0
failed=0

run_check() {
  LEFS="$lefs/asap7_tech_1x_201209.lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef $lefs/fakeregfile_32x46.lef" \
  DEF=$1 TARGETS=$here/targets.tcl REPORT=$2 FLOW_MAX_ROUTING_LAYER=M7 FLOW_SCAN_CHAINS=4 \
  timeout 300 openroad -exit -no_splash "$here/../../scripts/check_floorplan.tcl" > "$2.log" 2>&1
}

expect() {
  if grep -q "^$1" "$2"; then
    passed=$((passed + 1))
  else
    echo "missing in $2: $1"
    failed=$((failed + 1))
  fi
}

run_check "$here/bad_slice.def" "$out/bad.rpt"
status=$?
if [ $status -eq 1 ]; then passed=$((passed + 1)); else echo "bad slice: exit $status, not 1"; failed=$((failed + 1)); fi
for item in "FAIL utilization" "FAIL orientation:u_line" "FAIL pin_side:u_line" "FAIL keep_out:u_line" \
            "FAIL pin_interfaces" "FAIL pin_sides" "FAIL pin_layers" "FAIL flow_routing_layer" "FAIL grid_pins" \
            "FAIL flow_scan_chains" "FAIL scan_swap" "FAIL chain0" "FAIL chain_cover" "FAIL scan_enable"; do
  expect "$item" "$out/bad.rpt"
done

run_check "$here/missing.def" "$out/missing.rpt"
status=$?
if [ $status -eq 1 ]; then passed=$((passed + 1)); else echo "missing DEF: exit $status, not 1"; failed=$((failed + 1)); fi
expect "FAIL error" "$out/missing.rpt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
