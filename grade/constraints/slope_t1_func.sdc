# ============================================================================
# slope_t1_func.sdc : functional mode constraints of the 1050 MHz grade, ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 952   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# The layout flow sets SLOPE_TEST_FREE. It then leaves scan_en and test_mode
# free and keeps the hold checks of the reset inputs, so that it repairs the
# paths that shift mode times as well.
set test_free [expr {[info exists ::env(SLOPE_TEST_FREE)] && $::env(SLOPE_TEST_FREE)}]
if {!$test_free} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizers are in use in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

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
# Budgets count from the mean arrival of clk at the registers once the tree
# is built, and from the clock port before that.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set coef_in  [get_ports {coef_valid coef_sob coef_data*}]
set coef_out [get_ports coef_ready]
set_input_delay  {*}$core_edge -max 400 $coef_in
set_input_delay  {*}$core_edge -min 0   $coef_in
set_output_delay {*}$core_edge -max 400 $coef_out
set_output_delay {*}$core_edge -min 0   $coef_out

set strm_in  [get_ports strm_ready]
set strm_out [get_ports {strm_valid strm_data* strm_kind* strm_lane* strm_tag* strm_pass* strm_bytes* strm_len* strm_dist*}]
set_input_delay  {*}$core_edge -max 560 $strm_in
set_input_delay  {*}$core_edge -min 0   $strm_in
set_output_delay {*}$core_edge -max 560 $strm_out
set_output_delay {*}$core_edge -min 0   $strm_out

# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------
set apb_edge [at_mean_arrival pclk]

set apb_in  [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set apb_out [get_ports {pready prdata* pslverr}]
set_input_delay  {*}$apb_edge -max 4500 $apb_in
set_input_delay  {*}$apb_edge -min 0    $apb_in
set_output_delay {*}$apb_edge -max 4500 $apb_out
set_output_delay {*}$apb_edge -min 0    $apb_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry no data in functional mode. A loose budget of half a
# period keeps their ends timed all the same. Chain 0 starts in pclk.
set core_scan_in {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
}
set_input_delay  {*}$core_edge -max 476  [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min 0    [get_ports $core_scan_in]
set_input_delay  {*}$apb_edge  -max 5000 [get_ports {scan_in[0]}]
set_input_delay  {*}$apb_edge  -min 0    [get_ports {scan_in[0]}]
set_output_delay {*}$core_edge -max 476  [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset is asserted and released at any time and passes a two-stage
# synchronizer. The input delay only names the clock of the first stage; the
# bound below replaces its setup check.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge  0 [get_ports presetn]
# Bound on the wire from rst_n to its synchronizer
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
# Bound on the wire from presetn to its synchronizer
set_max_delay 952 -ignore_clock_latency -from [get_ports presetn]
if {!$test_free} {
  # No hold check on rst_n
  set_false_path -hold -from [get_ports rst_n]
  # No hold check on presetn
  set_false_path -hold -from [get_ports presetn]
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The APB side hands the core a toggle request through a synchronizer and
# holds the configuration word stable until the acknowledge returns. The
# bound keeps the word and the request within one core period of each other.
set_max_delay 952 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from APB to core
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status bits, the acknowledge and the Gray-coded counters enter pclk through
# synchronizers. The bound keeps the bits of each counter within one core
# period, so the Gray code stays intact across the crossing.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from core to APB
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
