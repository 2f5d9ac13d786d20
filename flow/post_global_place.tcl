# ============================================================================
# post_global_place.tcl : stages after global placement
# ============================================================================
# Spare islands first, so that they are legalized with the rest, then the
# scan_en tree buffers back at the centre of their loads.

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_en_place.tcl]
