# Second repair round, after the clock roots
# Its router stopped with DRT-1231 at a pin that the first round never met, so
# the round takes its own access pins.
set ::env(CLOSE_ACCESS_PINS) $::env(LAST_ACCESS_PINS)
source flow/eco_repair.tcl
