#!/bin/sh
# Planted cases of the clock spacing check. The clean top must pass, the top
# with sig_in 0.027 um from the clock must fail at that one place, and every
# input that cannot be checked must end in an error, never a pass.
set -u
cases=$(cd "$(dirname "$0")" && pwd)
script=$cases/../../../scripts/checks/clock_spacing.py
out=${1:-${TMPDIR:-/tmp}/clock_spacing_tests}
python=${PYTHON:-python3}
rm -rf "$out" && mkdir -p "$out" || exit 1
cp "$cases"/*.def "$cases"/tech.lef "$out"/ || exit 1
cd "$out" || exit 1

# DERIVED CASES
sed '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/d' clean.def > no_rules.def
sed 's/ + NONDEFAULTRULE CLOCK_NDR//' clean.def > no_rule_nets.def
cmp -s clean.def no_rules.def && { echo "test-clock-spacing: no_rules.def is unchanged"; exit 1; }
cmp -s clean.def no_rule_nets.def && { echo "test-clock-spacing: no_rule_nets.def is unchanged"; exit 1; }

# RUNS
failed=0
for case in clean:0 close:1 broken:2 no_rules:2 no_rule_nets:2 missing:2; do
  name=${case%:*}
  expected=${case#*:}
  "$python" "$script" --def "$name.def" --lef tech.lef --report "$name.rpt" > "$name.log" 2>&1
  status=$?
  grep -v -e '^design from' -e '^runtime' "$name.rpt" > "$name.txt" 2>/dev/null
  if [ "$status" -ne "$expected" ]; then
    echo "test-clock-spacing: $name exited $status, not $expected, see $out/$name.log"
    failed=$((failed + 1))
  elif ! diff -u "$cases/$name.expected" "$name.txt" > "$name.diff"; then
    echo "test-clock-spacing: $name reports other text, see $out/$name.diff"
    failed=$((failed + 1))
  else
    echo "test-clock-spacing: $name exits $status: $(tail -1 "$name.txt")"
  fi
done

echo "$((6 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
