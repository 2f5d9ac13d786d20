# ============================================================================
# post_grt.tcl : slew repair after the hold buffers of global route
# ============================================================================
# Repair after global routing sizes for slew first and inserts hold buffers
# last. A hold buffer on the coefficient write bus then drives all eight
# buffer macros of the lanes, far over the slew limit, so slew is repaired
# once more.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
