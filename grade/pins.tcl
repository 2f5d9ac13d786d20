# ============================================================================
# pins.tcl : the pins of the 1050 MHz grade at the base revision's places
# ============================================================================
# Drop-in: every signal pin takes the layer, place and so the order that it
# has in the routed base revision (base_pins.tcl, made by make grade-pins).
# The block's pin constraints are set first, so that a pin missing from that
# list would still land on its own edge; the pin placer keeps pins that are
# already placed.

source [file join [file dirname [info script]] .. flow pins.tcl]
source [file join [file dirname [info script]] base_pins.tcl]
