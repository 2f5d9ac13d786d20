# ============================================================================
# pins.tcl : the pins of the 1050 MHz grade at the base revision's places
# ============================================================================
# Drop-in: the grade places its pins as the base revision does, every signal
# pin at its frozen layer and place (flow/base_pins.tcl).

source [file join [file dirname [info script]] .. flow pins.tcl]
