#!/bin/bash
# The comparison of the ECO's figures with sign-off's must fail on a report
# that differs, lacks a figure or cannot be read.
start=$1
final=$2
work=$BUILD/tests/eco_figures
rm -rf "$work" && mkdir -p "$work"
script=$(dirname "$0")/../../flow/lockhart_nlc/eco_figures.py
passed=0
failed=0

figures=$($PYTHON "$script" --start "$start" --final "$final" --out "$work/figures.json") || { echo "eco_figures.py failed on the build"; exit 1; }
echo "$figures"

# GOOD REPORT
$PYTHON - "$work" <<'PY'
import json, sys
work = sys.argv[1]
figures = json.load(open(f'{work}/figures.json'))
json.dump({'figures': figures}, open(f'{work}/good.json', 'w'))
moved = dict(figures, cells_moved=figures['cells_moved'] + 1)
json.dump({'figures': moved}, open(f'{work}/moved.json', 'w'))
rerouted = dict(figures, nets_rerouted=figures['nets_rerouted'] - 1)
json.dump({'figures': rerouted}, open(f'{work}/rerouted.json', 'w'))
short = {key: value for key, value in figures.items() if key != 'cells_resized'}
json.dump({'figures': short}, open(f'{work}/short.json', 'w'))
open(f'{work}/broken.json', 'w').write('{"figures": {')
PY

if $PYTHON "$script" --start "$start" --final "$final" --signoff "$work/good.json" > "$work/good.log" 2>&1; then
  echo "good report: passes"
  passed=$((passed + 1))
else
  echo "good report: failed without a fault"
  failed=$((failed + 1))
fi

for bad in moved rerouted short broken; do
  if $PYTHON "$script" --start "$start" --final "$final" --signoff "$work/$bad.json" > "$work/$bad.log" 2>&1; then
    echo "$bad: passed a bad input"
    failed=$((failed + 1))
  else
    echo "$bad: fails as it should: $(tail -1 "$work/$bad.log")"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
