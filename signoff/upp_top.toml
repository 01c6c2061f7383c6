# Butterbur-UPP top: sign-off configuration of the implementation
include = ["signoff/upp_top.limits.toml", "signoff/upp_top_bumps.toml"]
design = "designs/upp_top.json"
patience = 3

# The partition's views; -D part_views=DIR points at another copy
[vars]
part_views = "build/upp_part"

[files]
synth = "build/upp_top/synth.v"
odb = "build/upp_top/final.odb"
gds = "build/upp_top/final.gds"

[[macro]]
name = "fakeram_256x128"

# The hardened partition, from its own build
[[macro]]
name = "upp_part"
lef = "$part_views/upp_part.lef"
gds = "$part_views/upp_part.gds"
lib = { slow = "$part_views/upp_part_slow.lib", typical = "$part_views/upp_part_typical.lib", fast = "$part_views/upp_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/upp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upp_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[96]", "scan_in[97]", "scan_in[98]", "scan_in[99]", "scan_in[100]",
         "scan_in[101]", "scan_in[102]", "scan_in[103]", "scan_in[104]", "scan_in[105]",
         "scan_out[96]", "scan_out[97]", "scan_out[98]", "scan_out[99]", "scan_out[100]",
         "scan_out[101]", "scan_out[102]", "scan_out[103]", "scan_out[104]", "scan_out[105]"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan, joins the clock gates' test enables to scan_en and stitches the top's own chains 96 to 105 after global placement; the RTL leaves scan_in[105:96] open and ties scan_out[105:96] low"

# Static drop at the peak workload, fed at the bumps (sources in the generated include)
[power]
workload = "test=peak"

# Text views for chip integration, committed by 'make views'
[[rebuilt]]
committed = "views/upp_top/upp_top.lef"
built = "build/upp_top/upp_top.lef"

[[rebuilt]]
committed = "views/upp_top/upp_top_*.lib"
built = "build/upp_top/upp_top_*.lib"

[[rebuilt]]
committed = "views/upp_top/upp_top_*.sdc"
built = "build/upp_top/upp_top_*.sdc"

[[rebuilt]]
committed = "views/upp_top/power.txt"
built = "build/power/top/power.txt"
