# Doubs-PRP 1.1 GHz speed grade limits (SS 0.63 V 100 C for setup; hold also at FF)
# The grade runs release 1.2's function with clk_core at 909 ps and the
# on-block dividers at 1,818 and 3,636 ps. Setup uncertainty stays 3% of each
# period (rounded up to 0.1 ps) and hold 10 ps. Port budgets, layers, drop
# limit and outline are those of the 1.0 GHz block, so the grade is a drop-in
# replacement at the top level.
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
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.0546]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.636
uncertainty_ns = [0.010, 0.1091]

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
# The 1.0 GHz figures (3 mW a core-clock macro, 1 mW for the others) scaled
# by the clock. fakeram_256x64 serves both the core-clock replica buffers and
# the div2 accumulation banks, so it carries the larger figure.
[power]
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeram_256x64 = 3.3
macro_mw.fakeram7_64x256 = 1.1

# THROUGHPUT (FIGURE lines of the workload run)
[[goal]]
figure = "bench_symbol_cycles"
max = 8928

[[goal]]
figure = "bench_switch_cycles"
max = 24

# OUTLINE (release 1.2's die, for a drop-in replacement)
[[goal]]
figure = "die_area_um2"
min = 36060
max = 36070
