#!/bin/bash
set -u
out=$BUILD/tests/drc_windows
passed=0
failed=0

for input in "$DEF" "$NETS" "$RUN/report.json"; do
  [ -s "$input" ] || { echo "test-drc-windows: FAIL $input is missing, run make signoff first"; exit 1; }
done

# $1 case, $2 expected exit, $3 expected text, then the script's arguments
check() {
  local name=$1 expected=$2 text=$3
  shift 3
  "$PYTHON" "$SCRIPT" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$expected" ] && grep -qF -- "$text" "$out/$name.log"; then
    echo "test-drc-windows: $name exit $status as expected: $(grep -m 1 -F -- "$text" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "test-drc-windows: $name exit $status, expected $expected and '$text'; log:"
    cat "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# A copy of the run whose window files are links, with one of them replaced.
# $1 case, $2 window to drop, $3 file to put in its place (or nothing)
plant_run() {
  local folder=$out/$1
  mkdir -p "$folder/drc"
  ln -s "$RUN/report.json" "$folder/report.json"
  for file in "$RUN"/drc/window*.gds; do
    ln -s "$file" "$folder/drc/$(basename "$file")"
  done
  rm "$folder/drc/window$2.gds"
  [ -z "${3:-}" ] || cp "$3" "$folder/drc/window$2.gds"
}

rm -rf "$out" && mkdir -p "$out"

# THE RUN ITSELF
check own 0 "ECO nets:" --def "$DEF" --nets "$NETS" --run "$RUN"

# WIRING THAT CANNOT BE READ
first=$(head -n 1 "$NETS")
sed "/^ *- $first /,/;\$/ s/+ ROUTED \([A-Z0-9]*\) (/+ ROUTED \1 ( x/" "$DEF" > "$out/garbled.def"
if cmp -s "$DEF" "$out/garbled.def"; then
  echo "test-drc-windows: FAIL the garbled DEF equals the ECO's"
  exit 1
fi
check garbled_def 1 "drc_windows: FAIL" --def "$out/garbled.def" --nets "$NETS" --run "$RUN"

# A WINDOW FILE MISSING
count=$(ls "$RUN"/drc/window*.gds | wc -l)
plant_run missing $((count - 1))
check missing_window 1 "window files, and the report says the deck ran on $count" \
  --def "$DEF" --nets "$NETS" --run "$out/missing"

# A WINDOW OFF THE GRID
# Two V1 cuts 30 um apart cannot lie in one window.
"$PYTHON" - "$out/off_grid.gds" <<'PLANT'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("lockhart_nlc")
cuts = top.shapes(layout.layer(21, 0))
for x, y in ((20.0, 20.0), (50.0, 50.0)):
    cuts.insert(db.DBox(x, y, x + 0.072, y + 0.072))
layout.write(sys.argv[1])
PLANT
plant_run off_grid 0 "$out/off_grid.gds"
check off_grid 1 "fit no single window of the grid" --def "$DEF" --nets "$NETS" --run "$out/off_grid"

echo "test-drc-windows: $passed passed, $failed failed"
[ $failed -eq 0 ]
