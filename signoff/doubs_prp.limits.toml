# Doubs-PRP specification limits (SS 0.63 V 100 C for setup; hold also at FF)
kind = "block"
kit = "asap7"
cells = 104000                 # twice the planned 52,000 placed cells, as a ceiling

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # signals on M1 to M7

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# DFE PORTS (clk_div2)
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "rep_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.9]

# L1 STREAMS (clk_div4)
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 1.8]

# DIVIDER STROBE (clk_core)
[[timing.port]]
name = "div_strobe"
modes = ["func"]
input_ns = [0.0, 0.5]

# MACRO POWER FOR THE DROP ANALYSIS
# The power is keyed by LEF cell. fakeram_256x64 serves both the core-clock
# replica buffers (3 mW) and the div2 accumulation banks (1 mW), so it carries
# the larger figure and the drop check is the stricter one.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 1.0

# THROUGHPUT (FIGURE lines of the workload run)
[[goal]]
figure = "bench_symbol_cycles"
max = 8928

[[goal]]
figure = "bench_switch_cycles"
max = 24

# OUTLINE (fixed at RTL freeze)
# The frozen netlist at 53% starting utilization gives a 3:2 core of
# 227.178 x 151.470 um, long side north, and a die of 231.498 x 155.790 um.
[[goal]]
figure = "die_area_um2"
min = 36060
max = 36070
