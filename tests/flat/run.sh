#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=${ROOT:-$here/../..}
out=${BUILD:-$root/build}/tests/flat
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

expect_failure() {
  local name=$1 text=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "$name: passed a bad input"
    failed=$((failed + 1))
  elif grep -q "$text" "$log"; then
    echo "$name: fails as it should: $(grep -m 1 "$text" "$log")"
    passed=$((passed + 1))
  else
    echo "$name: failed without '$text', see $log"
    failed=$((failed + 1))
  fi
}

# A missing partition SPEF stops the session before any file is read.
spefs="lockhart_nlc $out/none.spef band_slice $out/none.spef adaptation $out/none.spef"
expect_failure missing_spef "flat: FAIL SPEF .*none.spef is missing" "$out/missing_spef.log" \
  make -C "$root" --no-print-directory flat-timing-ss_func FLAT_OUT="$out/missing_spef" FLAT_SPEFS="$spefs"

# A missing netlist, likewise.
expect_failure missing_netlist "flat: FAIL netlist .*none.v is missing" "$out/missing_netlist.log" \
  make -C "$root" --no-print-directory flat-clock-ss FLAT_OUT="$out/missing_netlist" FLAT_NETLISTS="$out/none.v"

# A summary without its hold section, and one with a line that does not parse.
mkdir -p "$out/sections"
printf 'run ss_func\nsetup_wns_ps 10.0\nsetup_tns_ps 0.0\nsetup_failing_ends 0\nunannotated_drivers 0\n' \
  > "$out/sections/summary_ss_func.txt"
expect_failure missing_section "has no hold_wns_ps" "$out/missing_section.log" \
  python3 "$root/scripts/flat/check_flat.py" --kind timing --folder "$out/sections" --runs ss_func \
  --report "$out/sections/timing.rpt"
printf 'run ss_func\nsetup_wns_ps ten\n' > "$out/sections/summary_ss_shift.txt"
expect_failure unparsed_line "cannot parse 'setup_wns_ps ten'" "$out/unparsed_line.log" \
  python3 "$root/scripts/flat/check_flat.py" --kind timing --folder "$out/sections" --runs ss_shift \
  --report "$out/sections/timing.rpt"

# A partition clock pin outside its window at SS.
printf 'run clock_ss\nsinks 1000\ninsertion_min_ps 450\ninsertion_mean_ps 480\ninsertion_max_ps 520\nskew_ps 70\n' \
  > "$out/sections/summary_clock_ss.txt"
for pin in u_adapt:290 u_slice0:290 u_slice1:290 u_slice2:290 u_slice3:250; do
  echo "partition_ps ${pin%%:*} ${pin##*:}" >> "$out/sections/summary_clock_ss.txt"
done
expect_failure partition_window "FAIL ss: u_slice3/clk at 250.0 ps" "$out/partition_window.log" \
  python3 "$root/scripts/flat/check_flat.py" --kind clock --folder "$out/sections" --runs ss \
  --report "$out/sections/clock.rpt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
