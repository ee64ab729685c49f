#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=${ROOT:-$here/../..}
out=${BUDGET_MARGINS_TEST_OUT:-${BUILD:-$root/build}/tests/budget_margins}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# $1 case: make budget-margins on the case's budgets.rpt. Every case starts
# with an old table in place, which a failed run must leave as it was.
margins() {
  echo "old table" > "$out/$1/budget_margins.rst"
  make -C "$root" --no-print-directory budget-margins BUDGET_OUT="$out/$1" \
    BUDGET_MARGINS="$out/$1/budget_margins.rst"
}

expect_failure() {
  local name=$1 text=$2
  if margins "$name" > "$out/$name.log" 2>&1; then
    echo "$name: passed a bad input"
    failed=$((failed + 1))
  elif ! grep -q -- "$text" "$out/$name.log"; then
    echo "$name: failed without '$text', see $out/$name.log"
    failed=$((failed + 1))
  elif [ "$(cat "$out/$name/budget_margins.rst")" != "old table" ]; then
    echo "$name: failed but changed the old table"
    failed=$((failed + 1))
  else
    echo "$name: fails as it should: $(grep -m 1 -- "$text" "$out/$name.log")"
    passed=$((passed + 1))
  fi
}

# $1 case, then a sed expression for the good report
doctor() {
  mkdir -p "$out/$1"
  sed "$2" "$here/margins.rpt" > "$out/$1/budgets.rpt"
}

# GOOD REPORT
# Two instances of the release 1.1 report, with a slice's scan_en row left
# out. The table below its first line must match the expected one.
doctor good ''
if margins good > "$out/good.log" 2>&1 \
  && head -1 "$out/good/budget_margins.rst" | grep -q '^\.\. Written by make budget-margins from ' \
  && tail -n +2 "$out/good/budget_margins.rst" | diff - "$here/margins_table.rst" > "$out/good.diff"; then
  echo "good: passes as it should"
  passed=$((passed + 1))
else
  echo "good: failed a good report, see $out/good.log and $out/good.diff"
  failed=$((failed + 1))
fi

# BAD REPORTS
mkdir -p "$out/missing"
expect_failure missing "FAIL budget-margins: .*missing/budgets.rpt is missing"

doctor failed 's/^PASS budgets$/FAIL inputs: u_slice1\/scan_en arrives at 1033.8 ps at SS in the shift mode\nFAIL budgets/'
expect_failure failed "FAIL budget-margins: .*failed/budgets.rpt failed"

doctor failed_row '/u_slice1`` | ``rst_n``/s/| ok |$/| FAIL |/'
expect_failure failed_row "FAIL budget-margins: budgets.rpt:[0-9]*: \`\`u_slice1\`\` \`\`rst_n\`\` is judged 'FAIL'"

doctor no_verdict '/^PASS budgets$/d'
expect_failure no_verdict "FAIL budget-margins: .*no_verdict/budgets.rpt has no closing verdict"

doctor no_section '/^PARTITION INPUTS IN THE FLAT DESIGN$/d'
expect_failure no_section "FAIL budget-margins: .*has no section PARTITION INPUTS IN THE FLAT DESIGN"

doctor no_shift '/^Mode shift$/,/^PASS budgets$/{/^| ``/d}'
expect_failure no_shift "FAIL budget-margins: .*has no rows of the shift mode"

doctor bad_row '/u_adapt`` | ``rst_n``/s/| +14.0 |/| late |/'
expect_failure bad_row "FAIL budget-margins: budgets.rpt:[0-9]*: 'late' is not a figure"

doctor cut_row '/u_adapt`` | ``scan_en``/s/ | ok |$//'
expect_failure cut_row "FAIL budget-margins: budgets.rpt:[0-9]*: cannot parse"

echo "budget-margins tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
