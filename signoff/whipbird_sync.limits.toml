# ------------------------------------------------------------------
# whipbird_sync.limits.toml  specification limits of Whipbird-SYNC
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 3.0, fakeram_256x64 = 1.0 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 1.8824
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.055]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Samples in and out, acquisition events
[[timing.port]]
name      = ["wb_*", "pri_*", "rot_*", "acq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Bins and read request
[[timing.port]]
name      = ["bin_*", "eq_rd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.423]
output_ns = [0.0, 0.423]

# Estimates out
[[timing.port]]
name      = ["eq_est_*"]
modes     = ["func"]
output_ns = [0.0, 0.376]

# Resampler word
[[timing.port]]
name      = ["rsmp_*"]
modes     = ["func"]
output_ns = [0.0, 0.470]

# AXI4-Lite and interrupt
[[timing.port]]
name      = ["s_axil_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.035]
output_ns = [0.0, 1.035]

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

[[goal]]
figure = "bench_lane_msps"
min    = 320

[[goal]]
figure = "bench_rotator_latency_cycles"
max    = 6

[[goal]]
figure = "bench_read_latency_cycles"
max    = 5

[[goal]]
figure = "bench_smoothing_cycles"
max    = 4500

# Outline at RTL freeze: 226.8 x 272.16 um, west edge 1.2 times the north
# edge, 53% utilization of the final database
[[goal]]
figure = "die_area_um2"
max    = 61726
