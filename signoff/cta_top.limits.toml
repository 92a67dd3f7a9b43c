# Essequibo-CTA top level (cta_top): the stations, the AHB-Lite slave and the clock tree,
# with cta_slice (four copies) and cta_elig as hardened partitions.
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# port budgets, functional mode
[[timing.port]]
name = ["ig*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["eg*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["bf*"]
modes = ["func"]
input_ns = [0.0, 0.587]
output_ns = [0.0, 0.587]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.480]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the workload and latency runs of the bench
[[goal]]
figure = "bench_cell_rate"
min = 4.0

[[goal]]
figure = "bench_desc_rate"
min = 4.0

[[goal]]
figure = "cell_throughput_gbps"
value = "bench_cell_rate * 512 * 0.9375"
min = 1920.0

[[goal]]
figure = "bench_decision_latency"
max = 6

[[goal]]
figure = "bench_cut_through_latency"
max = 8
