# Butterbur-UPP top: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 14,000 cells; this ceiling is twice that.
cells = 28000

[limits]
# 3% per rail at 1.25 times burst power. Sign-off reads the drop at the peak
# workload, about 1.5 times burst power, and the levels share 2.4% of it:
# 0.5% in the partition and 1.9% at the top.
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Beamformer ingress
[[timing.port]]
name = "bf_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# C-plane descriptors and configuration
[[timing.port]]
name = "cp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Egress to the framer
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Reset, scan and any other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port during scan shift, as shares of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Selected REs per 1,000 cycles, as in the partition's limits
[[goal]]
figure = "bench_dense_re_per_kcycle"
min = 3960

[[goal]]
figure = "bench_sparse_min_re_per_kcycle"
min = 3000

# Descriptor accepted at cp to the first payload word at eg
[[goal]]
figure = "bench_first_payload_cycles"
max = 20

# Outline of eight partitions in two rows, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 351000
