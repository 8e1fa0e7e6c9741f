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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

# NETS OF THE CHANGE
# The nets found by their function in release 1.1's final netlist
# (scripts/eco_nets.py), and the register pins that the change takes over.
set eco_nets [dict create]
source $::env(ECO_NETS)
proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}
proc register_of {output} {
  foreach iterm [[existing_net $output] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return [$iterm getInst]
    }
  }
  error "eco: no register drives $output"
}
set irq_register [register_of u_reg_file.irq_level]
set read_register [register_of {u_reg_port.read_hold\[7\]}]
set irq_sink [$irq_register findITerm D]
set read_sink [$read_register findITerm D]
dict set eco_nets irq_old [[$irq_sink getNet] getName]
dict set eco_nets read_old [[$read_sink getNet] getName]

# Every register of the register file has the same reset as its sticky
# bits.
set reset_registers {}
foreach inst [$block getInsts] {
  if {[string match u_reg_file.* [$inst getName]] && [[$inst getMaster] isSequential]
      && [$inst findITerm RESET_B] ne "NULL"} {
    lappend reset_registers $inst
  }
}

# NEW CELLS
# Each entry is a role, the spare cell kind, and its pins with the nets
# they take: a role for an existing net, or a new net named eco_*.
set plan {
  status          sg13g2_sdfrbpq_1 {D eco_status_next Q eco_plate_status}
  enable          sg13g2_sdfrbpq_1 {D eco_enable_next Q eco_plate_irq_enable}
  status_clear_n  sg13g2_nand2_2   {A status_write B write_data_7 Y eco_status_clear_n}
  status_hold_n   sg13g2_nand2_2   {A eco_plate_status B eco_status_clear_n Y eco_status_hold_n}
  status_next     sg13g2_nand2_2   {A plate_sent_n B eco_status_hold_n Y eco_status_next}
  enable_load     sg13g2_nor2_2    {A write_n B enable_select_n Y eco_enable_load}
  enable_next     sg13g2_mux2_2    {A0 eco_plate_irq_enable A1 write_data_7 S eco_enable_load X eco_enable_next}
  irq_n           sg13g2_a21oi_2   {A1 eco_plate_status A2 eco_plate_irq_enable B1 irq_old Y eco_irq_n}
  irq_next        sg13g2_inv_4     {A eco_irq_n Y eco_irq_next}
  read_status_n   sg13g2_a21oi_2   {A1 status_select A2 eco_plate_status B1 read_old Y eco_read_status_n}
  read_enable_n   sg13g2_nand2_2   {A enable_select B eco_plate_irq_enable Y eco_read_enable_n}
  read_data_7     sg13g2_nand2_2   {A eco_read_status_n B eco_read_enable_n Y eco_read_data_7}
}
# The changed register inputs
set rewired [list $irq_sink eco_irq_next $read_sink eco_read_data_7]

# FREE SPARES
# A spare is free while every signal input is on a tie net and its output
# is open. A spare flop is taken only on the core clock's tree, which it
# joined at placement, so that it needs no new clock wiring.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::spare_tie_cell} {
      return 1
    }
  }
  return 0
}
proc clock_source {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
set core_clock_source [clock_source [[$irq_register findITerm CLK] getNet]]
puts $report "core clock source: $core_clock_source"
set free [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match spare_* [$inst getName]] || [$master getName] eq $spare_tie_cell} {
    continue
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$master isSequential] && $pin eq "CLK"} {
      if {$net eq "NULL" || [clock_source $net] ne $core_clock_source} {
        set usable 0
      }
    } elseif {[$iterm getSigType] ne "SIGNAL"} {
      continue
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![tie_driven $net]} {
        set usable 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set usable 0
    }
  }
  if {$usable} {
    dict lappend free [$master getName] $inst
  }
}
dict for {master cells} $free {
  puts $report [format "free spares %-18s %d" $master [llength $cells]]
}

# PLACES
# A cell's aim is the middle of the drivers of the existing nets that it
# reads, and of the register pins that it drives. Cells that join only new nets
# aim at the middle of the cells they share nets with, once those are
# chosen.
proc pin_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
# The instance of the list nearest to a point, and its distance
proc nearest {insts x y} {
  set best {}
  set best_distance 0
  foreach inst $insts {
    lassign [inst_centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set aims [dict create]
foreach {role master pins} $plan {
  set iterms {}
  foreach {pin net} $pins {
    if {[dict exists $eco_nets $net]} {
      foreach iterm [[existing_net [dict get $eco_nets $net]] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend iterms $iterm
        }
      }
    }
    foreach {sink target} $rewired {
      if {$target eq $net} {
        lappend iterms $sink
      }
    }
  }
  if {[llength $iterms]} {
    dict set aims $role [pin_centre $iterms]
  }
}

set chosen [dict create]
proc choose {role master x y} {
  global free chosen report dbu
  lassign [nearest [dict get $free $master] $x $y] best best_distance
  if {$best eq {}} {
    error "eco: no free spare $master for $role"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set chosen $role $best
  puts $report [format "spare %-16s %-18s %-12s %7.1f um from its aim" $role $master [$best getName] \
    [expr {$best_distance / $dbu}]]
}
foreach {role master pins} $plan {
  if {[dict exists $aims $role]} {
    choose $role $master {*}[dict get $aims $role]
  }
}
# Cells on new nets alone, between the chosen cells they share nets with
foreach {role master pins} $plan {
  if {[dict exists $chosen $role]} {
    continue
  }
  set points {}
  foreach {pin net} $pins {
    foreach {other other_master other_pins} $plan {
      if {$other ne $role && [dict exists $chosen $other] && [lsearch -exact $other_pins $net] >= 0} {
        lappend points [inst_centre [dict get $chosen $other]]
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  choose $role $master $x $y
}

# CONNECTIONS
# The ECO runs inside one incremental session of the global router, which
# routes at its end every net whose pins changed.
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc target_net {name} {
  global eco_nets block
  if {[dict exists $eco_nets $name]} {
    return [existing_net [dict get $eco_nets $name]]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}
set taken_ties {}
foreach {role master pins} $plan {
  set inst [dict get $chosen $role]
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend taken_ties [$old getName]
      }
      touch $old
      $iterm disconnect
    }
    set net [target_net $name]
    $iterm connect $net
    touch $net
  }
}
foreach {sink name} $rewired {
  touch [$sink getNet]
  $sink disconnect
  set net [target_net $name]
  $sink connect $net
  touch $net
}

# The new flops join the reset net of the nearest register of the register
# file whose net still has room under the library's fanout limit.
set fanout_limit 8
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc buffered {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach role {status enable} {
  set inst [dict get $chosen $role]
  lassign [inst_centre $inst] x y
  set candidates {}
  foreach register $reset_registers {
    set net [[$register findITerm RESET_B] getNet]
    if {$net ne "NULL" && [buffered $net] && [loads $net] < $fanout_limit} {
      lappend candidates $register
    }
  }
  set register [lindex [nearest $candidates $x $y] 0]
  if {$register eq {}} {
    error "eco: no reset net of the register file with room for $role"
  }
  set reset [[$register findITerm RESET_B] getNet]
  set iterm [$inst findITerm RESET_B]
  set old [$iterm getNet]
  if {[$old isDoNotTouch]} {
    $old setDoNotTouch 0
    lappend taken_ties [$old getName]
  }
  touch $old
  $iterm disconnect
  $iterm connect $reset
  touch $reset
  puts $report "reset $role from [$register getName]: [$reset getName]"
}
foreach role [dict keys $chosen] {
  [dict get $chosen $role] setDoNotTouch 1
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts $report "touched nets [dict size $touched]: [lsort [dict keys $touched]]"
puts $report "tie nets cut: [lsort -unique $taken_ties]"

# DETAILED ROUTE
set route_options {}
if {[info exists ::env(ROUTE_OPTIONS)]} {
  set route_options $::env(ROUTE_OPTIONS)
}
set start [clock seconds]
detailed_route -output_drc $::env(DRC) -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1 {*}$route_options
puts $report [format "route_seconds %d" [expr {[clock seconds] - $start}]]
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
puts $report [format "router_violations %d" $violations]
puts $report [format "antenna_violations %d" [check_antennas]]

write_db $::env(OUTPUT)

# TIMING ON THE EXTRACTED ROUTES
extract_for_signoff $::env(SPEF)
foreach mode $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts $report [format "%-12s setup %8.3f hold %8.3f" $scene [sta::worst_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene]]
  }
}

# Setup at the slow and hold at the fast corner into the new flops and the
# two rewired register inputs
set endpoints [list [[dict get $chosen status] findITerm D] [[dict get $chosen enable] findITerm D] $irq_sink $read_sink]
foreach iterm $endpoints {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  foreach {scene flag} {func_slow -max func_fast -min} {
    with_output_to_variable paths {report_checks -to $pin -path_delay [string range $flag 1 end] -scene $scene -format end}
    puts $report [string trim $paths]
  }
}
close $report
