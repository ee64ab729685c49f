#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=${ROOT:-$here/../..}
build=${BUILD:-$root/build}
folder=${HANDOFF_DIR:-$build/handoff}
out=${HANDOFF_TEST_OUT:-$build/tests/handoff}
checks=${HANDOFF_CHECKS:-}
# The sign-off run of the top that the hand-off carries
top_signoff=${HANDOFF_TOP_SIGNOFF:-lockhart_nlc}
signoff_run() { if [ "$1" = lockhart_nlc ]; then echo "$top_signoff"; else echo "$1"; fi; }
check=$root/scripts/handoff/check_handoff.py
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
started=$(date +%s)

if [ -z "$checks" ]; then
  echo "test-handoff-sdc: FAIL no checks named in HANDOFF_CHECKS"
  exit 1
fi

expect_failure() {
  local name=$1 text=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name: passed a bad input"
    failed=$((failed + 1))
  elif grep -q -F -- "$text" "$out/$name.log"; then
    echo "$name: fails as it should: $(grep -m 1 -F -- "$text" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "$name: failed without '$text', see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# $1 output folder, then make's variables
check_case() {
  local case_out=$1
  shift
  make -C "$root" --no-print-directory handoff-check-lockhart_nlc-func-ss HANDOFF_CHECK_OUT="$case_out" "$@"
}

# SHIPPED CONSTRAINTS
# Every level, mode and corner from the hand-off folder, two sessions at a
# time.
make -C "$root" --no-print-directory -k -j 2 $checks HANDOFF_CHECK_DIR="$folder" \
  HANDOFF_CHECK_OUT="$out/cases" > "$out/cases.log" 2>&1
status=$?
grep '^handoff: ' "$out/cases.log"
cases=$(echo $checks | wc -w)
good=$(grep -c '^handoff: PASS' "$out/cases.log")
if [ $status -eq 0 ] && [ "$good" -eq "$cases" ]; then
  passed=$((passed + 1))
else
  echo "shipped: $good of $cases cases pass, see $out/cases.log"
  failed=$((failed + 1))
fi

# REFERENCE PINS
# For each level, mode and corner, from the listing of its case and
# sign-off's results.
for name in $checks; do
  case_name=${name#handoff-check-}
  read -r level mode corner <<< "${case_name//-/ }"
  if python3 "$check" pick --case "$level $mode $corner" \
    --sdc "$folder/$level/sdc/${level}_${mode}_$corner.sdc" --listing "$out/cases/$case_name.txt" \
    --signoff "$build/signoff/$(signoff_run "$level")/timing/$mode/${corner^^}/sta.tsv"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# BAD FOLDERS
# Copies of the top's part of the folder, with links to the shipped files
# and an SDC of their own.
sdc_name=lockhart_nlc/sdc/lockhart_nlc_func_ss.sdc
bad_folder() {
  local copy=$1
  mkdir -p "$copy/lockhart_nlc/sdc" "$copy/band_slice" "$copy/adaptation"
  for name in lockhart_nlc/lockhart_nlc.v lockhart_nlc/lockhart_nlc_ss.spef \
    band_slice/band_slice_ss.lib adaptation/adaptation_ss.lib; do
    ln -s "$folder/$name" "$copy/$name"
  done
  cp "$folder/$sdc_name" "$copy/$sdc_name"
}

# The reference taken from the sign-off command's SDC helper again, which
# lies outside the folder.
bad_folder "$out/outside"
sed -i 's|^set outside \[list .*|source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]|' "$out/outside/$sdc_name"
expect_failure outside "sources /opt/signoff/sdc.tcl, outside the hand-off folder" \
  check_case "$out/outside/cases" HANDOFF_CHECK_DIR="$out/outside"

# The SDC helper's command without its file.
bad_folder "$out/unknown"
sed -i 's|^set outside \[list .*|set outside [at_mean_arrival clk]|' "$out/unknown/$sdc_name"
expect_failure unknown 'invalid command name "at_mean_arrival"' \
  check_case "$out/unknown/cases" HANDOFF_CHECK_DIR="$out/unknown"

# A port that the level does not have.
bad_folder "$out/warning"
echo 'set_load 5 [get_ports no_such_port]' >> "$out/warning/$sdc_name"
expect_failure warning "timer message: Warning 366" \
  check_case "$out/warning/cases" HANDOFF_CHECK_DIR="$out/warning"

# A folder without the SS extraction.
bad_folder "$out/missing"
rm "$out/missing/lockhart_nlc/lockhart_nlc_ss.spef"
expect_failure missing "lockhart_nlc/lockhart_nlc_ss.spef is missing" \
  check_case "$out/missing/cases" HANDOFF_CHECK_DIR="$out/missing"

# Sign-off's results with one input path 5 ps worse.
signoff=$out/signoff/$top_signoff/timing/func/SS
mkdir -p "$signoff"
awk -F '\t' -v OFS='\t' '$1 == "slack" && $2 == "max" && $7 == "band_in_data[0]" && !done { $5 = sprintf("%.6f", $5 - 0.005); done = 1 } 1' \
  "$build/signoff/$top_signoff/timing/func/SS/sta.tsv" > "$signoff/sta.tsv"
expect_failure slack "differ from sign-off's by more than" \
  check_case "$out/slack/cases" HANDOFF_CHECK_DIR="$folder" HANDOFF_SIGNOFF="$out/signoff"

# A wrong mean in the SDC's figures, judged on the good case's listing.
mkdir -p "$out/figures"
signoff_ss=$build/signoff/$top_signoff/timing/func/SS/sta.tsv
sed 's|^# mean clock arrival \+SS [0-9.]*|# mean clock arrival     SS 400.0|' "$folder/$sdc_name" \
  > "$out/figures/lockhart_nlc_func_ss.sdc"
expect_failure figures "mean clock arrival at SS is" \
  python3 "$check" case --case "figures" --corner ss --sdc "$out/figures/lockhart_nlc_func_ss.sdc" \
    --log "$out/cases/lockhart_nlc-func-ss.log" --listing "$out/cases/lockhart_nlc-func-ss.txt" \
    --signoff "$signoff_ss" --accepted "$root/scripts/handoff/accepted.txt"

# The FF file's figures in an SS case.
expect_failure figures_corner "the SDC's figures are for FF, the session is at SS" \
  python3 "$check" case --case "figures_corner" --corner ss --sdc "$folder/lockhart_nlc/sdc/lockhart_nlc_func_ff.sdc" \
    --log "$out/cases/lockhart_nlc-func-ss.log" --listing "$out/cases/lockhart_nlc-func-ss.txt" \
    --signoff "$signoff_ss" --accepted "$root/scripts/handoff/accepted.txt"

# The latest sink of the tree as the reference, judged on the good listing.
latest=$(awk '$1 == "sink" && (name == "" || $3 + $4 > most) { most = $3 + $4; name = $2 } END { print name }' \
  "$out/cases/lockhart_nlc-func-ss.txt")
sed "s|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {$latest}]|" "$folder/$sdc_name" \
  > "$out/figures/lockhart_nlc_latest.sdc"
expect_failure pick "from the mean, " \
  python3 "$check" pick --case "pick" --sdc "$out/figures/lockhart_nlc_latest.sdc" \
    --listing "$out/cases/lockhart_nlc-func-ss.txt" --signoff "$signoff_ss"

# The good SDC against sign-off's results with another reference pin.
sed "s|-reference_pin\tpins:[^\t]*|-reference_pin\tpins:$latest|" "$signoff_ss" > "$out/figures/sta.tsv"
expect_failure signoff_pin "is not the pin that sign-off used, $latest" \
  python3 "$check" pick --case "signoff_pin" --sdc "$folder/$sdc_name" \
    --listing "$out/cases/lockhart_nlc-func-ss.txt" --signoff "$out/figures/sta.tsv"

# GENERATOR
# Three sinks at each corner. At SS b/CLK lies on the mean. At FF a/CLK and
# b/CLK lie equally near, listed b first, and a/CLK must win by its name.
generator=$out/generator
mkdir -p "$generator/sinks" "$generator/constraints"
printf 'run band_slice ss func\nsinks 3\na/CLK 100.0\nb/CLK 101.0\nc/CLK 102.0\nend\n' \
  > "$generator/sinks/band_slice-func-ss.txt"
printf 'run band_slice ff func\nsinks 3\nb/CLK 61.0\na/CLK 61.0\nc/CLK 58.0\nend\n' \
  > "$generator/sinks/band_slice-func-ff.txt"
cp -r "$root/constraints/band_slice" "$generator/constraints/"
printf 'band_slice\t101.0\t60.0\tb/CLK\ta/CLK\t101.0\t61.0\n' > "$generator/references.tsv"
if python3 "$root/scripts/handoff/write_sdc.py" --constraints "$generator/constraints" --sinks "$generator/sinks" \
    --levels band_slice --modes func --out "$generator/good" > "$out/generator.log" 2>&1 &&
  grep -q -F -- '-reference_pin [get_pins {b/CLK}]' "$generator/good/band_slice/band_slice_func_ss.sdc" &&
  grep -q -F -- '-reference_pin [get_pins {a/CLK}]' "$generator/good/band_slice/band_slice_func_ff.sdc" &&
  cmp -s "$generator/references.tsv" "$generator/good/references.tsv"; then
  echo "generator: picks b/CLK at SS and a/CLK at FF as it should"
  passed=$((passed + 1))
else
  echo "generator: did not write b/CLK at SS, a/CLK at FF and their list, see $out/generator.log"
  failed=$((failed + 1))
fi

# A shift mode whose SS sinks put another pin on the mean.
cp "$generator/sinks/band_slice-func-ff.txt" "$generator/sinks/band_slice-shift-ff.txt"
printf 'run band_slice ss shift\nsinks 3\na/CLK 100.0\nb/CLK 102.0\nc/CLK 101.0\nend\n' \
  > "$generator/sinks/band_slice-shift-ss.txt"
expect_failure generator_modes "band_slice picks c/CLK in the shift mode at SS, b/CLK in the func mode" \
  python3 "$root/scripts/handoff/write_sdc.py" --constraints "$generator/constraints" --sinks "$generator/sinks" \
    --levels band_slice --modes func shift --out "$generator/modes"

# A constraint file that reads one more file.
echo 'source $here/extra.tcl' >> "$generator/constraints/band_slice/derates.sdc"
expect_failure generator_source "no rule for the line 'source \$here/extra.tcl'" \
  python3 "$root/scripts/handoff/write_sdc.py" --constraints "$generator/constraints" --sinks "$generator/sinks" \
    --levels band_slice --modes func --out "$generator/bad"

echo "test-handoff-sdc: $passed passed, $failed failed in $(($(date +%s) - started)) s"
[ $failed -eq 0 ]
