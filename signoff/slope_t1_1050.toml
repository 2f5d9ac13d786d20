# ============================================================================
# slope_t1_1050.toml : sign-off configuration of the 1050 MHz grade
# ============================================================================
# The metal-only revision's function with SLICE_CAUSAL and LANE_FENCE in the
# RTL, synthesized and laid out from the start at a core clock of 1050 MHz,
# in the die, pins and macro places of the base revision.

include = "signoff/slope_t1_1050.limits.toml"
design  = "build/grade/src/design.json"

[vars]
flow = "build/grade/flow"
base = "build/flow/results/asap7/slope_t1/base"

[files]
synth = "build/grade/synth/slope_t1.v"
def   = "$flow/results/asap7/slope_t1/base/6_final.def"
gds   = "$flow/results/asap7/slope_t1/base/6_final.gds"

# ---------------------------------------------------------------- frozen
# Drop-in: the ports, pin shapes, pin order and outline of the routed base
# revision (the macro places are the floorplan check's)
[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the slot of release 1.2: same die, core, ports, pin shapes and pin order"

# ---------------------------------------------------------------- goals
# Size of the grade: the block's 62,500 placed cells, with room for the
# repair and hold buffers of the shorter period (specification, section 11.7)
[[goal]]
figure = "placed_cells"
max    = 65000

# Power of the grade: the 80 mW goal of release 1.1 scaled by 1050 / 900
[[goal]]
figure = "power_mw"
max    = 93.0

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
sdc  = ["grade/constraints/slope_t1_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["grade/constraints/slope_t1_shift.sdc"]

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
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]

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
from   = ["u_regs.hold_q", "u_regs.hold_valid_q", "u_regs.fence_hold_q"]
reason = "the configuration word, its valid bit and LANE_FENCE are held from the request toggle until the acknowledge returns, and the shadow loads on the synchronized toggle"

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
