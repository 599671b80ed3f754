# Salween-SRS, flat block: the specification's limits
kind = "block"
kit = "asap7"
# planned size: the requirements' estimate of about 50,000 placed instances
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_32x46 = 1.5

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 0.941177
uncertainty_ns = [0.010, 0.028235]

[[timing.clock]]
name = "clk_queue"
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.010, 0.056471]

[[timing.clock]]
name = "clk_sched"
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.010, 0.112941]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "egr_req_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_egress_gbps"
min = 136.0

# outline at RTL freeze: 52% utilization on a 5:1 strip gives a die of about 126,800 um2 for the
# RTL with the egress prefetch rings; the ceiling leaves 4% for the RTL changes of timing closure
[[goal]]
figure = "die_area_um2"
max = 132000.0
