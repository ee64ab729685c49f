#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=${ROOT:-$here/../..}
out=${BUDGET_TEST_OUT:-${BUILD:-$root/build}/tests/budgets}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

expect_failure() {
  local name=$1 text=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name: passed a bad input"
    failed=$((failed + 1))
  elif grep -q -- "$text" "$out/$name.log"; then
    echo "$name: fails as it should: $(grep -m 1 -- "$text" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "$name: failed without '$text', see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# SMALL INPUTS
# One slice with its deskew line and its two clock pins, one register in the
# slice and one at the top, timed at SS and FF in the functional mode. In
# the flat design, band_in_data[0] falls to "*" and cfg_in_enable to
# cfg_in_* in the functional mode, and scan_en to its own entry in the shift
# mode.
good=$out/good
mkdir -p "$good"
cat > "$good/band_slice.toml" <<'EOF'
[[timing.port]]
name = "*"
input_ns = [-0.04, 0.60]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_in_*"
modes = ["func"]
input_ns = [-0.04, 0.70]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [-0.04, 0.70]
EOF
printf 'module lockhart_nlc (clk);\n band_slice u_slice0 (.clk(clk));\nendmodule\n' > "$good/top.v"

scaled() {
  awk -v value="$1" -v scale="$2" 'BEGIN { printf "%.1f", value * scale }'
}

# $1 corner, $2 scale of the figures
write_corner() {
  local corner=$1 scale=$2
  {
    printf 'run band_slice %s func\nperiod_ps 1000.0\nclock_sinks 3\nmean_clock_ps 190.0\nsram_clock_pins 2\n' "$corner"
    printf 'memory u_deskew.u_line.u_mem/rclk fakeregfile_32x46\n'
    printf 'memory u_deskew.u_line.u_mem/wclk fakeregfile_32x46\n'
    printf 'input band_in_data[0] max %s u_deskew.in_data_q[0]/D\n' "$(scaled 295.8 "$scale")"
    printf 'input band_in_data[0] min %s u_deskew.in_data_q[0]/D\n' "$(scaled -174.6 "$scale")"
    printf 'input cfg_in_enable max %s enable_q/D\n' "$(scaled 242.8 "$scale")"
    printf 'input cfg_in_enable min %s enable_q/D\n' "$(scaled -131.6 "$scale")"
    printf 'output est_out_fold[0] max %s estimate_q[0]/QN\n' "$(scaled 171.0 "$scale")"
    printf 'output est_out_fold[0] min %s estimate_q[0]/QN\n' "$(scaled 72.6 "$scale")"
    printf 'end\n'
  } > "$good/ports_band_slice-$corner-func.txt"
  printf 'run clock_%s\nsinks 4\npartition_ps u_slice0 %s\nsram_clock_pins_design 2\n' "$corner" \
    "$(scaled 290.0 "$scale")" > "$good/summary_clock_$corner.txt"
  printf 'u_slice0/u_deskew.u_line.u_mem/rclk %s\nu_slice0/u_deskew.u_line.u_mem/wclk %s\n' \
    "$(scaled 481.2 "$scale")" "$(scaled 481.8 "$scale")" > "$good/sinks_$corner.txt"
  printf 'u_slice0/data_q/CLK %s\ntop_q/CLK %s\n' "$(scaled 478.0 "$scale")" "$(scaled 480.0 "$scale")" \
    >> "$good/sinks_$corner.txt"
  {
    printf 'run lockhart_nlc %s func\npartition u_slice0 band_slice 1 %s\nclock_pin u_slice0 clk\n' "$corner" \
      "$(scaled 477.5 "$scale")"
    printf 'input u_slice0 band_in_data[0] %s u_slice0/input77/A %s port_buffer676/Y\n' \
      "$(scaled 540.0 "$scale")" "$(scaled 20.0 "$scale")"
    printf 'input u_slice0 cfg_in_enable %s u_slice0/input111/A %s load_slew2880/Y\n' \
      "$(scaled 612.0 "$scale")" "$(scaled 50.0 "$scale")"
    printf 'input u_slice0 scan_en - u_slice0/hold2768/A - load_slew1140/Y\nend\n'
  } > "$good/inputs_$corner-func.txt"
  sed -e "1s/ func$/ shift/" \
    -e "s|^input u_slice0 scan_en .*|input u_slice0 scan_en $(scaled 520.0 "$scale") u_slice0/hold2768/A $(scaled 30.0 "$scale") load_slew1140/Y|" \
    "$good/inputs_$corner-func.txt" > "$good/inputs_$corner-shift.txt"
}
write_corner ss 1.0
write_corner ff 0.6

# $1 folder, then more options
report() {
  local folder=$1
  shift
  python3 "$root/scripts/budgets/budget_report.py" --levels "band_slice=$folder/band_slice.toml" \
    --sessions "$folder" --flat "$folder" --top-netlist "$folder/top.v" --modes func --sram-clock-pins 2 \
    --report "$folder/budgets.rpt" "$@"
}

if report "$good" > "$out/good.log" 2>&1 && grep -q '^PASS budgets' "$good/budgets.rpt"; then
  echo "good: passes as it should"
  passed=$((passed + 1))
else
  echo "good: failed a good input, see $out/good.log"
  failed=$((failed + 1))
fi

# $1 case, then a file of the good inputs and a sed expression for it
doctor() {
  rm -rf "$out/$1"
  cp -r "$good" "$out/$1"
  if [ $# -eq 3 ]; then
    sed -i "$3" "$out/$1/$2"
  fi
}

# DOCTORED FIGURES
doctor late_memory sinks_ss.txt 's|^\(u_slice0/u_deskew.u_line.u_mem/rclk\) .*|\1 530.0|'
expect_failure late_memory "FAIL clock: u_slice0/u_deskew.u_line.u_mem/rclk at 530.0 ps from clk" report "$out/late_memory"

doctor early_pin summary_clock_ss.txt 's|^partition_ps u_slice0 .*|partition_ps u_slice0 270.0|'
expect_failure early_pin "FAIL clock: u_slice0/clk at 270.0 ps at ss" report "$out/early_pin"

doctor late_register sinks_ss.txt 's|^top_q/CLK .*|top_q/CLK 520.0|'
expect_failure late_register "FAIL clock: 1 registers of the top outside 480 +-35" report "$out/late_register"

doctor late_output ports_band_slice-ss-func.txt 's|^output est_out_fold\[0\] max [^ ]*|output est_out_fold[0] max 262.0|'
expect_failure late_output "FAIL band_slice-ss-func: output est_out_fold\[0\] arrives at 262.0 ps" report "$out/late_output"

doctor early_hold ports_band_slice-ff-func.txt 's|^input band_in_data\[0\] min [^ ]*|input band_in_data[0] min -20.0|'
expect_failure early_hold "FAIL band_slice-ff-func: input band_in_data\[0\] meets hold only from -20.0 ps" \
  report "$out/early_hold"

# A longer input budget for cfg_in leaves 150 ps, less than the 242.8 ps
# that the listing needs, so the budget must come from the settings.
doctor longer_budget band_slice.toml 's|^input_ns = \[-0.04, 0.70\]|input_ns = [-0.04, 0.85]|'
expect_failure longer_budget "FAIL band_slice-ss-func: input cfg_in_enable needs 242.8 ps, budget 150 ps" \
  report "$out/longer_budget"

# FLAT ARRIVALS AT THE PARTITION PINS
doctor late_input inputs_ss-func.txt 's|^\(input u_slice0 cfg_in_enable\) [^ ]*|\1 712.0|'
expect_failure late_input "FAIL inputs: u_slice0/cfg_in_enable arrives at 712.0 ps at SS in the func mode, budget 700 ps" \
  report "$out/late_input"

doctor early_input inputs_ff-func.txt 's|^\(input u_slice0 band_in_data\[0\] [^ ]* [^ ]*\) [^ ]*|\1 -55.0|'
expect_failure early_input \
  "FAIL inputs: u_slice0/band_in_data\[0\] arrives from -55.0 ps at FF in the func mode, budget -40 ps" \
  report "$out/early_input"

# A "*" budget of 500 ps, below the 540 ps that band_in_data[0] arrives at.
doctor short_budget band_slice.toml 's|^input_ns = \[-0.04, 0.60\]|input_ns = [-0.04, 0.50]|'
expect_failure short_budget \
  "FAIL inputs: u_slice0/band_in_data\[0\] arrives at 540.0 ps at SS in the func mode, budget 500 ps" \
  report "$out/short_budget"

doctor no_pin
printf '\n[[timing.port]]\nname = "coef_in_*"\nmodes = ["func"]\ninput_ns = [0.01, 0.60]\n' \
  >> "$out/no_pin/band_slice.toml"
expect_failure no_pin "FAIL inputs: u_slice0 has no input pin for coef_in_" report "$out/no_pin"

doctor no_arrival inputs_ff-func.txt 's|^\(input u_slice0 cfg_in_enable [^ ]* [^ ]*\) [^ ]*|\1 -|'
expect_failure no_arrival "FAIL inputs: u_slice0 cfg_in_\* has no pin with an arrival at FF" report "$out/no_arrival"

doctor no_inputs
rm -f "$out/no_inputs/inputs_ss-func.txt"
expect_failure no_inputs "FAIL .*inputs_ss-func.txt is missing" report "$out/no_inputs"

doctor cut_inputs inputs_ff-func.txt '/^end$/d'
expect_failure cut_inputs "FAIL .*inputs_ff-func.txt stops before its end line" report "$out/cut_inputs"

doctor bad_input inputs_ss-func.txt 's|^\(input u_slice0 cfg_in_enable\) [^ ]*|\1 late|'
expect_failure bad_input "FAIL .*inputs_ss-func.txt:5: cannot parse" report "$out/bad_input"

doctor lost_partition inputs_ss-func.txt 's|u_slice0|u_slice1|g'
expect_failure lost_partition "FAIL inputs_ss-func.txt lists the partitions u_slice1, the top holds u_slice0" \
  report "$out/lost_partition"

# SCAN INPUTS IN THE SHIFT MODE
doctor late_scan inputs_ss-shift.txt 's|^\(input u_slice0 scan_en\) [^ ]*|\1 712.0|'
expect_failure late_scan "FAIL inputs: u_slice0/scan_en arrives at 712.0 ps at SS in the shift mode, budget 700 ps" \
  report "$out/late_scan"

doctor early_scan inputs_ff-shift.txt 's|^\(input u_slice0 scan_en [^ ]* [^ ]*\) [^ ]*|\1 -45.0|'
expect_failure early_scan "FAIL inputs: u_slice0/scan_en arrives from -45.0 ps at FF in the shift mode, budget -40 ps" \
  report "$out/early_scan"

doctor no_shift_inputs
rm -f "$out/no_shift_inputs/inputs_ff-shift.txt"
expect_failure no_shift_inputs "FAIL .*inputs_ff-shift.txt is missing" report "$out/no_shift_inputs"

doctor bad_shift_input inputs_ss-shift.txt 's|^\(input u_slice0 scan_en\) [^ ]*|\1 late|'
expect_failure bad_shift_input "FAIL .*inputs_ss-shift.txt:6: cannot parse" report "$out/bad_shift_input"

doctor func_listing_as_shift
cp "$out/func_listing_as_shift/inputs_ss-func.txt" "$out/func_listing_as_shift/inputs_ss-shift.txt"
expect_failure func_listing_as_shift "FAIL .*inputs_ss-shift.txt holds no shift run at ss" report "$out/func_listing_as_shift"

# BROKEN INPUTS
doctor no_listing
rm -f "$out/no_listing/ports_band_slice-ff-func.txt"
expect_failure no_listing "FAIL .*ports_band_slice-ff-func.txt is missing" report "$out/no_listing"

doctor cut_listing ports_band_slice-ss-func.txt '/^end$/d'
expect_failure cut_listing "FAIL .*ports_band_slice-ss-func.txt stops before its end line" report "$out/cut_listing"

doctor bad_sink sinks_ff.txt 's|^top_q/CLK .*|top_q/CLK late|'
expect_failure bad_sink "FAIL .*sinks_ff.txt:4: cannot parse" report "$out/bad_sink"

doctor lost_sink sinks_ss.txt '/u_mem\/rclk/d'
expect_failure lost_sink "FAIL .*sinks_ss.txt lists 3 sinks, the summary counts 4" report "$out/lost_sink"

# SRAM CLOCK PINS
# The write clock of the deskew line lost from the flat sinks, with the
# sink count made to agree.
doctor lost_sram_pin sinks_ss.txt '/u_mem\/wclk/d'
sed -i 's|^sinks 4|sinks 3|' "$out/lost_sram_pin/summary_clock_ss.txt"
expect_failure lost_sram_pin "FAIL clock: 1 SRAM clock pins found in sinks_ss.txt, the SRAM masters give 2" \
  report "$out/lost_sram_pin"

# The write clock left out of both corners' port listings, as all_registers
# leaves it out.
doctor unlisted_sram_pin ports_band_slice-ss-func.txt '/u_mem\/wclk/d'
sed -i '/u_mem\/wclk/d' "$out/unlisted_sram_pin/ports_band_slice-ff-func.txt"
expect_failure unlisted_sram_pin \
  "FAIL band_slice-ss-func: 1 SRAM clock pins listed, the SRAM masters of band_slice give 2" report "$out/unlisted_sram_pin"

# A flat clock run that counts other SRAM clock pins than the port sessions.
doctor flat_sram_count summary_clock_ss.txt 's|^sram_clock_pins_design 2|sram_clock_pins_design 1|'
expect_failure flat_sram_count "FAIL clock: summary_clock_ss.txt counts 1 SRAM clock pins, the port sessions 2" \
  report "$out/flat_sram_count"

# A design count that differs from the flat design's.
doctor sram_count
expect_failure sram_count "FAIL clock: the SRAM masters give 2 clock pins, the flat design holds 3" \
  report "$out/sram_count" --sram-clock-pins 3

# SESSIONS
# Partition layouts that are not there stop every port session, and the
# report must still be written and name a missing listing.
expect_failure no_layouts "FAIL budgets: a timing session failed" \
  make -C "$root" --no-print-directory budgets BUILD="$out/none" BUDGET_OUT="$out/no_layouts" \
  FLAT_OUT="$good" BUDGET_FLAT_SESSIONS=
if grep -q "^FAIL .*ports_band_slice-ss-func.txt is missing" "$out/no_layouts/budgets.rpt" 2>/dev/null \
  && grep -q "^FAIL .*inputs_ss-func.txt is missing" "$out/no_layouts/budgets.rpt"; then
  echo "no_layouts: the report names the missing listings"
  passed=$((passed + 1))
else
  echo "no_layouts: no report that names the missing listings"
  failed=$((failed + 1))
fi

# One second is too short to read the libraries and extractions of a
# partition or of the flat design.
expect_failure timeout "FAIL session adaptation-ss-func timed out" \
  make -C "$root" --no-print-directory budget-ports-adaptation-ss-func BUDGET_OUT="$out/timeout" BUDGET_TIMEOUT=1
expect_failure flat_timeout "FAIL session inputs-ff-shift timed out" \
  make -C "$root" --no-print-directory budget-inputs-ff-shift BUDGET_OUT="$out/flat_timeout" BUDGET_TIMEOUT=1

echo "budgets tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
