# upp_part synthesis settings

# The slow corner maps the logic. LVT is the base (flops and clock buffers), and
# RVT and SLVT are open to ABC.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export SYNTH_SCRIPT   = $(PART_ROOT)/flow/synth/synth.tcl

# Units kept as modules until mapping, so cells can be counted by unit
export SYNTH_KEEP_MODULES = upp_writer upp_grid upp_desc_queue upp_gather \
  upp_compact upp_bfp upp_packer upp_cfg

# Fine clock gates
export SYNTH_CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4
