source $::env(FLOW_DIR)/settings.tcl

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS AND CELL AREA
set flops {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach pattern $flop_cells {
    if {[string match $pattern [$master getName]]} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}

# GROUP SITES
# A group stands at the flop nearest the middle of the flops of each square
# of the grid, so it lands in a row. Flops still out of reach then get a
# group at their own place, the farthest first.
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set squares [dict create]
foreach flop $flops {
  lassign $flop x y
  set key [list [expr {int(($x - $x0) / $spare_grid)}] [expr {int(($y - $y0) / $spare_grid)}]]
  dict lappend squares $key $flop
}
set sites {}
dict for {key members} $squares {
  set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 0}]] / [llength $members]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
  set best {}
  set best_distance 0.0
  foreach flop $members {
    lassign $flop x y
    set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend sites $best
}

# Each flop keeps its distance to the nearest group, updated as groups are
# added.
set reach {}
foreach flop $flops {
  lassign $flop x y
  set nearest {}
  foreach site $sites {
    lassign $site site_x site_y
    set distance [expr {hypot($x - $site_x, $y - $site_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend reach $nearest
}
# Groups are placed for a reach short of the limit, because the flops still
# move when the clock tree and its repair are legalized.
set reach_margin 15.0
while 1 {
  set farthest -1
  set farthest_distance [expr {$spare_reach - $reach_margin}]
  set index 0
  foreach distance $reach {
    if {$distance > $farthest_distance} {
      set farthest $index
      set farthest_distance $distance
    }
    incr index
  }
  if {$farthest < 0} {
    break
  }
  set site [lindex $flops $farthest]
  lappend sites $site
  lassign $site site_x site_y
  set updated {}
  foreach flop $flops distance $reach {
    lassign $flop x y
    lappend updated [expr {min($distance, hypot($x - $site_x, $y - $site_y))}]
  }
  set reach $updated
}
set worst [tcl::mathfunc::max {*}$reach]

# GROUP CONTENTS
# Each group takes the cells of the set in turn, with a tie cell for each
# few inputs, until it holds its part of the share of the cell area.
proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tie_master [$db findMaster $spare_tie_cell]
set group_area [expr {$spare_share * $cell_area / [llength $sites]}]
set group_cells {}
set area 0.0
set inputs 0
while {$area < $group_area} {
  set master [$db findMaster [lindex $spare_cells [expr {[llength $group_cells] % [llength $spare_cells]}]]]
  lappend group_cells $master
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set area [expr {[tcl::mathop::+ {*}[lmap cell $group_cells {master_area $cell}]] + $ties * [master_area $tie_master]}]
}

# CLOCK NETS
# A spare flop takes the ungated clock of the nearest flop, so that the tree
# built after this stage reaches it in every mode and an ECO that uses it
# needs no new clock wiring. Its data and reset inputs are tied low like
# every other spare input.
set clock_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
      set gated 1
    }
  }
  if {!$gated} {
    lassign [$inst getLocation] x y
    lappend clock_sinks [list $x $y $net]
  }
}
proc nearest_clock {x y} {
  global clock_sinks
  set best {}
  set best_distance 0
  foreach sink $clock_sinks {
    lassign $sink sink_x sink_y net
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "spares: no ungated clock near ($x, $y)"
  }
  return $best
}

# SPARE CELLS
# Every input of a group is tied low, but for the flops' clocks, and
# outputs stay open.
set spares {}
set clocked 0
set tie_nets {}
set group 0
foreach site $sites {
  lassign $site x y
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set inputs {}
  set index 0
  foreach master $group_cells {
    set inst [odb::dbInst_create $block $master "spare_${group}_$index"]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK" || ([$master isSequential] && [[$iterm getMTerm] getName] eq "CLK")} {
        $iterm connect [nearest_clock {*}$location]
        incr clocked
      } elseif {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    incr index
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$tie_index"]
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set net [odb::dbNet_create $block "spare_${group}_low_$tie_index"]
    [$tie findITerm $spare_tie_pin] connect $net
    lappend tie_nets $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }
  incr group
}
global_connect

# LEGALIZATION
# Only the spares move: every other cell is locked while they find sites.
set is_spare [dict create]
foreach inst $spares {
  dict set is_spare [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_spare [$inst getName]]} {
    lappend locked $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# REPORT
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $::env(REPORT) w]
puts $report [format "spare_groups %d" [llength $sites]]
puts $report [format "spare_cells %d" [llength $spares]]
puts $report [format "spare_cells_per_group %d" [llength $group_cells]]
puts $report [format "spare_clock_pins %d" $clocked]
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "spare_share_pct %.2f" [expr {100.0 * $spare_area / $cell_area}]]
puts $report [format "spare_worst_reach_um %.1f" $worst]
close $report

write_db $::env(OUTPUT)
