# M8 and M9 carry power only and have no resistance in the platform, which stops the
# final report's drop analysis (PSM-0021); these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Verilog has one name space for a module's wires and its cells, so a net named
# like an instance (the clock feeds' and the scan enable tree's nets take their
# driver's name) gets the suffix _net before the netlist is written
# (flow/upp_top/net_names.tcl). The ECO renames them itself, so after it only the
# nets of cells that its repairs named alike would be left.
source $::env(TOP_ROOT)/flow/upp_top/net_names.tcl
utl::info FLW 9620 "[rename_nets_apart] nets renamed apart from instances of the same name."
