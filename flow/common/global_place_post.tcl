# AFTER GLOBAL PLACEMENT
# Scan chains by location, then the spare cells where the logic lies.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
