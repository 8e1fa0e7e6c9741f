source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/row_fill.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  read_sdc -mode $mode constraints/$mode.sdc
}
source $rc_settings
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
proc slack_table {label} {
  global modes report
  puts $report $label
  set failing 0
  foreach mode $modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set setup [sta::worst_slack -max -scene $scene]
      set hold [sta::worst_slack -min -scene $scene]
      puts $report [format "  %-12s setup %8.3f hold %8.3f" $scene $setup $hold]
      if {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin} {
        set failing 1
      }
    }
  }
  return $failing
}

# TIMING ON THE EXTRACTED ROUTES
# The routes are extracted and timed as sign-off extracts them (settings),
# each corner at its own capacitance. Setup and hold are repaired to
# margins over that: the router's timer reads a few per cent of path delay
# later than sign-off's on the same SPEF, so the setup margin stands on
# top of a gap in sign-off's favour (doc/floorplan.rst, Timing closure).
set eco_setup_margin 0.05
set eco_hold_margin 0.03
proc extract_routes {} {
  extract_for_signoff $::env(SPEF)
}
extract_routes
set failing [slack_table "before the ECO"]
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "electrical violations before the ECO: [regexp -all {VIOLATED} $electrical]"

# REPAIR
# A clean database is written back as it was read. Otherwise decap and fill
# make room for the repair, go back in ahead of routing, and the touched
# nets are routed again.
if {$failing} {
  set cells_before [llength [$block getInsts]]
  clear_rows
  global_route -start_incremental
  set electrical_margin 10
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose
  fill_rows $decap_cells $fill_cells
  global_route -end_incremental
  set route_options {}
  if {[info exists ::env(ROUTE_OPTIONS)]} {
    set route_options $::env(ROUTE_OPTIONS)
  }
  detailed_route -output_drc $::env(DRC) -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1 {*}$route_options
  extract_routes
  slack_table "after the ECO"
  puts $report [format "eco_cells %d" [expr {[llength [$block getInsts]] - $cells_before}]]
} else {
  puts $report "eco_cells 0"
}
close $report

write_db $::env(OUTPUT)
