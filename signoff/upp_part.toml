# Butterbur-UPP partition: sign-off configuration of the implementation
include = "signoff/upp_part.limits.toml"
design = "designs/upp_part.json"

[files]
synth = "build/upp_part/results/asap7/upp_part/base/1_2_yosys.v"
odb = "build/upp_part/results/asap7/upp_part/base/6_final.odb"
gds = "build/upp_part/results/asap7/upp_part/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/upp_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upp_part_shift.sdc"]

# Partition boundary: every input and output is registered next to its pin, and
# each side of the boundary gets half the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan, joins the clock gates' test enables to scan_en and stitches the chains after global placement; the RTL ties scan_out low"

# Descriptor and configuration bits that only the top reads or that carry zeros
# (Interface, "Packet layouts"): a descriptor's bits 22 to 0 are zero, and the
# partition's registers take configuration value bits 7 to 0 only (ROUND_MODE bit 0,
# AGE_LIMIT bits 7 to 0); bits 93 to 91 steer the word at the top (carrier and
# layer bit 3, or broadcast and partition number) before it reaches a partition.
[[allow]]
what = "unread_input"
names = ["cp_data[8]", "cp_data[9]", "cp_data[10]", "cp_data[11]", "cp_data[12]", "cp_data[13]", "cp_data[14]", "cp_data[15]", "cp_data[16]", "cp_data[17]", "cp_data[18]", "cp_data[19]", "cp_data[20]", "cp_data[21]", "cp_data[22]", "cp_data[91]", "cp_data[92]", "cp_data[93]"]
reason = "cp_data bits 22 to 8 are zero in a descriptor and unused configuration value bits, and bits 93 to 91 are the top's steering fields (Interface, Packet layouts)"

[power]
workload = "test=peak"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The peak workload keeps five of the eight SRAMs enabled in every cycle, 3.2 mW
# each on average by the specification's count of 5 mW enabled and 0.2 mW
# disabled. The fakeram Liberty already gives each instance 2.84 mW at SS on this
# workload, almost all of it clock-pin energy, so the rest is added here.
macro_mw.fakeram_256x128 = 0.36

# Text views for chip integration, committed by 'make views'
[[rebuilt]]
committed = "views/upp_part/upp_part.lef"
built = "build/upp_part/upp_part.lef"

[[rebuilt]]
committed = "views/upp_part/upp_part_*.lib"
built = "build/upp_part/upp_part_*.lib"

[[rebuilt]]
committed = "views/upp_part/upp_part_*.sdc"
built = "build/upp_part/upp_part_*.sdc"

[[rebuilt]]
committed = "views/upp_part/power.txt"
built = "build/power/part/power.txt"
