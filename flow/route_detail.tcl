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

# DETAILED ROUTE
# Signals stay on Metal1 to Metal5. A route that does not converge stops
# with its violations in the report, for the congestion to be read from
# them. Options of the router in use come from the environment.
set route_options {}
if {[info exists ::env(ROUTE_OPTIONS)]} {
  set route_options $::env(ROUTE_OPTIONS)
}
set start [clock seconds]
detailed_route -output_drc $::env(DRC) -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1 {*}$route_options
set route_seconds [expr {[clock seconds] - $start}]

# RESULT
# A signal net with pins on two or more instances or ports and no wire is
# unrouted.
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set violations 0
if {[file exists $::env(DRC)]} {
  set drc [open $::env(DRC) r]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
set antennas [check_antennas]

write_db $::env(OUTPUT)
write_def $::env(DEF)

# TIMING ON THE EXTRACTED ROUTES
# Extracted and timed as sign-off does (settings).
extract_for_signoff $::env(SPEF)
set report [open $::env(REPORT) w]
puts $report [format "route_seconds %d" $route_seconds]
puts $report [format "router_violations %d" $violations]
puts $report [format "unrouted_nets %d" [llength $unrouted]]
puts $report [format "antenna_violations %d" $antennas]
foreach net [lrange $unrouted 0 19] {
  puts $report "unrouted $net"
}
foreach mode $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts $report [format "%-12s setup %8.3f hold %8.3f" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
close $report
