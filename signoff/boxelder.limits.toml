# Boxelder-CE channel estimator and echo canceller: limits of the block specification

kind = "block"
kit  = "sky130hd"

# planned size: about 37,000 cells as placed
cells = 37000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# each SRAM is taken at 6 mW for static IR drop
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 80.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.4]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# FFT stream, west edge
[[timing.port]]
name      = ["fft_*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

# demapper stream, inner edges of the notch
[[timing.port]]
name      = ["dm_*"]
modes     = ["func"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

# configuration ring, north edge
[[timing.port]]
name      = ["ring_din*", "ring_dout*"]
modes     = ["func"]
input_ns  = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# every other port, every mode
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# ------------------------------------------------------------------
# Throughput and latency, from the sustained workload of the testbench
# ------------------------------------------------------------------

[[goal]]
figure = "bench_symbol_cycles"
min    = 6817
max    = 6817

[[goal]]
figure = "bench_latency_cycles"
max    = 32

# Bounding box of the L at 45% utilization, from the standard-cell area
# measured at RTL freeze (2,368.4 x 1,821.9 um), with room for rounding to
# the placement grid
[[goal]]
figure = "die_area_um2"
max    = 4330000
