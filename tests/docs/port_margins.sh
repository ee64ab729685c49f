#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=${ROOT:-$here/../..}
python=${PYTHON:-python3}
out=${1:-${PORT_MARGINS_TEST_OUT:-${BUILD:-$root/build}/tests/port_margins}}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# $1 case: the script on the case's two trees. Every case starts with an old
# table in place, which a failed run must leave as it was.
margins() {
  echo "old table" > "$out/$1/port_margins.rst"
  "$python" "$root/scripts/docs/port_margins.py" \
    --before "$out/$1/before" --before-top lockhart_nlc-eco --before-name "the earlier run" \
    --after "$out/$1/after" --after-name "the later run" --out "$out/$1/port_margins.rst"
}

expect_failure() {
  local name=$1 text=$2
  if margins "$name" > "$out/$name.log" 2>&1; then
    echo "$name: passed a bad input"
    failed=$((failed + 1))
  elif ! grep -q -- "$text" "$out/$name.log"; then
    echo "$name: failed without '$text', see $out/$name.log"
    failed=$((failed + 1))
  elif [ "$(cat "$out/$name/port_margins.rst")" != "old table" ]; then
    echo "$name: failed but changed the old table"
    failed=$((failed + 1))
  else
    echo "$name: fails as it should: $(grep -m 1 -- "$text" "$out/$name.log")"
    passed=$((passed + 1))
  fi
}

# SMALL SIGN-OFF TREES
# Rows from release 1.1.1's timing results, with '|' for a tab: the worst
# row of each port bus in each file, one register path, and for every level
# its reference pin at the corner. The later run gains 5 ps of setup on
# band_in_data[0] and keeps its top in the default folder.
rows() {
  tr '|' '\t'
}

top_rows() {
  case $1/$2 in
    func/SS) rows <<'EOF'
reference|clk|basis_forward_data[9]$_SDFF_PP0_/CLK|0.479798
slack|max|setup|0|0.056691|u_slice0/band_in_data[0]|band_in_data[0]
slack|max|setup|0|0.063893|u_slice0/band_in_valid|band_in_valid[0]
slack|max|setup|0|0.106413|u_slice3/scan_in[1]|scan_in[13]
slack|max|setup|0|0.324310|link_valid$_SDFF_PP0_/D|resid_in_valid
slack|max|setup|0|0.325902|link_data[39]$_SDFF_PP0_/D|resid_in_data[39]
slack|max|setup|0|0.433312|u_reset_sync.first_stage$_DFF_P_/D|rst_n
slack|max|setup|0|0.074246|clip_flag[3]$_SDFF_PP0_/D|fold_below[64]$_SDFF_PP0_/QN
slack|max|output setup|1|0.148211|scan_out[13]|u_slice3/scan_out[1]
slack|max|output setup|1|0.293508|corr_out_data[52]|corr_out_data[52]$_SDFF_PP0_/QN
slack|max|output setup|1|0.410755|status_out_data[31]|status_out_data[31]$_SDFF_PP0_/QN
slack|min|hold|0|0.060905|link_data[20]$_SDFF_PP0_/D|resid_in_data[20]
slack|min|hold|0|0.145330|u_slice1/band_in_data[3]|band_in_data[35]
slack|min|output hold|1|0.112006|status_out_data[30]|status_out_data[30]$_SDFF_PP0_/QN
slack|min|output hold|1|0.114499|corr_out_data[105]|corr_out_data[105]$_SDFF_PP0_/QN
EOF
    ;;
    func/FF) rows <<'EOF'
reference|clk|answer_status[8]$_SDFF_PP0_/CLK|0.292799
slack|max|setup|0|0.232220|u_slice0/band_in_data[0]|band_in_data[0]
slack|max|setup|0|0.444674|link_valid$_SDFF_PP0_/D|resid_in_valid
slack|max|setup|0|0.465255|u_reset_sync.first_stage$_DFF_P_/D|rst_n
slack|max|output setup|1|0.446974|corr_out_data[41]|corr_out_data[41]$_SDFF_PP0_/QN
slack|min|hold|0|0.010064|link_data[32]$_SDFF_PP0_/D|resid_in_data[32]
slack|min|hold|0|0.015428|link_valid$_SDFF_PP0_/D|resid_in_valid
slack|min|hold|0|0.027306|corr_out_data[10]$_SDFF_PP0_/SI|scan_in[22]
slack|min|hold|0|0.048644|u_slice3/band_in_data[3]|band_in_data[99]
slack|min|hold|0|0.005985|basis_forward_data[35]$_SDFF_PP0_/SI|basis_forward_data[27]$_SDFF_PP0_/QN
slack|min|output hold|1|0.046116|scan_out[20]|partition_reset_n$_DFF_P_/QN
slack|min|output hold|1|0.053630|status_out_data[30]|status_out_data[30]$_SDFF_PP0_/QN
slack|min|output hold|1|0.054626|corr_out_valid[1]|corr_out_valid[1]$_SDFF_PP0_/QN
EOF
    ;;
    shift/SS) rows <<'EOF'
reference|clk|basis_forward_data[9]$_SDFF_PP0_/CLK|0.479798
slack|max|setup|0|8.517119|link_data[42]$_SDFF_PP0_/SE|scan_en
slack|max|setup|0|9.056691|u_slice0/band_in_data[0]|band_in_data[0]
slack|max|setup|0|9.106413|u_slice3/scan_in[1]|scan_in[13]
slack|max|output setup|1|9.148210|scan_out[13]|u_slice3/scan_out[1]
slack|max|output setup|1|9.293507|corr_out_data[52]|corr_out_data[52]$_SDFF_PP0_/QN
slack|min|hold|0|0.042988|basis_forward_data[14]$_SDFF_PP0_/SE|scan_en
slack|min|output hold|1|0.111752|scan_out[2]|u_slice0/scan_out[2]
EOF
    ;;
    shift/FF) rows <<'EOF'
reference|clk|answer_status[8]$_SDFF_PP0_/CLK|0.292799
slack|max|setup|0|9.022708|link_data[42]$_SDFF_PP0_/SE|scan_en
slack|max|output setup|1|9.329099|scan_out[15]|u_slice3/scan_out[3]
slack|min|hold|0|0.017783|basis_forward_data[14]$_SDFF_PP0_/SE|scan_en
slack|min|hold|0|0.027306|corr_out_data[10]$_SDFF_PP0_/SI|scan_in[22]
slack|min|hold|0|0.048644|u_slice3/band_in_data[3]|band_in_data[99]
slack|min|output hold|1|0.046116|scan_out[20]|partition_reset_n$_DFF_P_/QN
EOF
    ;;
  esac
}

partition_rows() {
  case $1/$2 in
    band_slice/SS) echo "reference|clk|u_inband.g_phase[0].upper_q[29]\$_SDFF_PP0_/CLK|0.189291" ;;
    band_slice/FF) echo "reference|clk|u_fold.g_phase[0].upper_q[107]\$_SDFF_PP0_/CLK|0.113669" ;;
    adaptation/SS) echo "reference|clk|u_correlator.g_band[1].g_word[6].g_lane.u_lane.high_q[14]\$_SDFF_PP0_/CLK|0.190815" ;;
    adaptation/FF) echo "reference|clk|u_correlator.g_band[0].g_word[0].g_lane.u_lane.low_q[10]\$_SDFF_PP0_/CLK|0.127357" ;;
  esac | rows
}

# $1 run folder, $2 top folder
tree() {
  local level mode corner folder
  for mode in func shift; do
    for corner in SS FF; do
      for level in band_slice adaptation; do
        folder=$1/$level/timing/$mode/$corner
        mkdir -p "$folder"
        partition_rows "$level" "$corner" > "$folder/sta.tsv"
      done
      folder=$1/$2/timing/$mode/$corner
      mkdir -p "$folder"
      printf 'clock\tclk\t1.000000\t\tclk\n' > "$folder/sta.tsv"
      top_rows "$mode" "$corner" >> "$folder/sta.tsv"
    done
  done
}

tree "$out/good/before" lockhart_nlc-eco
tree "$out/good/after" lockhart_nlc
sed -i 's/0\.056691\t/0.061691\t/' "$out/good/after/lockhart_nlc/timing/func/SS/sta.tsv"

# $1 case, $2 file under the later run, $3 sed expression for it
doctor() {
  cp -r "$out/good" "$out/$1"
  rm -f "$out/$1/port_margins.rst"
  sed -i "$3" "$out/$1/after/$2"
}

# GOOD TREES
# The changed margin, the false hold path of rst_n and a reference pin must
# show in the table.
table=$out/good/port_margins.rst
if margins good > "$out/good.log" 2>&1 \
  && head -1 "$table" | grep -q '^\.\. Generated by scripts/docs/port_margins.py (make port-margins); do not edit\.$' \
  && grep -q '^``band_in_\*`` *func *setup at SS *+56\.7 *``band_in_data\[0\]`` *+61\.7 *``band_in_data\[0\]`` *+5\.0$' "$table" \
  && grep -q '^``scan_out\*`` *shift *hold at FF *+46\.1 *``scan_out\[20\]`` *+46\.1 *``scan_out\[20\]`` *+0\.0$' "$table" \
  && grep -q '^``rst_n`` *func *hold at FF *not timed *not timed$' "$table" \
  && grep -q '^``adaptation`` *shift *FF *``u_correlator.*low_q\[10\]\$_SDFF_PP0_/CLK`` *127\.4 ' "$table"; then
  echo "good: passes as it should: $(cat "$out/good.log")"
  passed=$((passed + 1))
else
  echo "good: failed good trees or wrote a wrong table, see $out/good.log and $table"
  failed=$((failed + 1))
fi

# BAD TREES
doctor no_reference adaptation/timing/shift/FF/sta.tsv '/^reference/d'
expect_failure no_reference "port_margins: FAIL .*adaptation/timing/shift/FF/sta.tsv has no reference row for clock clk"

doctor empty_group lockhart_nlc/timing/func/FF/sta.tsv '/\tstatus_out_/d'
expect_failure empty_group "port_margins: FAIL .*func/FF/sta.tsv has no hold rows for the output group status_out_\*"

doctor cut_slack lockhart_nlc/timing/func/SS/sta.tsv 's/\tresid_in_data\[39\]$//'
expect_failure cut_slack "port_margins: FAIL .*func/SS/sta.tsv:[0-9]*: cannot parse the slack row"

doctor bad_slack lockhart_nlc/timing/shift/FF/sta.tsv 's/\t0\.017783\t/\t0.0177x3\t/'
expect_failure bad_slack "port_margins: FAIL .*shift/FF/sta.tsv:[0-9]*: '0.0177x3' is not a number"

doctor missing band_slice/timing/func/SS/sta.tsv '$d'
rm "$out/missing/after/band_slice/timing/func/SS/sta.tsv"
expect_failure missing "port_margins: FAIL .*band_slice/timing/func/SS/sta.tsv is missing"

doctor new_port lockhart_nlc/timing/func/SS/sta.tsv '$a slack\tmax\tsetup\t0\t0.300000\tmode_q$_DFF_P_/D\tcfg_in_mode'
expect_failure new_port "port_margins: FAIL .*func/SS/sta.tsv: input cfg_in_mode is in no port group"

echo "port-margins tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
