# Lockhart-NLC top level
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Band inputs from the equalizers
[[timing.port]]
name = "band_in_*"
modes = ["func"]
input_ns = [0.0, 0.55]

# Notch side: corrected bands, residual link and status stream
[[timing.port]]
name = "corr_out_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "resid_in_*"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "status_out_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# Sustained throughput and latency, from the workload run
[[goal]]
figure = "bench_samples_per_band_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_beyond_deskew_cycles"
max = 16
