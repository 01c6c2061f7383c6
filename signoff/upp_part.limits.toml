# Butterbur-UPP partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 25,000 cells; this ceiling is twice that.
cells = 50000

[limits]
# 3% per rail at 1.25 times burst power. Sign-off reads the drop at the peak
# workload, about 1.5 times burst power, and the levels share 2.4% of it:
# 0.5% in the partition and 1.9% at the top.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Selected REs per 1,000 cycles: dense layer-symbols at 14-bit mantissas,
# and the slowest section of the sparse run.
[[goal]]
figure = "bench_dense_re_per_kcycle"
min = 3960

[[goal]]
figure = "bench_sparse_min_re_per_kcycle"
min = 3000

# Outline of the 2:1 partition at 53% utilization on its final layout
[[goal]]
figure = "die_area_um2"
max = 37700
