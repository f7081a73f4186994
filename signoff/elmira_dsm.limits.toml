# elmira_dsm: the specification's limits

kind = "block"
kit = "asap7"

# planned size: twice the estimate of about 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

[timing]
max_delay_ns = 0.9411765

# clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9411765
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = "clk_dfe"
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.05647]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ports
[[timing.port]]
name = "dfe_*"
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tx_on"
modes = ["func"]
input_ns = [0.0, 0.47]

# throughput and latency from the workload bench
[[goal]]
figure = "bench_throughput_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_max_latency_cycles"
max = 740

# outline fixed at RTL freeze: 213.84 um square die, 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 45727
max = 45728
