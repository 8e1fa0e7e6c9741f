source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/buffer_tree.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $macro_slow_libs {
  read_liberty $lib
}
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $rc_settings
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78

# READ-DATA REGISTERS
# Global placement spreads each macro's read-data registers along its fence.
# Each is moved back to the row beside its own DOUT pin, and legalization
# then packs them inside the fence.
set read_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if {![$register isBlock] && [[$register getMaster] isSequential] && [[$sink getMTerm] getName] eq "D"} {
        set master [$register getMaster]
        set y [expr {$pins_up ? [$box yMax] : [$box yMin] - [$master getHeight]}]
        $register setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
        lappend read_registers [list $register $iterm]
      }
    }
  }
}

# RESET TREES
# A reset net that drives more reset pins than the fanout limit gets a tree
# by location before repair, because repair alone strings such a net into a
# chain of buffers that missed recovery by far. Tie nets are left to repair.
set reset_trees {}
foreach net [reset_nets $reset_fanout $tie_cells] {
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set prefix "reset_tree_[llength $reset_trees]"
  lassign [buffer_tree $net $sinks $reset_fanout 1 $reset_buffer_cell $prefix] buffers levels
  set repeaters [repeat_net $net $tree_repeater_spacing $tree_repeater_cell $prefix]
  puts "place: reset net [$net getName] from [$driver getName], [llength $sinks] pins, $buffers buffers in $levels levels, $repeaters repeaters to the root"
  lappend reset_trees $prefix
}

# DESIGN REPAIR
# The scan enable and reset trees are kept as built, because repair would
# take their buffers out and string the nets again. Scan enable and test
# mode are freed for this step only, so that the nets that they hold still
# in functional mode, such as the scan outputs, are repaired for scan test.
set trees [get_nets {scan_enable_* reset_tree_*}]
set_dont_touch $trees
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

# PORT BUFFERS
# Every data port meets a buffer of its own, so that the integrator sees one
# known input load and one known driver. Clock and constant ports are left
# out. A net that joins a port to one buffer alone is kept as it is, so
# that no later repair takes the buffer out again.
buffer_ports -inputs -outputs
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match *_buf_* [$master getName]]} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
puts "place: $port_nets port nets kept with their buffers"
repair_design
set_case_analysis 0 $test_ports
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
unset_dont_touch $trees

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REACH OF THE READ-DATA REGISTERS
set worst_reach 0.0
set beyond 0
foreach pair $read_registers {
  lassign $pair register iterm
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$register getBBox]
  set dx [expr {max(0, max([$box xMin] - $pin_x, $pin_x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $pin_y, $pin_y - [$box yMax]))}]
  set reach [expr {($dx + $dy) / double($dbu)}]
  set worst_reach [expr {max($worst_reach, $reach)}]
  if {$reach > $read_register_reach} {
    incr beyond
  }
}
set report [open $::env(REPORT) w]
puts $report [format "read_registers %d" [llength $read_registers]]
puts $report [format "read_register_worst_reach_um %.2f" $worst_reach]
puts $report [format "read_registers_beyond_reach %d" $beyond]

# UTILIZATION BY BAND
# Bands are read from the floorplan report, as the rows between macro rows.
set bands {}
set floorplan [open $::env(FLOORPLAN_REPORT) r]
foreach line [split [read $floorplan] "\n"] {
  if {[lindex $line 0] eq "band_um"} {
    lappend bands [lrange $line 1 3]
  }
}
close $floorplan
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
foreach band $bands {
  lassign $band name y0 y1
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set y [expr {$y / double($dbu)}]
    if {$y >= $y0 && $y < $y1} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts $report [format "band_utilization %s %.3f" $name [expr {$area / ($core_width * ($y1 - $y0))}]]
}

# TIMING AND CONGESTION
estimate_parasitics -placement
puts $report [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $report [format "tns_ns %.3f" [sta::total_negative_slack -max]]
foreach clock [get_clocks *] {
  set paths [find_timing_paths -path_group [get_name $clock] -sort_by_slack]
  if {[llength $paths]} {
    puts $report [format "wns_ns %s %.3f" [get_name $clock] [get_property [lindex $paths 0] slack]]
  }
}
close $report
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_wns
report_tns

write_db $::env(OUTPUT)
write_def $::env(DEF)
