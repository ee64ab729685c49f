#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=${ROOT:-$here/../..}
python=${PYTHON:-python3}
out=${1:-${BUILD:-$root/build}/tests/metal_fix}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

rows() {
  tr '|' '\t'
}

# $1 case, $2 expected text, then the script's arguments.
expect_failure() {
  local name=$1 text=$2
  shift 2
  if "$python" "$root/scripts/timing/metal_fix.py" "$@" > "$out/$name.log" 2>&1; then
    echo "$name: passed a bad input"
    failed=$((failed + 1))
  elif ! grep -q -- "$text" "$out/$name.log"; then
    echo "$name: failed without '$text', see $out/$name.log"
    failed=$((failed + 1))
  else
    echo "$name: fails as it should: $(grep -m 1 -- "$text" "$out/$name.log")"
    passed=$((passed + 1))
  fi
}

expect_line() {
  local name=$1 text=$2
  shift 2
  if ! "$python" "$root/scripts/timing/metal_fix.py" "$@" > "$out/$name.log" 2>&1; then
    echo "$name: failed on a good input, see $out/$name.log"
    failed=$((failed + 1))
  elif ! grep -q -- "$text" "$out/$name.log"; then
    echo "$name: no '$text' in $out/$name.log"
    failed=$((failed + 1))
  else
    echo "$name: passes as it should"
    passed=$((passed + 1))
  fi
}

# PATH REPORTS
# Band 1's clip path before and after the ECO, cut to its last stages.
rows > "$out/before.tsv" <<'EOF'
run|extracted|clk
end|clip_flag[1]$_SDFF_PP0_/D|74.34|1360.60|fold_below[0]$_SDFF_PP0_/QN
point|clip_flag[1]$_SDFF_PP0_/D|fold_below[0]$_SDFF_PP0_/QN|SDFHx1_ASAP7_75t_L|115.18|119.61|582.09
point|clip_flag[1]$_SDFF_PP0_/D|_06615_/Y|NOR2x1_ASAP7_75t_L|120.26|130.41|1286.23
point|clip_flag[1]$_SDFF_PP0_/D|clip_flag[1]$_SDFF_PP0_/D|SDFHx1_ASAP7_75t_R|120.37|130.68|1286.26
EOF
rows > "$out/after.tsv" <<'EOF'
run|extracted|clk
end|clip_flag[1]$_SDFF_PP0_/D|22.60|1362.61|fold_below[0]$_SDFF_PP0_/QN
point|clip_flag[1]$_SDFF_PP0_/D|fold_below[0]$_SDFF_PP0_/QN|SDFHx1_ASAP7_75t_L|115.18|119.61|582.09
point|clip_flag[1]$_SDFF_PP0_/D|_06615_/Y|NOR2x1_ASAP7_75t_L|120.26|130.41|1291.61
point|clip_flag[1]$_SDFF_PP0_/D|spare_oa21_20_0/A2|OA21x2_ASAP7_75t_R|117.72|130.95|1291.84
point|clip_flag[1]$_SDFF_PP0_/D|spare_oa21_20_0/Y|OA21x2_ASAP7_75t_R|117.72|130.95|1339.89
point|clip_flag[1]$_SDFF_PP0_/D|clip_flag[1]$_SDFF_PP0_/D|SDFHx1_ASAP7_75t_R|120.37|130.68|1340.01
EOF
expect_line good_paths "cost=51.74 split=_06615_/Y upstream=5.38" cost --before "$out/before.tsv" --after "$out/after.tsv"

head -n 4 "$out/after.tsv" > "$out/cut.tsv"
expect_failure cut_path "does not end there" cost --before "$out/before.tsv" --after "$out/cut.tsv"
sed 's/1339.89/1339,89/' "$out/after.tsv" > "$out/comma.tsv"
expect_failure bad_number "cannot read a number" cost --before "$out/before.tsv" --after "$out/comma.tsv"
expect_failure missing_report "is missing" cost --before "$out/before.tsv" --after "$out/none.tsv"
sed 's/clip_flag\[1\]/clip_flag[2]/g' "$out/after.tsv" > "$out/other.tsv"
expect_failure other_end "not in" cost --before "$out/before.tsv" --after "$out/other.tsv"

# SIGN-OFF TABLES
# A level's setup slacks in ns, as sign-off writes them.
table() {
  mkdir -p "$out/$1/timing/func/SS"
  rows > "$out/$1/timing/func/SS/sta.tsv"
}
table good <<'EOF'
slack|max|setup|0|0.016074|u_a/D|u_b/QN
slack|max|setup|0|0.200000|u_c/D|u_d/QN
slack|max|output setup|1|0.150000|out[0]|u_e/QN
slack|min|hold|0|0.024107|u_a/D|u_b/QN
worst|max|0.016074
end
EOF
expect_line good_table "endpoints=3 kept=2 share=66.7 worst=16.1" margins --cost 110 --level "good=$out/good:9.0"
expect_line needed_rounded "needed=120 endpoints=3 kept=2" margins --cost 110.2 --level "good=$out/good:9.0"

grep -v '^end' "$out/good/timing/func/SS/sta.tsv" | table cut_table
expect_failure cut_table "cut short" margins --cost 110 --level "cut=$out/cut_table:9.0"
sed 's/0.200000/0,2/' "$out/good/timing/func/SS/sta.tsv" | table bad_slack
expect_failure bad_slack "cannot read the slack" margins --cost 110 --level "bad=$out/bad_slack:9.0"
sed 's/^worst\tmax\t0.016074/worst\tmax\t0.010000/' "$out/good/timing/func/SS/sta.tsv" | table wrong_worst
expect_failure wrong_worst "not the stated worst" margins --cost 110 --level "wrong=$out/wrong_worst:9.0"
grep -v 'u_c/D' "$out/good/timing/func/SS/sta.tsv" | sed 's/u_a\/D/u_e\/D/' | sed '1i slack\tmax\tsetup\t0\t0.016074\tu_e/D\tu_f/QN' | table twice
expect_failure listed_twice "listed twice" margins --cost 110 --level "twice=$out/twice:9.0"
expect_failure missing_table "is missing" margins --cost 110 --level "none=$out/none:9.0"
expect_failure bad_level "cannot read --level" margins --cost 110 --level "$out/good"

echo "metal fix tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
