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
read_sdc $::env(SDC)
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
source $rc_settings
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

# MACRO CLOCK PINS
# An SRAM's clock-to-output takes most of the period, so its clock must not
# reach it later than its read-data registers. The pins are taken off the
# clock before the tree is built, and hung on the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact $macro_clock_pins [[$iterm getMTerm] getName]] >= 0 && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
      $iterm disconnect
    }
  }
  lappend macro_clocks [list $inst $pins]
}

# CLOCK TREES
# Clock gates, the clock muxes and the lockup latches are part of the trees,
# so every flop is reached through them in each mode.
# Options of the tree builder in use come from the environment.
set tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  set tree_options $::env(CLOCK_TREE_OPTIONS)
}
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own for its clock pins. The read-data
# registers load through the wrapper's read clock gate, while the macro
# takes the wrapper's clock ahead of that gate: the buffer is driven from
# the net at the clock input of the gate with the most registers, or from a
# buffer level above it where that net has no room under the fanout limit. The walk passes only through
# buffers, so the tap stays on the same branch as the wrapper's own clock.
# The buffer stands beside the pin of that net nearest the macro's clock
# pins and drives the rest of the way itself. Placed at the macro, its wire
# from a tap a few levels up loaded the tree's upper nets and made their
# registers up to 90 ps late.
proc read_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if {![$register isBlock] && [[$register getMaster] isSequential] && [[$sink getMTerm] getName] eq "D"} {
        lappend registers $register
      }
    }
  }
  return $registers
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
proc is_buffer {inst} {
  return [string match *_buf_* [[$inst getMaster] getName]]
}
proc sink_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}
proc ungated_clock {net} {
  global clock_gate_cell
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    if {[[$driver getMaster] getName] eq $clock_gate_cell} {
      return [[$driver findITerm CLK] getNet]
    }
    if {![is_buffer $driver]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set buffer_master [$db findMaster $macro_clock_buffer]
set macro_index 0
foreach pair $macro_clocks {
  lassign $pair inst pins
  set registers [read_registers $inst]
  if {![llength $registers] || ![llength $pins]} {
    error "clock tree: macro [$inst getName] has no read-data registers or no clock pins"
  }
  set nets [dict create]
  foreach register $registers {
    set ungated [ungated_clock [[$register findITerm CLK] getNet]]
    if {$ungated eq {}} {
      error "clock tree: no read clock gate above register [$register getName] of macro [$inst getName]"
    }
    dict incr nets [$ungated getName]
  }
  set net [$block findNet [lindex [lsort -stride 2 -integer -index 1 -decreasing $nets] 0]]
  while {[sink_count $net] >= $clock_cluster_size} {
    set driver [net_driver $net]
    if {$driver eq {} || ![is_buffer $driver]} {
      error "clock tree: no net with room for the clock of macro [$inst getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $tap_x $tap_y]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$macro_index"]
  $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set clock_net [odb::dbNet_create $block "macro_clock_$macro_index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  incr macro_index
}
global_connect
detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, which the
# constraints read once the tree is built. Every mode gets a slow and a fast
# scene, so that repair sees scan shift and memory BIST as well.
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  read_sdc -mode $mode constraints/$mode.sdc
}
estimate_parasitics -placement

# MACRO CLOCK ARRIVAL
# Late arrival at the slow corner, at each macro's clock pin and at its
# read-data registers.
proc late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return {}
}
proc arrival_table {label} {
  global macro_clocks report
  set later 0
  puts $report "macro clock arrival $label (ns, func slow, late)"
  foreach pair $macro_clocks {
    lassign $pair inst pins
    set macro_time [late_arrival [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]] func_slow]
    set times {}
    foreach register [read_registers $inst] {
      set time [late_arrival [get_pins [$register getName]/CLK] func_slow]
      if {$time ne {}} {
        lappend times $time
      }
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$macro_time > $earliest} {
      incr later
    }
    puts $report [format "  %-44s %7.3f %7.3f %7.3f" [$inst getName] $macro_time $earliest $mean]
  }
  puts $report "macros clocked later than their earliest read-data register: $later"
  return $later
}
arrival_table "after the tree"

# TIMING REPAIR
# Setup first, then hold at the fast corner with the margin that the SRAMs'
# inputs need.
set cells_before [llength [$block getInsts]]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set later [arrival_table "after repair"]

# REPORT
set clock_buffers_added 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match macro_clock_buffer_* [$inst getName]]} {
    incr clock_buffers_added
  }
}
puts $report "clock buffers $clock_buffers_added"
puts $report "cells added by repair [expr {[llength [$block getInsts]] - $cells_before}]"
foreach mode $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts $report [format "%-12s setup %8.3f hold %8.3f" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
close $report
report_clock_skew
if {$later} {
  error "clock tree: $later macros are clocked later than their read-data registers"
}

write_db $::env(OUTPUT)
