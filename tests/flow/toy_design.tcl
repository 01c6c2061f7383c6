# The design of tests/flow/kept_cells.v on a small ASAP7 floorplan, and the checks'
# reporting: expect prints ok or FAIL and counts the failures in ::failures.
# Sourced by the tests in tests/flow, from the repository root.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib {INVBUF_RVT_FF_nldm_220122.lib.gz SEQ_RVT_FF_nldm_220123.lib SIMPLE_RVT_FF_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
read_verilog tests/flow/kept_cells.v
link_design kept_cells
initialize_floorplan -die_area {0 0 20 20} -core_area {2 2 18 18} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]

set failures 0
proc expect {ok message} {
  if {$ok} {
    puts "ok: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}
