#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=${ROOT:-$here/../..}
out=${FLAT_TEST_OUT:-${BUILD:-$root/build}/tests/flat}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

expect_failure() {
  local name=$1 text=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "$name: passed a bad input"
    failed=$((failed + 1))
  elif grep -q "$text" "$log"; then
    echo "$name: fails as it should: $(grep -m 1 "$text" "$log")"
    passed=$((passed + 1))
  else
    echo "$name: failed without '$text', see $log"
    failed=$((failed + 1))
  fi
}

# A missing partition SPEF stops the session before any file is read.
spefs="lockhart_nlc $out/none.spef band_slice $out/none.spef adaptation $out/none.spef"
expect_failure missing_spef "flat: FAIL SPEF .*none.spef is missing" "$out/missing_spef.log" \
  make -C "$root" --no-print-directory flat-timing-ss_func FLAT_OUT="$out/missing_spef" FLAT_SPEFS="$spefs"

# A missing netlist, likewise.
expect_failure missing_netlist "flat: FAIL netlist .*none.v is missing" "$out/missing_netlist.log" \
  make -C "$root" --no-print-directory flat-clock-ss FLAT_OUT="$out/missing_netlist" FLAT_NETLISTS="$out/none.v"

# SRAM DERATE
# A flat run with the SRAM derate step left out must fail its check.
expect_failure sram_derate_off "FAIL ss_func: 0 of 13 SRAM instances timed with the SRAM derate" \
  "$out/sram_derate_off.log" make -C "$root" --no-print-directory flat-timing FLAT_TIMING_RUNS=ss_func \
  FLAT_OUT="$out/sram_derate_off" FLAT_SKIP_SRAM_DERATE=1

# A named SRAM list without the deskew line's master.
expect_failure sram_masters "flat: FAIL SRAM masters in the design: .*fakeregfile_32x46.*, named:" \
  "$out/sram_masters.log" make -C "$root" --no-print-directory flat-clock-ss FLAT_OUT="$out/sram_masters" \
  FLAT_SRAM_MASTERS="fakeram_256x64 fakeram_256x128 fakeram7_64x28"

# A SPARE IN USE WITHOUT PARASITICS
# The top's SPEF without the D_NET of a net that the metal fix drives from a
# spare. The spare's output then matches the spare pattern of the list.
used_net=eco_clip_band0_group0_full
top_spef=$(make -s --no-print-directory -C "$root" --eval 'flat-top-spef: ; @echo $(FLAT_TOP_SPEF)' flat-top-spef)
mkdir -p "$out/used_spare_spef"
name=$(awk -v net=$used_net '$1 == "*D_NET" { exit } $2 == net { print $1; exit }' "$top_spef")
awk -v name="$name" '$1 == "*D_NET" && $2 == name { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
  "$top_spef" > "$out/used_spare_spef/top.spef"
if [ "$(grep -c '^\*D_NET' "$out/used_spare_spef/top.spef")" -ne "$(($(grep -c '^\*D_NET' "$top_spef") - 1))" ]; then
  echo "used_spare_spef: could not take the D_NET of $used_net out of $top_spef"
  failed=$((failed + 1))
else
  expect_failure used_spare_spef "is in use, its net $used_net reaches" "$out/used_spare_spef.log" \
    make -C "$root" --no-print-directory flat-timing FLAT_TIMING_RUNS=ss_func FLAT_OUT="$out/used_spare_spef" \
    FLAT_TOP_SPEF="$out/used_spare_spef/top.spef"
fi

# SMALL TIMING INPUTS
# One partition pin net of 2 fF at the top and 3 fF in the slice, one
# unused full adder output on the accounted list, and two SRAMs.
fixture=$out/fixture
mkdir -p "$fixture"
printf '*SPEF "ieee 1481-1999"\n*C_UNIT 1 PF\n*NAME_MAP\n*1 net_a\n*D_NET *1 0.002\n*CONN\n*I u_slice0:est_out_fold[0] O\n*END\n' \
  > "$fixture/top.spef"
printf '*SPEF "ieee 1481-1999"\n*C_UNIT 1 PF\n*D_NET est_out_fold[0] 0.003\n*CONN\n*P est_out_fold[0] O\n*END\n' \
  > "$fixture/slice.spef"
printf '# FULL ADDERS\nu_slice0/_\\d+_/CON  full adder output that synthesis left unused\n' > "$fixture/accounted.txt"
printf '# SPARE CELLS\nspare_[a-z0-9]+_\\d+_\\d+/Y  spare cell whose output is left open\n' >> "$fixture/accounted.txt"

# The top holds one free spare and one that drives a NAND4, the slice the
# full adder, whose CON output has a net without load.
cat > "$fixture/top.v" <<'NETLIST'
module lockhart_nlc ();
 wire spare_tie_net_3;
 wire eco_clip_band0_group0_full;
 wire eco_clip_band0_not_full;
 wire net_a;
 TIELOx1_ASAP7_75t_R spare_tie_3 (.L(spare_tie_net_3));
 NOR4xp75_ASAP7_75t_R spare_nor4_3_0 (.A(spare_tie_net_3), .B(spare_tie_net_3), .C(spare_tie_net_3),
    .D(spare_tie_net_3));
 NOR4xp75_ASAP7_75t_R spare_nor4_34_0 (.A(spare_tie_net_3), .B(spare_tie_net_3), .C(spare_tie_net_3),
    .D(spare_tie_net_3), .Y(eco_clip_band0_group0_full));
 NAND4xp75_ASAP7_75t_R spare_nand4_48_0 (.A(eco_clip_band0_group0_full), .B(spare_tie_net_3),
    .C(spare_tie_net_3), .D(spare_tie_net_3), .Y(eco_clip_band0_not_full));
 band_slice u_slice0 (.est_out_fold({net_a}));
endmodule
NETLIST
cat > "$fixture/slice.v" <<'NETLIST'
module band_slice (est_out_fold);
 output [0:0] est_out_fold;
 wire _02558_;
 wire _02559_;
 FAx1_ASAP7_75t_R _27009_ (.A(_02559_), .B(_02559_), .CI(_02559_), .CON(_02558_));
 BUFx2_ASAP7_75t_R output1 (.A(_02559_), .Y(est_out_fold[0]));
endmodule
NETLIST

# $1 folder, $2 unannotated count, $3 partial count, then the annotation lines
write_run() {
  local folder=$1 unannotated=$2 partial=$3
  shift 3
  mkdir -p "$folder"
  printf 'run ss_func\nsetup_wns_ps 10.0\nsetup_tns_ps 0.0\nsetup_failing_ends 0\nhold_wns_ps 5.0\n' > "$folder/summary_ss_func.txt"
  printf 'hold_tns_ps 0.0\nhold_failing_ends 0\nunannotated_drivers %s\npartially_annotated_drivers %s\n' \
    "$unannotated" "$partial" >> "$folder/summary_ss_func.txt"
  printf 'boundary_setup_wns_ps 400.0\nboundary_hold_wns_ps 40.0\n' >> "$folder/summary_ss_func.txt"
  printf 'sram_instances 2\nsram_derated_instances 2\n' >> "$folder/summary_ss_func.txt"
  printf 'sram_derate u_slice0/u_deskew.u_line.u_mem fakeregfile_32x46 0.9000 1.1000\n' >> "$folder/summary_ss_func.txt"
  printf 'sram_derate u_adapt/u_capture.u_resid_bank.u_mem fakeram_256x128 0.9000 1.1000\n' \
    >> "$folder/summary_ss_func.txt"
  printf '%s\n' "$@" > "$folder/annotation_ss_func.txt"
}

check_timing() {
  local folder=$1
  shift
  python3 "$root/scripts/flat/check_flat.py" --kind timing --folder "$folder" --runs ss_func \
    --report "$folder/timing.rpt" --spefs lockhart_nlc "$fixture/top.spef" band_slice "$fixture/slice.spef" \
    --netlists "$fixture/top.v" "$fixture/slice.v" --sram-instances 2 --sram-derate 0.90 1.10 "$@"
}

unused="unannotated u_slice0/_27009_/CON FAx1_ASAP7_75t_R 0 u_slice0/_02558_"
free_spare="unannotated spare_nor4_3_0/Y NOR4xp75_ASAP7_75t_R 0 -"
pin_net="boundary u_slice0/est_out_fold[0] band_slice net_a 5.0"

write_run "$out/good" 2 0 "$unused" "$free_spare" "$pin_net"
if check_timing "$out/good" --accounted "$fixture/accounted.txt" > "$out/good.log" 2>&1; then
  echo "good: passes as it should"
  passed=$((passed + 1))
else
  echo "good: failed a good input, see $out/good.log"
  failed=$((failed + 1))
fi

# A summary without its hold section, and one with a line that does not parse.
mkdir -p "$out/sections"
printf 'run ss_func\nsetup_wns_ps 10.0\nsetup_tns_ps 0.0\nsetup_failing_ends 0\nunannotated_drivers 0\n' \
  > "$out/sections/summary_ss_func.txt"
expect_failure missing_section "has no hold_wns_ps" "$out/missing_section.log" \
  check_timing "$out/sections" --accounted "$fixture/accounted.txt"
printf 'run ss_func\nsetup_wns_ps ten\n' > "$out/sections/summary_ss_shift.txt"
expect_failure unparsed_line "cannot parse 'setup_wns_ps ten'" "$out/unparsed_line.log" \
  python3 "$root/scripts/flat/check_flat.py" --kind timing --folder "$out/sections" --runs ss_shift \
  --report "$out/sections/timing.rpt" --accounted "$fixture/accounted.txt" \
  --spefs lockhart_nlc "$fixture/top.spef" band_slice "$fixture/slice.spef" --netlists "$fixture/top.v" "$fixture/slice.v" \
  --sram-instances 2 --sram-derate 0.90 1.10

# ANNOTATION
# A register output without parasitics that the list does not name.
write_run "$out/extra_driver" 2 0 "$unused" \
  'unannotated u_slice0/u_coef.data_q[3]$_SDFF_PP0_/QN SDFHx1_ASAP7_75t_R 2 u_slice0/_07714_' "$pin_net"
expect_failure extra_driver 'unannotated driver u_slice0/u_coef.data_q\[3\]$_SDFF_PP0_/QN .* is not in accounted.txt' \
  "$out/extra_driver.log" check_timing "$out/extra_driver" --accounted "$fixture/accounted.txt"

# A listed driver whose net has loads after all.
write_run "$out/loaded_driver" 1 0 "unannotated u_slice0/_27009_/CON FAx1_ASAP7_75t_R 3 u_slice0/_02558_" "$pin_net"
expect_failure loaded_driver "u_slice0/_27009_/CON (FAx1_ASAP7_75t_R) has 3 loads" "$out/loaded_driver.log" \
  check_timing "$out/loaded_driver" --accounted "$fixture/accounted.txt"

# SPARE CELLS
# A spare in use whose net the SPEF lacks, listed as the timer lists it and
# once more with no load counted, and a listed driver that the netlists lack.
write_run "$out/used_spare" 2 0 "$unused" "$pin_net" \
  "unannotated spare_nor4_34_0/Y NOR4xp75_ASAP7_75t_R 1 eco_clip_band0_group0_full"
expect_failure used_spare \
  "spare_nor4_34_0/Y (NOR4xp75_ASAP7_75t_R) is in use, its net eco_clip_band0_group0_full reaches spare_nand4_48_0/A" \
  "$out/used_spare.log" check_timing "$out/used_spare" --accounted "$fixture/accounted.txt"

write_run "$out/used_spare_uncounted" 2 0 "$unused" "$pin_net" \
  "unannotated spare_nor4_34_0/Y NOR4xp75_ASAP7_75t_R 0 eco_clip_band0_group0_full"
expect_failure used_spare_uncounted "spare_nor4_34_0/Y (NOR4xp75_ASAP7_75t_R) is in use" \
  "$out/used_spare_uncounted.log" check_timing "$out/used_spare_uncounted" --accounted "$fixture/accounted.txt"

write_run "$out/unknown_spare" 2 0 "$unused" "$pin_net" "unannotated spare_nor4_9_0/Y NOR4xp75_ASAP7_75t_R 0 -"
expect_failure unknown_spare "driver spare_nor4_9_0/Y: no instance spare_nor4_9_0 in the netlists" \
  "$out/unknown_spare.log" check_timing "$out/unknown_spare" --accounted "$fixture/accounted.txt"

# A missing netlist, and one that does not parse.
expect_failure missing_netlist_file "netlist .*none.v is missing" "$out/missing_netlist_file.log" \
  check_timing "$out/good" --accounted "$fixture/accounted.txt" --netlists "$fixture/top.v" "$fixture/none.v"
sed 's/\.Y(eco_clip_band0_group0_full)/.Y eco_clip_band0_group0_full/' "$fixture/top.v" > "$fixture/broken.v"
expect_failure unparsed_netlist "netlist .*broken.v: cannot parse 'NOR4xp75_ASAP7_75t_R spare_nor4_34_0" \
  "$out/unparsed_netlist.log" check_timing "$out/good" --accounted "$fixture/accounted.txt" \
  --netlists "$fixture/broken.v" "$fixture/slice.v"

# A driver annotated in part.
write_run "$out/partial_driver" 1 1 "$unused" "partial u_slice0/output250/Y BUFx2_ASAP7_75t_SL 1 _01370_" "$pin_net"
expect_failure partial_driver "driver u_slice0/output250/Y .* is annotated in part" "$out/partial_driver.log" \
  check_timing "$out/partial_driver" --accounted "$fixture/accounted.txt"

# A missing list, and a list line without a reason.
expect_failure missing_list "none.txt is missing" "$out/missing_list.log" \
  check_timing "$out/good" --accounted "$fixture/none.txt"
printf 'u_slice0/_\\d+_/CON\n' > "$fixture/no_reason.txt"
expect_failure no_reason "no_reason.txt:1: no reason" "$out/no_reason.log" \
  check_timing "$out/good" --accounted "$fixture/no_reason.txt"

# An annotation line that does not parse.
write_run "$out/unparsed_driver" 1 0 "unannotated u_slice0/_27009_/CON FAx1_ASAP7_75t_R" "$pin_net"
expect_failure unparsed_driver "cannot parse 'unannotated u_slice0/_27009_/CON FAx1_ASAP7_75t_R'" \
  "$out/unparsed_driver.log" check_timing "$out/unparsed_driver" --accounted "$fixture/accounted.txt"

# A partition pin net that kept only the top's half.
write_run "$out/half_net" 1 0 "$unused" "boundary u_slice0/est_out_fold[0] band_slice net_a 2.0"
expect_failure half_net "net net_a of u_slice0/est_out_fold\[0\] has 2.000 fF of wire, its D_NETs 5.000 fF" \
  "$out/half_net.log" check_timing "$out/half_net" --accounted "$fixture/accounted.txt"

# SRAMS IN THE TIMING SUMMARY
# A summary without the SRAM counts, one that measured only one of its two
# SRAMs, and one whose SRAM was timed with the SDC's derate alone.
write_run "$out/no_sram_count" 1 0 "$unused" "$pin_net"
sed -i '/^sram_/d' "$out/no_sram_count/summary_ss_func.txt"
expect_failure no_sram_count "has no sram_instances, sram_derated_instances" "$out/no_sram_count.log" \
  check_timing "$out/no_sram_count" --accounted "$fixture/accounted.txt"

write_run "$out/short_sram_count" 1 0 "$unused" "$pin_net"
sed -i -e '/^sram_derate u_adapt/d' -e 's/^sram_derated_instances 2/sram_derated_instances 1/' \
  "$out/short_sram_count/summary_ss_func.txt"
expect_failure short_sram_count "FAIL ss_func: 1 of 2 SRAM instances timed with the SRAM derate" \
  "$out/short_sram_count.log" check_timing "$out/short_sram_count" --accounted "$fixture/accounted.txt"

write_run "$out/sdc_derate_only" 1 0 "$unused" "$pin_net"
sed -i -e 's/^\(sram_derate u_adapt.*\) 0.9000 1.1000/\1 0.9500 1.0500/' \
  -e 's/^sram_derated_instances 2/sram_derated_instances 1/' "$out/sdc_derate_only/summary_ss_func.txt"
expect_failure sdc_derate_only \
  "SRAM u_adapt/u_capture.u_resid_bank.u_mem (fakeram_256x128) timed with early 0.9500 and late 1.0500" \
  "$out/sdc_derate_only.log" check_timing "$out/sdc_derate_only" --accounted "$fixture/accounted.txt"

# A session count that its own measurements do not bear out.
write_run "$out/derated_count" 1 0 "$unused" "$pin_net"
sed -i 's/^\(sram_derate u_adapt.*\) 0.9000 1.1000/\1 0.9500 1.0500/' "$out/derated_count/summary_ss_func.txt"
expect_failure derated_count "FAIL ss_func: the session counts 2 SRAMs derated, its measurements give 1" \
  "$out/derated_count.log" check_timing "$out/derated_count" --accounted "$fixture/accounted.txt"

# CLOCK SUMMARIES
# One slice with both clock pins of its deskew line, one register in it
# and one at the top.
# $1 folder, $2 corner, $3 u_slice3/clk latency
write_clock() {
  local folder=$1 corner=$2 slice3=$3
  local summary=$folder/summary_clock_$corner.txt
  mkdir -p "$folder"
  printf 'run clock_%s\nsinks 4\ninsertion_min_ps 478.0\ninsertion_mean_ps 480.8\ninsertion_max_ps 483.0\n' \
    "$corner" > "$summary"
  printf 'skew_ps 5.0\nearliest_sink u_slice0/data_q/CLK 478.0\nlatest_sink u_slice0/u_deskew.u_line.u_mem/wclk 483.0\n' \
    >> "$summary"
  for pin in u_adapt:290 u_slice0:290 u_slice1:290 u_slice2:290 u_slice3:$slice3; do
    echo "partition_ps ${pin%%:*} ${pin##*:}" >> "$summary"
  done
  printf 'sram_clock_pins_design 2\nsram_clock_pins 2\n' >> "$summary"
  printf 'sram_clock_pin u_slice0/u_deskew.u_line.u_mem/rclk fakeregfile_32x46 482.0\n' >> "$summary"
  printf 'sram_clock_pin u_slice0/u_deskew.u_line.u_mem/wclk fakeregfile_32x46 483.0\n' >> "$summary"
  printf '%s\n' "u_slice0/u_deskew.u_line.u_mem/rclk 482.0" "u_slice0/u_deskew.u_line.u_mem/wclk 483.0" \
    "u_slice0/data_q/CLK 478.0" "top_q/CLK 480.0" > "$folder/sinks_$corner.txt"
}

check_clock() {
  python3 "$root/scripts/flat/check_flat.py" --kind clock --folder "$1" --runs ss --report "$1/clock.rpt" \
    --sram-clock-pins 2
}

write_clock "$out/clock_good" ss 290
if check_clock "$out/clock_good" > "$out/clock_good.log" 2>&1; then
  echo "clock_good: passes as it should"
  passed=$((passed + 1))
else
  echo "clock_good: failed a good input, see $out/clock_good.log"
  failed=$((failed + 1))
fi

# A partition clock pin outside its window at SS.
write_clock "$out/partition_window" ss 250
expect_failure partition_window "FAIL ss: u_slice3/clk at 250.0 ps" "$out/partition_window.log" \
  check_clock "$out/partition_window"

# The write clock of the deskew line lost, as all_registers loses it.
write_clock "$out/lost_sram_pin" ss 290
sed -i -e '/^sram_clock_pin .*wclk/d' -e 's/^sram_clock_pins 2/sram_clock_pins 1/' \
  "$out/lost_sram_pin/summary_clock_ss.txt"
expect_failure lost_sram_pin "FAIL ss: 1 SRAM clock pins found, the SRAM masters give 2" "$out/lost_sram_pin.log" \
  check_clock "$out/lost_sram_pin"

# An SRAM clock pin that the sinks, and so insertion and skew, leave out.
write_clock "$out/sram_pin_not_sink" ss 290
sed -i '/wclk/d' "$out/sram_pin_not_sink/sinks_ss.txt"
sed -i 's/^sinks 4/sinks 3/' "$out/sram_pin_not_sink/summary_clock_ss.txt"
expect_failure sram_pin_not_sink "SRAM clock pin u_slice0/u_deskew.u_line.u_mem/wclk (fakeregfile_32x46) is not among the sinks" \
  "$out/sram_pin_not_sink.log" check_clock "$out/sram_pin_not_sink"

# An insertion delay that the sinks listing does not give.
write_clock "$out/insertion" ss 290
sed -i 's/^insertion_max_ps 483.0/insertion_max_ps 490.0/' "$out/insertion/summary_clock_ss.txt"
expect_failure insertion "FAIL ss: insertion_max_ps 490.0, the sinks listing gives 483.0" "$out/insertion.log" \
  check_clock "$out/insertion"

# A design count that differs from the flat design's.
write_clock "$out/sram_count" ss 290
sed -i -e 's/^sram_clock_pins_design 2/sram_clock_pins_design 1/' "$out/sram_count/summary_clock_ss.txt"
expect_failure sram_count "FAIL ss: the SRAM masters give 1 clock pins, the flat design holds 2" "$out/sram_count.log" \
  check_clock "$out/sram_count"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
