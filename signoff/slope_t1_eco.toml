# ============================================================================
# slope_t1_eco.toml : sign-off configuration of the SLICE_CAUSAL revision
# ============================================================================

include = "signoff/slope_t1.limits.toml"
design  = "build/eco/src/design.json"

[vars]
flow = "build/eco/flow"
base = "build/flow/results/asap7/slope_t1/base"

[files]
synth = "build/eco/synth/slope_t1.v"
def   = "$flow/results/asap7/slope_t1/eco/6_final.def"
gds   = "$flow/results/asap7/slope_t1/eco/6_final.gds"

# ---------------------------------------------------------------- frozen
# The layout is compared with the base revision's routed design. The new
# flip-flops are new sinks of the clock tree, and the base gates that the
# change left without a load are removed. Added cells and fill need no entry.
[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs.ctrl_q[2]$_DFFE_PP_", "u_regs.hold_q[2]$_DFFE_PP_",
          "u_regs.shadow_q[2]$_DFFE_PP_", "u_loader.slice_causal_q$_DFFE_PP_",
          "u_loader.load_info_q[16]$_DFFE_PP_", "_086766_", "_092373_",
          "g_lane[0].u_lane.info_wait[16]$_DFFE_PP__1049", "g_lane[1].u_lane.info_wait[16]$_DFFE_PP__1075",
          "g_lane[2].u_lane.info_wait[16]$_DFFE_PP__1101", "g_lane[3].u_lane.info_wait[16]$_DFFE_PP__1127"]
reason = "SLICE_CAUSAL: flip-flops of CTRL bit 2 and of its loader copy, and gates and tie cells of the base left without a load"

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 300

# Area and power of the base release hold on this revision too
[[goal]]
figure = "placed_cells"
max    = 62500

[[goal]]
figure = "power_mw"
max    = 80.0

# The die of release 1.1 holds the spares too (specification, section 9.4)
[[goal]]
figure = "die_area_um2"
max    = 45205

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/slope_t1_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slope_t1_shift.sdc"]

# ---------------------------------------------------------------- ports
# Drivers and loads of every port, the functional budgets of the scan ports
# (half a core period) and the tester's budgets in shift.
[[timing.port]]
name    = ["coef_*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset passes its own two-stage synchronizer before it reaches any logic"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives both resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_toggle_q", "u_regs.request_seen", "u_regs.loaded_q", "u_regs.core_up_q",
          "u_regs.lane_busy_q", "u_regs.blocks_in_gray_q", "u_regs.blocks_out_gray_q", "u_regs.sync_errors_gray_q"]
reason = "request and acknowledge toggles, the loaded and out-of-reset levels, lane status and the Gray-coded counters, one bit per sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_q", "u_regs.hold_valid_q"]
reason = "the configuration word and its valid bit are held from the request toggle until the acknowledge returns, and the shadow loads on the synchronized toggle"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and the lockup latch are built after placement"

[[allow]]
what   = "unread_input"
names  = ["pprot", "pstrb", "pwdata"]
reason = "pprot is ignored, and only the bytes and bits of CTRL that exist are written"

[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "lockup latch between the pclk and clk parts of scan chain 0"
