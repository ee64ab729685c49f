source [file join [file dirname [info script]] .. common route_start.tcl]

# HOLD AT GLOBAL ROUTE
# Hold is repaired here only where it fails. At a margin of 0 or more the
# repair also pads every end that meets hold narrowly, for coupling, and that
# took 464 buffers for six ends that met hold by 4 ps. A margin just under 0
# leaves that padding out. The routed ECO takes what still fails after
# extraction.
set ::env(HOLD_SLACK_MARGIN) -0.1

# CLOCK LAYERS
# The trunk and its pads are balanced on M5's resistance. In the narrow
# inner channel the router took the clock nets down to M2 and M3, and the
# partitions' clk pins read 14 to 37 ps later after extraction than the
# balance had set them.
set_routing_layers -signal M2-M7 -clock M5-M7
