#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
flow=$here/../../flow/common
out=${BUILD:-$here/../../build}/tests/route_gate
passed=0
failed=0

# $1 case, $2 script, $3 grid, $4 expected exit, $5 expected text
check() {
  local folder=$out/$1
  mkdir -p "$folder"
  RESULTS_DIR=$folder REPORTS_DIR=$here STUB_GRID=$3 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
  MIN_CLK_ROUTING_LAYER=M4 ROUTE_GATE_SETUP_PS=20 ROUTE_GATE_HOLD_PS=5 ROUTE_GATE_OVERFLOW=0 \
    timeout 60 tclsh "$here/stubs.tcl" "$flow/$2" > "$folder/$2.log" 2>&1
  local status=$?
  if [ $status -eq "$4" ] && grep -qF -- "$5" "$folder/$2.log"; then
    passed=$((passed + 1))
  else
    echo "$1: $2 exit $status, expected $4 and '$5'; log:"
    cat "$folder/$2.log"
    failed=$((failed + 1))
  fi
}

# $1 case, $2 contents of 5_1_grt_overflow.txt
plant() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  printf '%s' "$2" > "$out/$1/5_1_grt_overflow.txt"
}

rm -rf "$out"
source_line="source gcell capacity and usage in the database after the last route of the stage"

# CLEAN ROUTES
check clean route_overflow.tcl "" 0 "0 tracks over the adjusted capacity on 0 gcells"
check clean route_gate.tcl "" 0 "route_gate: global routes pass"

# ROUTES OVER CAPACITY
check over route_overflow.tcl "{M2 1 1 2} {M6 3 2 1} {M7 0 0 5}" 0 "3 tracks over the adjusted capacity on 2 gcells"
check over route_gate.tcl "" 1 "route_gate: global routes end 3 tracks over the adjusted capacity on 2 gcells"

# A gcell over by less than half a track must still count as one track.
check fraction route_overflow.tcl "{M3 2 1 0.3}" 0 "1 tracks over the adjusted capacity on 1 gcells"
check fraction route_gate.tcl "" 1 "route_gate: global routes end 1 tracks over the adjusted capacity on 1 gcells"

# NO ROUTES
check unrouted route_overflow.tcl none 1 "route_overflow: no global routes in the database"
check missing route_gate.tcl "" 1 "route_gate: no overflow figure, $out/missing/5_1_grt_overflow.txt is missing"

# UNREADABLE SUMMARIES
plant report "overflow 0 tracks on 0 edges, from congestion_post_recover_power.rpt"
check report route_gate.tcl "" 1 "does not name the router's gcell usage as its source"
plant empty ""
check empty route_gate.tcl "" 1 "does not name the router's gcell usage as its source"
plant no_total "$source_line
layer M2 overflow 0 tracks on 0 gcells
total overflow unknown"
check no_total route_gate.tcl "" 1 "route_gate: no overflow figure in"
plant no_layer "$source_line
total overflow 0 tracks on 0 gcells"
check no_layer route_gate.tcl "" 1 "route_gate: no layer in"
plant garbled "$source_line
layer M2 overflow 0 tracks on 0 gcells
layer M3 overflow many
total overflow 0 tracks on 0 gcells"
check garbled route_gate.tcl "" 1 "route_gate: cannot read 'layer M3 overflow many'"
plant sum "$source_line
layer M2 overflow 4 tracks on 3 gcells
layer M3 overflow 0 tracks on 0 gcells
total overflow 0 tracks on 0 gcells"
check sum route_gate.tcl "" 1 "add up to 4 tracks, not 0"
plant rounded "$source_line
layer M2 overflow 0 tracks on 0 gcells
layer M3 overflow 0 tracks on 1 gcells
total overflow 0 tracks on 1 gcells"
check rounded route_gate.tcl "" 1 "route_gate: 'layer M3 overflow 0 tracks on 1 gcells' counts fewer tracks than gcells"

# RESERVES
export GLOBAL_ROUTING_RESERVE="M2 0.41 M3 0.22 M4 0.13 M5 0.10 M6 0.07 M7 0.06"
check reserves fastroute.tcl "" 0 "reserve M6 0.07"
export GLOBAL_ROUTING_RESERVE="M2 0.41 M3 0.22 M5 0.10 M6 0.07"
check no_reserve fastroute.tcl "" 1 "fastroute: no reserve for M4 in GLOBAL_ROUTING_RESERVE"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
