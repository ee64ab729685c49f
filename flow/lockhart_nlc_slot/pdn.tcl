# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5 and M6 straps feed the top's own rows. M7 straps cross
# the whole die, the partitions included, and M8 and M9 form the mesh under
# the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# Each slice draws its power along the M6 straps from the M7 straps next to
# its centre line. The M7 straps of each rail are 5.4 um apart, and the
# offset puts a VDD strap 1.35 um west of that line and a VSS strap 1.35 um
# east of it. Each pitch starts with the VSS strap. TOP_M7_SHIFT moves the
# straps east, to show that the drop does not rest on that placement.
source [file join [file dirname [info script]] geometry.tcl]
set slice_centre [expr { $::slice_x + $::slice_width / 2.0 }]
set m7_offset [expr { fmod($slice_centre - 1.35 - 2.7 - $::core_lx + 5.4 * 100 + $::env(TOP_M7_SHIFT), 5.4) }]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $m7_offset

# The M8 straps of each rail are 6 um apart, since the partitions' current
# runs along M8 to the bump columns. The 1.4 um gap is the kit's spacing for
# wide M8 (1.0 um) with margin. The M9 straps stand in pairs, VDD and VSS
# 4 um apart, one pair every 30 um, with one pair centred over the
# adaptation partition's centre line.
set adaptation_centre [expr { $::adaptation_x + $::adaptation_width / 2.0 }]
set m9_offset [expr { fmod($adaptation_centre - 2.0 - $::core_lx + 30.0 * 100, 30.0) }]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 30.0 -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches above M6 keep the vias at the kit's cut spacing: 0.045 um on
# V6 and 0.046 um on V7 beside 0.032 um cuts, and a wider pitch on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# Each partition's supply pins are its M6 straps. The core grid's M7 straps
# cross them, and this grid only adds the vias.
define_pdn_grid -name partitions -macro -voltage_domains CORE \
  -cells {band_slice adaptation} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
