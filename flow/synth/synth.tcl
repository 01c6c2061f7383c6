# Yosys synthesis with clock gating and register names kept, run by ORFS as SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Units kept as modules through mapping
set kept {}
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
  # The slang frontend names each elaborated module MODULE$INSTANCE_PATH.
  foreach name [tee -q -s result.string select -list-mod $module "$module\$*"] {
    setattr -mod -set keep_hierarchy 1 $name
    lappend kept $name
  }
}
puts "Modules kept through mapping: $kept"

set synth_args [env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete {t:$print}

# Clock gates
# Every register set that shares a clock and an enable gets one ICG. SE is tied low
# here and joined to scan_en after the floorplan, with the scan flops.
clockgate -pos $::env(SYNTH_CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# Register names
splitnets
renames -wire {t:$_*DFF*}
opt -purge

if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Flops come from the first Vt's sequential library.
set flop_lib [lsearch -inline -glob $::env(LIB_FILES) *SEQ_*]
dfflibmap -liberty $flop_lib {*}$lib_dont_use_args
opt
setundef -zero

log_cmd abc {*}$abc_args

tee -o $::env(REPORTS_DIR)/synth_stat_by_module.txt stat {*}$lib_args

# One flat netlist, with the hierarchy in the names
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
