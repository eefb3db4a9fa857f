# grimma_tc: the specification's limits. Paths, modes, macros and exceptions belong in signoff/grimma_tc.toml.
kind = "block"
kit = "asap7"
cells = 45000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR-drop analysis, per macro instance
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x34 = 1.5

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift mode, both clocks at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, functional mode; each applies to its interface in both directions
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["bundle_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["store0_*", "store1_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["report_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the workload run of the testbench
[[goal]]
figure = "lookups_per_cycle"
value = "bench_lookups / bench_lookup_cycles"
min = 1.0

[[goal]]
figure = "bundle_bits_per_cycle"
value = "bench_bundle_bits / bench_bundle_cycles"
min = 256.0

[[goal]]
figure = "bench_fetch_latency_max"
max = 9.0

# Outline fixed at RTL freeze: 1.6:1 at 52% starting utilization
# (die 165.024 x 264.060 um)
[[goal]]
figure = "die_area_um2"
min = 43570.0
max = 43580.0
