source $::env(FLOW_DIR)/settings.tcl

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

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(CONGESTION) -allow_congestion -verbose

# REPAIR ON THE ROUTES
# Hold into the SRAMs reads worse on the routes than on the placement, so
# both checks are repaired again before detailed routing. Slew and load are
# repaired with a margin, because sign-off's extraction reads some nets
# heavier than the estimate.
estimate_parasitics -global_routing
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
set electrical_margin 10
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set repair_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]

# ANTENNAS
# Diodes go in on the global routes, with a margin under the allowed ratios
# for the detours of detailed routing.
set violations_before [check_antennas]
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
set violations_after [check_antennas]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_diode_cell} {
    incr diodes
  }
}

# TIMING ON THE ROUTES
estimate_parasitics -global_routing
set report [open $::env(REPORT) w]
puts $report [format "cells_added_by_repair %d" $repair_cells]
puts $report [format "antenna_violations_before %d" $violations_before]
puts $report [format "antenna_violations_after %d" $violations_after]
puts $report [format "antenna_diodes %d" $diodes]
foreach mode $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts $report [format "%-12s setup %8.3f hold %8.3f" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
close $report

write_db $::env(OUTPUT)
