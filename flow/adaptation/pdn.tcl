# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins, which the top reaches from
# M7 through its macro grid. No ring: the top's straps cross the block.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their full width. M5 straps at
# the core pitch pick them up and carry them to the M6 straps above.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram_256x64 fakeram_256x128} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# COEFFICIENT BANK GRID
# Each small bank draws 2 mW through its 0.096 wide M4 bars, which dropped
# 7.6 mV (1.09%) with straps at the core pitch. Straps at half that pitch
# cross every bar twice as often.
define_pdn_grid -name coefficient -macro -voltage_domains CORE \
  -cells {fakeram7_64x28} -halo {0 0 0 0}
add_pdn_stripe -grid coefficient -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.08
add_pdn_connect -grid coefficient -layers {M4 M5}
add_pdn_connect -grid coefficient -layers {M5 M6}
