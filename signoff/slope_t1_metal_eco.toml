# ============================================================================
# slope_t1_metal_eco.toml : sign-off configuration of the LANE_FENCE revision
# ============================================================================

include = "signoff/slope_t1.limits.toml"
design  = "build/metal_eco/src/design.json"

[vars]
flow = "build/metal_eco/flow"
base = "build/eco/flow/results/asap7/slope_t1/eco"

[files]
synth = "build/metal_eco/synth/slope_t1.v"
def   = "$flow/results/asap7/slope_t1/metal_eco/6_final.def"
gds   = "$flow/results/asap7/slope_t1/metal_eco/6_final.gds"

# ---------------------------------------------------------------- frozen
# Metal only: every cell of the ECO revision stays where it is, fill too,
# and only spare cells gain connections.
[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "LANE_FENCE is wired in metal to spare cells of the base layers"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Area and power of the base release hold on this revision too
[[goal]]
figure = "placed_cells"
max    = 62500

[[goal]]
figure = "power_mw"
max    = 80.0

[[goal]]
figure = "die_area_um2"
max    = 45205

# Three lanes carry the instrument's peak: the worst of the four single
# fences, measured by the fence bench
[[goal]]
figure = "bench_fenced_decisions_per_cycle"
min    = 6.0

[[goal]]
figure = "bench_fenced_samples_per_cycle"
min    = 0.3334

# ---------------------------------------------------------------- fence bench
[[extra_bench]]
top      = "lane_fence_tb"
files    = ["tests/fence/lane_fence_tb.sv"]
plusargs = ["+test=registers", "+test=single", "+test=loading", "+test=coding", "+test=two_lanes",
            "+test=all_fenced", "+test=core_reset", "+test=apb_reset", "+test=transfer"]

[[extra_bench]]
top      = "fence_cut_tb"
files    = ["tests/fence/fence_cut_tb.sv"]
plusargs = ["+test=cut_fenced", "+test=cut_all_fenced"]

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
from   = ["u_regs.hold_q", "u_regs.hold_valid_q", "spare_15_sdfh_0", "spare_15_sdfh_1", "spare_15_sdfh_2", "spare_15_sdfh_3"]
reason = "the configuration word and its valid bit are held from the request toggle until the acknowledge returns, and the shadow loads on the synchronized toggle; the spare flip-flops of island 15 hold LANE_FENCE (fence_hold_q) (specification, section 10)"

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
