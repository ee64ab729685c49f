#!/bin/bash
set -euo pipefail

for name in EQUIV_WORK EQUIV_TOP EQUIV_RTL EQUIV_NETLIST EQUIV_HINTS EQUIV_LIBS EQUIV_CLOCKS EQUIV_WALL NUM_CORES; do
  if [ -z "${!name:-}" ]; then
    echo "equiv.sh: $name is not set" >&2
    exit 1
  fi
done
# Only exit 0 passes: a difference, no answer and any error fail.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$(realpath "$EQUIV_HINTS")" "$work/in/stages"

# REFERENCE
lib_words=()
for lib in $EQUIV_LIBS; do
  lib_words+=(--lib "$lib")
done
remove_words=()
for port in ${EQUIV_STRIP:-}; do
  remove_words+=(--remove-port "$port")
done
gatesyn ref --top "$EQUIV_TOP" "${lib_words[@]}" "${remove_words[@]}" \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1
if grep -Eq "^(x|undriven|full_case|parallel_case|z|stop) " "$work/in/ref.found"; then
  echo "equiv.sh: the reference has findings that a free golden x cannot cover:" >&2
  grep -E "^(x|undriven|full_case|parallel_case|z|stop) " "$work/in/ref.found" >&2
  exit 1
fi

# CANDIDATE
if [ -n "${EQUIV_STRIP:-}" ]; then
  python3 "$root/flow/common/strip_ports.py" "$EQUIV_NETLIST" "$work/in/net.v" --top "$EQUIV_TOP" --ports $EQUIV_STRIP
else
  cp "$EQUIV_NETLIST" "$work/in/net.v"
fi

# JOB
quoted_list() {
  local out=""
  for word in "$@"; do
    out="$out${out:+, }'$word'"
  done
  echo "[$out]"
}
constants=""
for pair in ${EQUIV_CONSTANTS:-}; do
  constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted_list $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted_list $EQUIV_CLOCKS)"
  echo "hints: ['in/stages']"
  [ -n "$constants" ] && echo "constants: {$constants}"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "threads: $NUM_CORES"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
timeout $((EQUIV_WALL + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
case $status in
  0) echo "equiv.sh: $EQUIV_TOP proved equivalent" ;;
  1) echo "equiv.sh: $EQUIV_TOP is not equivalent" >&2 ;;
  2) echo "equiv.sh: no answer within the budget" >&2 ;;
  124) echo "equiv.sh: timed out" >&2 ;;
  *) echo "equiv.sh: the checker stopped with exit $status" >&2 ;;
esac
[ $status -eq 0 ]
