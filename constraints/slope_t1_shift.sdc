# ============================================================================
# slope_t1_shift.sdc : scan shift mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports at the same period and phase.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Reset inputs bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they take twice the margin.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4  [get_ports coef_ready]
set_load 10 [get_ports {strm_valid strm_data* strm_kind* strm_lane* strm_tag* strm_pass* strm_bytes* strm_len* strm_dist*}]
set_load 10 [get_ports {pready prdata* pslverr scan_out*}]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set core_scan_in {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
}
set core_in  [get_ports [concat {rst_n coef_valid coef_sob coef_data* strm_ready} $core_scan_in]]
set core_out [get_ports {coef_ready strm_valid strm_data* strm_kind* strm_lane* strm_tag* strm_pass* strm_bytes* strm_len* strm_dist* scan_out*}]
set_input_delay  {*}$core_edge -max 2000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 2000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out

# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------
# Chain 0 starts in the pclk domain, so its scan input belongs here.
set apb_edge [at_mean_arrival pclk]

set apb_in  [get_ports {presetn paddr* psel penable pwrite pwdata* pstrb* pprot* scan_in[0]}]
set apb_out [get_ports {pready prdata* pslverr}]
set_input_delay  {*}$apb_edge -max 2000 $apb_in
set_input_delay  {*}$apb_edge -min 0    $apb_in
set_output_delay {*}$apb_edge -max 2000 $apb_out
set_output_delay {*}$apb_edge -min 0    $apb_out

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Functional crossings keep the bound of functional mode. The lockup latch at
# the end of the pclk part of chain 0 is no flip-flop, so the shift path
# through it stays fully timed.
set_max_delay 10000 -ignore_clock_latency -from [all_registers -edge_triggered -clock pclk] -to [get_clocks clk]
# No hold check on functional APB to core paths
set_false_path -hold -from [all_registers -edge_triggered -clock pclk] -to [get_clocks clk]
# Status bits, the acknowledge and the Gray-coded counters
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from core to APB
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
