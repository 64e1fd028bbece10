# Ferret-DRS top level (always-on, VDD): limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling on the synthesized netlist: twice the top's estimate of 44,000 cells
# (the specification's 50,000 placed cells less the switched partition).
cells = 88000

[limits]
# 3% at 1.25 times peak-workload power is 2.4% at peak power, shared with the
# partition's 0.4% because their drops add.
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_256x34  = 1.2

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "func_qoff"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "pm_clk"
modes          = ["func", "func_qoff"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ---------------------------------------------------------------------------
# Port budgets, functional modes
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "dma_*"
modes     = ["func", "func_qoff"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name      = "in_*"
modes     = ["func", "func_qoff"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "st_*"
modes     = ["func", "func_qoff"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Drivers and loads, every port in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------------------
# Throughput and latency, from the bench
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_req_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_visit_interval_cycles"
max    = 2.0

[[goal]]
figure = "bench_doorbell_latency_cycles"
max    = 11

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# 52% utilization at about 3:2 with the partition included: die 298.188 x
# 199.530 um from the frozen RTL's synthesized area.
[[goal]]
figure = "die_area_um2"
max    = 59500
