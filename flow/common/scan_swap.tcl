# SCAN SWAP
# Every flop becomes its scan twin of the same drive and flavour. The twin's
# SE pin joins scan_en and its SI pin stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }
  # The twin has two pins more, so the instance is made anew under the old
  # name with the old connections.
  set old_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${old_name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $old_name
  incr swapped
}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "scan_swap: [$inst getName] is a $name, which has no scan twin"
  }
}
utl::info FLW 901 "scan_swap: $swapped flops swapped to scan flops"
