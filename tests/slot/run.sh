#!/bin/bash
# Usage: run.sh "CHECK COMMAND" OUT
set -u
check=$1
out=$2
mkdir -p "$out"
passed=0
failed=0

write_def() {
  local path=$1 width=$2 height=$3 orient=$4
  cat > "$path" <<DEF
VERSION 5.8 ;
DESIGN lockhart_nlc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( $width $height ) ;
COMPONENTS 5 ;
    - u_adapt adaptation + FIXED ( 1080 1080 ) FN ;
- u_slice0 band_slice + FIXED ( 5400 143640 ) $orient ;
- u_slice1 band_slice + FIXED ( 5400 207360 ) N ;
- u_slice2 band_slice + FIXED ( 5400 271080 ) N ;
- u_slice3 band_slice + FIXED ( 5400 334800 ) N ;
END COMPONENTS
END DESIGN
DEF
}

# $1 case, $2 expected exit, $3 expected line
expect() {
  $check --def "$out/$1.def" --report "$out/$1.rpt" > "$out/$1.log" 2>&1
  status=$?
  if [ $status -eq "$2" ] && grep -q "^$3" "$out/$1.rpt"; then
    passed=$((passed + 1))
  else
    echo "test-slot-outline: $1 gave exit $status, expected $2 with '$3'"
    failed=$((failed + 1))
  fi
}

write_def "$out/good.def" 170000 399060 N
write_def "$out/wide.def" 171080 399060 N
write_def "$out/tall.def" 170000 430270 N
write_def "$out/rotated.def" 170000 399060 W
printf 'VERSION 5.8 ;\nDESIGN lockhart_nlc ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n' > "$out/broken.def"

expect good 0 "OUTLINE PASS"
expect wide 1 "FAIL width"
expect tall 1 "FAIL height"
expect rotated 1 "FAIL orientation"
expect broken 1 "FAIL error"
expect missing 1 "FAIL error"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
