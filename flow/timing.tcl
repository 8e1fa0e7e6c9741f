source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set mode $::env(MODE)
set after_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$after_tree} {
  # Once the tree is built, hold is read at the fast corner and the port
  # budgets follow the registers' mean clock arrival.
  foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
  }
  read_db $::env(INPUT)
  set ::clock_tree_built 1
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  read_sdc -mode $mode $::env(SDC)
} else {
  read_liberty $slow_lib
  foreach lib $macro_slow_libs {
    read_liberty $lib
  }
  read_db $::env(INPUT)
  read_sdc $::env(SDC)
}
source $rc_settings
set_routing_layers -signal $signal_layers

# PARASITICS
# From the placement, the global routes or the SPEF of the detailed routes.
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    # The corner copies that extract_for_signoff writes beside the SPEF.
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner [file rootname $::env(SPEF)]_$corner.spef
    }
  }
  default {
    error "timing: unknown parasitics $parasitics"
  }
}

# SLACK BY PATH GROUP
# Each clock is a group of its own. Recovery and removal checks fall in the
# asynchronous group, and set_max_delay bounds in the path delay group.
set report [open $::env(REPORT) w]
puts $report "mode $mode"
puts $report [format "%-14s %10s %10s %9s" group wns_ns tns_ns failing]
set worst {}
foreach group [lsort [sta::path_group_names]] {
  set ends [find_timing_paths -path_delay max -path_group [list $group] -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    continue
  }
  set tns 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  puts $report [format "%-14s %10.3f %10.3f %9d" [string map {" " _} $group] [get_property [lindex $ends 0] slack] $tns $failing]
  foreach end [lrange $ends 0 19] {
    lappend worst [list [get_property $end slack] $group [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
}
puts $report [format "%-14s %10.3f %10.3f" all [sta::worst_slack -max] [sta::total_negative_slack -max]]

# HOLD BY PATH GROUP
if {$after_tree} {
  puts $report [format "%-14s %10s %10s %9s" hold_group wns_ns tns_ns failing]
  foreach group [lsort [sta::path_group_names]] {
    set ends [find_timing_paths -path_delay min -path_group [list $group] -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set tns 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    puts $report [format "%-14s %10.3f %10.3f %9d" [string map {" " _} $group] [get_property [lindex $ends 0] slack] $tns $failing]
  }
  puts $report [format "%-14s %10.3f %10.3f" hold_all [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# DESIGN RULES
puts $report [format "slew, capacitance and fanout violations: %d %d %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# WORST ENDPOINTS
puts $report "worst endpoints of $mode"
foreach path [lrange [lsort -real -index 0 $worst] 0 19] {
  lassign $path slack group endpoint startpoint
  puts $report [format "  %8.3f %-12s %s from %s" $slack [string map {" " _} $group] $endpoint $startpoint]
}
close $report
