# HOLD AT GLOBAL ROUTE
# Hold is repaired here only where it fails. At a margin of 0 or more the
# repair also pads every end that meets hold narrowly, for coupling, and that
# took 464 buffers for six ends that met hold by 4 ps. A margin just under 0
# leaves that padding out. The routed ECO takes what still fails after
# extraction.
set ::env(HOLD_SLACK_MARGIN) -0.1
