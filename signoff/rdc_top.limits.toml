# Top level rdc_top with four rdc_chan partitions.
# Shared by revision A (rdc_top) and revision B (rdc_top_b).
kind = "block"
kit = "asap7"
cells = 30000                      # ceiling: twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 1.7                  # top's share of the 2.5% static drop

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 1.5

[timing]
max_delay_ns = 1.25                # APB crossings and asynchronous resets

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# North edge, client ports
[[timing.port]]
name = ["cl_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# South edge, scheduler and read-return ports
[[timing.port]]
name = ["sch_*", "rr_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# West edge, APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan and every port in shift mode: 40% of the port's clock period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload and latency, from the top-level bench
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.98

[[goal]]
figure = "bench_bursts_per_cycle"
min = 3.98

[[goal]]
figure = "bench_return_gbps"
min = 102.0

[[goal]]
figure = "bench_max_request_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_return_latency_cycles"
max = 8
