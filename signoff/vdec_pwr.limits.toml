# ------------------------------------------------------------------------
# vdec_pwr.limits.toml : sign-off limits of release 1.6
# ------------------------------------------------------------------------

kind = "block"
kit  = "sky130hd"

# Twice the estimate of 19,000 synthesized cells at four unpacker lanes, corrected
# at the first synthesis (18,907 cells, about 26,400 placed), because synthesis
# settings alone move the count by half.
cells = 38000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_delay_ns = 13.333

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

# functional
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.6, 0.6]

# scan shift
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.6, 0.6]

# ------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------

# stream
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# gPTP time
[[timing.port]]
name     = "ptp_*"
modes    = ["func"]
input_ns = [0.0, 6.0]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 10

# pixel port
[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# AHB-Lite
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# AHB-Lite reset, released synchronously to fabric_clk
[[timing.port]]
name     = "fabric_rst_n"
modes    = ["func"]
input_ns = [0.0, 10.0]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 10

# interrupt
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------

# sustained line time
[[goal]]
figure = "bench_line_cycles"
max    = 1024

# release to first pixel pair
[[goal]]
figure = "bench_max_release_latency_cycles"
max    = 64

# outline fixed at RTL freeze: die 3418.72 x 1754.40 um, core 3378.24 x 1689.12 um
[[goal]]
figure = "die_area_um2"
max    = 5997803

# release 1.6, power recovery: 76.26 mW in release 1.5, 45.0 mW of it in the
# SRAMs; 7.6 mW in 2,027 core registers without a clock gate and 10.5 mW in
# the clock buffers of a tree with 4.6 to 5.5 ns of insertion
[[goal]]
figure = "power_mw"
max    = 72

# release 1.6: 357,492 um2 in release 1.5, 21,514 um2 of it in 2,617 hold
# cells and 12,829 um2 in 1,099 clock buffers
[[goal]]
figure = "cell_area_um2"
max    = 350000
