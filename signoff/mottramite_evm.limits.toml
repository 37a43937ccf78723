# ----------------------------------------------------------------------------
# mottramite_evm.limits.toml
# Mottramite-EVM limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 5.0       # each macro taken as read every cycle

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.060]

# ---------------------------------------------------------------- ports

[[timing.port]]
name      = "obs_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "ref_*"
modes     = ["func"]
input_ns  = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name      = "wgt_*"
modes     = ["func"]
input_ns  = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.900]

# ---------------------------------------------------------------- throughput

[[goal]]
figure = "bench_lanes"
min    = 2
max    = 4

[[goal]]
figure = "subcarrier_cycle_lanes"   # a subcarrier takes 64 / LANES cycles
value  = "bench_subcarrier_cycles * bench_lanes"
max    = 64

[[goal]]
figure = "subcarrier_rate_msps"     # recorded: 66 M subcarrier-symbols/s at LANES = 4
value  = "1000 / (bench_subcarrier_cycles * period_ns)"

# ---------------------------------------------------------------- outline

[[goal]]
figure = "die_area_um2"             # outline frozen at RTL freeze: die 50,851.4 um2
max    = 50852
