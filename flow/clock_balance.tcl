source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/row_fill.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
set modes {func}
set corner_capacitance {slow 1.12}
set_mode func
define_scene func_slow -mode func -liberty $slow_libs
read_sdc -mode func constraints/func.sdc
source $rc_settings
set_routing_layers -signal $signal_layers
read_spef -corner func_slow $::env(SPEF)

set block [ord::get_db_block]
set report [open $::env(REPORT) w]

# CLOCK ARRIVALS ON THE ROUTES
# The tree builder balances the tree on its own estimate of the wires. On
# the extracted routes of this floorplan some branches read up to 0.2 ns
# earlier than that, and the registers' spread came out at 0.39 to 0.43 ns
# where the builder's was 0.18. Late arrival of clk at the slow corner, at
# every register's clock pin.
set clock_root_cell u_core_clock_mux.u_cell
set sizes $clock_buffers

proc is_clock_cell {inst} {
  global clock_buffers clock_gate_cell
  set master [[$inst getMaster] getName]
  return [expr {[lsearch -exact $clock_buffers $master] >= 0 || $master eq $clock_gate_cell}]
}
proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
proc cell_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return {}
}
proc late_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# The tree below the clock mux: for every buffer and clock gate, its driver,
# the cells it drives and the registers it clocks.
proc walk_tree {} {
  global block clock_root_cell
  set nodes [dict create]
  set stack [list [list [$block findInst $clock_root_cell] {}]]
  while {[llength $stack]} {
    lassign [lindex $stack end] inst parent
    set stack [lrange $stack 0 end-1]
    set children {}
    set registers {}
    foreach iterm [[[cell_output $inst] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || [$load isBlock]} {
        continue
      }
      if {[is_clock_cell $load]} {
        lappend children $load
        lappend stack [list $load $inst]
      } elseif {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $load
      }
    }
    dict set nodes $inst [list $parent $children $registers]
  }
  return $nodes
}

# Earliest and latest arrival below a node, or of all registers.
proc subtree_span {nodes inst} {
  set low 1e9
  set high -1e9
  set stack [list $inst]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lassign [dict get $nodes $node] parent children registers
    foreach register $registers {
      set time [late_arrival $register]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    lappend stack {*}$children
  }
  return [list $low $high]
}
proc register_span {nodes} {
  global block clock_root_cell
  return [subtree_span $nodes [$block findInst $clock_root_cell]]
}
proc latest_of {registers} {
  set high -1e9
  foreach register $registers {
    set high [expr {max($high, [late_arrival $register])}]
  }
  return $high
}
proc driven_slew {inst} {
  set slew 0.0
  foreach iterm [[[cell_output $inst] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}

# LATE REGISTERS
# For each driver of registers later than the limit, the lowest buffer on
# their way up the tree that brings them earlier is made one size larger at
# a time. A larger cell loads its driver more, so a size is kept only if
# the latest register below that driver comes at least 2 ps earlier;
# otherwise it is taken back and the buffer above is tried instead.
proc make_late_earlier {nodes} {
  global clock_latest clock_root_cell sizes resized
  set steps 0
  set groups [dict create]
  dict for {inst entry} $nodes {
    foreach register [lindex $entry 2] {
      if {[late_arrival $register] > $clock_latest} {
        dict lappend groups $inst $register
      }
    }
  }
  dict for {driver registers} $groups {
    set node $driver
    while {$node ne {} && [$node getName] ne $clock_root_cell && [latest_of $registers] > $clock_latest} {
      set master [[$node getMaster] getName]
      set index [lsearch -exact $sizes $master]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        set node [lindex [dict get $nodes $node] 0]
        continue
      }
      set parent [lindex [dict get $nodes $node] 0]
      set before [lindex [subtree_span $nodes $parent] 1]
      replace_cell [$node getName] [lindex $sizes [expr {$index + 1}]]
      if {[lindex [subtree_span $nodes $parent] 1] < $before - 0.002} {
        incr steps
        lappend resized $node
      } else {
        replace_cell [$node getName] $master
        set node [lindex [dict get $nodes $node] 0]
      }
    }
  }
  return $steps
}

# CLOCK POWER
# Larger buffers draw more internal power for the same load. Each buffer of
# the tree bigger than the smallest, largest first, is made a size smaller
# where its registers stay clock_power_margin inside the latest arrival and
# every pin it drives keeps within the slew limit. The delay this adds also
# lifts early registers. Macro clock buffers keep their size.
proc make_smaller {nodes} {
  global clock_latest clock_power_margin clock_slew_limit sizes resized
  set steps 0
  foreach master [lreverse [lrange $sizes 1 end]] {
    set next [lindex $sizes [expr {[lsearch -exact $sizes $master] - 1}]]
    dict for {inst entry} $nodes {
      if {[[$inst getMaster] getName] ne $master || [string match macro_clock_buffer* [$inst getName]]} {
        continue
      }
      lassign [subtree_span $nodes $inst] low high
      if {$high < 0} {
        continue
      }
      replace_cell [$inst getName] $next
      lassign [subtree_span $nodes $inst] low high
      if {$high > $clock_latest - $clock_power_margin || [driven_slew $inst] > $clock_slew_limit} {
        replace_cell [$inst getName] $master
      } else {
        incr steps
        lappend resized $inst
      }
    }
  }
  return $steps
}

# EARLY SUBTREES
# A buffer ahead of a subtree delays all its registers alike. It goes in at
# the highest cell whose registers can all take the delay that its earliest
# one needs without passing the limit; it is taken out again where it
# overshoots, and the subtree's children are tried instead.
proc delay_early {nodes} {
  global block clock_root_cell clock_latest clock_spread clock_delay_cell delay_index
  lassign [register_span $nodes] low high
  set earliest [expr {min($high, $clock_latest) - $clock_spread}]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set queue [lindex [dict get $nodes [$block findInst $clock_root_cell]] 1]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [subtree_span $nodes $inst] low high
    if {$low >= $earliest} {
      continue
    }
    set children [lindex [dict get $nodes $inst] 1]
    if {$high + ($earliest - $low) > $clock_latest} {
      lappend queue {*}$children
      continue
    }
    set pin [cell_input $inst]
    set net [$pin getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_$delay_index -net_name clock_delay_$delay_index
    incr delay_index
    set buffer {}
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    lassign [subtree_span $nodes $inst] low high
    if {$high > $clock_latest} {
      set new_net [$pin getNet]
      $pin disconnect
      $pin connect $net
      foreach iterm [$buffer getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      lappend queue {*}$children
    } else {
      incr added
      if {$low < $earliest} {
        lappend queue {*}$children
      }
    }
  }
  return $added
}

# LEGALIZING AND ROUTING
# Decap and fill make room, only the new and resized cells move, and the
# touched nets are routed again and extracted as sign-off does (settings).
proc route_edits {} {
  global block resized decap_cells fill_cells route_bottom_layer route_top_layer route_iterations
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_delay* [$inst getName]]
        && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  fill_rows $decap_cells $fill_cells
  global_route -end_incremental
  set route_options {}
  if {[info exists ::env(ROUTE_OPTIONS)]} {
    set route_options $::env(ROUTE_OPTIONS)
  }
  detailed_route -output_drc $::env(DRC) -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1 {*}$route_options
  extract_for_signoff $::env(SPEF_OUT)
}

# ROUNDS
# The first round makes the late registers earlier, the tree's buffers
# smaller and the early subtrees later. The routes of the edits read a few
# picoseconds off this stage's estimate, so later rounds repeat the first
# and last steps on the new extraction until the spread and the latest
# arrival are within their limits.
set delay_index 0
set nodes [walk_tree]
lassign [register_span $nodes] low high
puts $report [format "routed: registers %.3f to %.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1 && $high <= $clock_latest && $high - $low <= $clock_spread} {
    break
  }
  set resized {}
  clear_rows
  global_route -start_incremental
  set larger [make_late_earlier $nodes]
  set smaller 0
  if {$round == 1} {
    set smaller [make_smaller $nodes]
  }
  set delayed [delay_early $nodes]
  route_edits
  set nodes [walk_tree]
  lassign [register_span $nodes] low high
  puts $report [format "round %d: %d sizes larger, %d smaller, %d delay buffers; routed: registers %.3f to %.3f ns, spread %.3f ns" \
    $round $larger $smaller $delayed $low $high [expr {$high - $low}]]
}
close $report

write_db $::env(OUTPUT)
