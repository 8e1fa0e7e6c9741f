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
read_sdc $::env(SDC)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. A VSS strap stands half a
# pitch from each VDD strap, so the chip grid can tap both rails with one
# TopMetal2 crossing.
set topmetal1_spacing [expr {$strap_pitch_topmetal1 / 2 - $strap_width_topmetal1}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_topmetal1 -pitch $strap_pitch_topmetal1 \
  -spacing $topmetal1_spacing -offset [expr {$strap_pitch_topmetal1 / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs' supply pins run upright on Metal4, and only Metal5 straps
# across them reach them.
set macro_halo 2.0
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ROW STRAPS
# Metal5 straps over every fifth rail pair, VDD on the rail and VSS on the
# rail above it, carry the current across from the tapped TopMetal1 straps to
# the others. They are drawn here, since pdngen wants every rail joined to
# the Metal5 layer above it and stops with PDN-0179.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal5 [$tech findLayer Metal5]
set topvia1 [$tech findLayer TopVia1]
set topmetal1 [$tech findLayer TopMetal1]
set cut [$topvia1 getWidth]
set cut_space [$topvia1 getSpacing]
set below [expr {round(0.10 * $dbu)}]
set above [expr {round(0.42 * $dbu)}]
set strap_width [expr {round($strap_width_metal5 * $dbu)}]
set tm1_width [expr {round($strap_width_topmetal1 * $dbu)}]
set columns [expr {($tm1_width - 2 * $above + $cut_space) / ($cut + $cut_space)}]
set rows [expr {($strap_width - 2 * $below + $cut_space) / ($cut + $cut_space)}]

# Odd counts put the middle cut on the rail's own stack, which shares it.
set columns [expr {$columns - 1 + $columns % 2}]
set rows [expr {$rows - 1 + $rows % 2}]
set params [odb::dbViaParams]
$params setBottomLayer $metal5
$params setCutLayer $topvia1
$params setTopLayer $topmetal1
$params setXCutSize $cut
$params setYCutSize $cut
$params setXCutSpacing $cut_space
$params setYCutSpacing $cut_space
$params setNumCutCols $columns
$params setNumCutRows $rows
set span_x [expr {$columns * $cut + ($columns - 1) * $cut_space}]
set span_y [expr {$rows * $cut + ($rows - 1) * $cut_space}]
$params setXBottomEnclosure [expr {($tm1_width - $span_x) / 2}]
$params setYBottomEnclosure [expr {($strap_width - $span_y) / 2}]
$params setXTopEnclosure [expr {($tm1_width - $span_x) / 2}]
$params setYTopEnclosure [expr {($strap_width - $span_y) / 2}]
set crossing_via [odb::dbVia_create $block row_strap_topvia1]
$crossing_via setViaParams $params
puts "row straps: TopVia1 array of $rows x $columns cuts at each crossing"

# The straps keep a micron clear of the macro grid, which reaches the
# macro's halo, so that no strap meets one of the other net.
set keep_clear [expr {round(($macro_halo + 1.0) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keep_clear}] [expr {[$box yMin] - $keep_clear}] \
      [expr {[$box xMax] + $keep_clear}] [expr {[$box yMax] + $keep_clear}]]
  }
}
proc open_spans {x0 x1 y0 y1 blocked} {
  set spans [list [list $x0 $x1]]
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span s0 s1
      if {$bx1 <= $s0 || $bx0 >= $s1} {
        lappend next $span
        continue
      }
      if {$bx0 > $s0} {
        lappend next [list $s0 $bx0]
      }
      if {$bx1 < $s1} {
        lappend next [list $bx1 $s1]
      }
    }
    set spans $next
  }
  return $spans
}
proc tm1_straps {net} {
  set xs {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend xs [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $xs
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strap_pitch [expr {round($strap_pitch_metal5 * $dbu)}]
set end_clear [expr {round(0.5 * $dbu)}]
set strap_count 0
set via_count 0
set replaced 0
foreach net_name {VDD VSS} first_rail [list [expr {[$core yMin] + $row_height}] [expr {[$core yMin] + 2 * $row_height}]] {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set straps [tm1_straps $net]

  # The rails' own TopVia1 cuts where a row strap crosses give way to the
  # crossing's array.
  set stack_cuts [dict create]
  foreach old_wire [$net getSWires] {
    foreach box [$old_wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal1"} {
        dict set stack_cuts "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" $box
      }
    }
  }
  for {set y $first_rail} {$y + $strap_width / 2 <= [$core yMax]} {incr y $strap_pitch} {
    set y0 [expr {$y - $strap_width / 2}]
    set y1 [expr {$y0 + $strap_width}]
    foreach span [open_spans [$core xMin] [$core xMax] $y0 $y1 $blocked] {
      lassign $span x0 x1

      # A strap that ends under a TopMetal1 strap of its net would meet the
      # rail stack's single cut there, which a wide Metal5 shape may not
      # have (minimum cut), so it ends short of that strap.
      foreach strap $straps {
        lassign $strap sx0 sx1
        if {$sx0 - $end_clear < $x1 && $x1 < $sx1} {
          set x1 [expr {$sx0 - $end_clear}]
        }
        if {$sx0 < $x0 && $x0 < $sx1 + $end_clear} {
          set x0 [expr {$sx1 + $end_clear}]
        }
      }
      if {$x1 - $x0 < 10 * $dbu} {
        continue
      }
      odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
      incr strap_count
      foreach strap $straps {
        lassign $strap sx0 sx1 sy0 sy1
        if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
          set centre "[expr {($sx0 + $sx1) / 2}] $y"
          if {[dict exists $stack_cuts $centre]} {
            odb::dbSBox_destroy [dict get $stack_cuts $centre]
            incr replaced
          }
          odb::dbSBox_create $swire $crossing_via [expr {($sx0 + $sx1) / 2}] $y STRIPE
          incr via_count
        }
      }
    }
  }
}
puts "row straps: $strap_count Metal5 straps, $via_count crossings, $replaced rail cuts replaced"

# SUPPLY TAPS
# The chip grid crosses the block on TopMetal2 at a quarter and three
# quarters of the height, each rail's strap VSS 40 um over VDD, and taps it
# near a sixth, a half and five sixths of the width.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
proc strap_boxes {net_name} {
  global block
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}
proc nearest_strap {boxes x} {
  global dbu die
  set best {}
  foreach box $boxes {
    if {[$box getDY] < 0.9 * [$die dy]} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$best eq {} || abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  return $best
}
proc on_strap {boxes x y} {
  global dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set vdd_straps [strap_boxes VDD]
set vss_straps [strap_boxes VSS]
set taps [dict create VDD {} VSS {}]
set strap_base [expr {([$core yMin] + $row_height) / double($dbu)}]
foreach fraction {0.25 0.75} {
  # Midway between two row straps, so that the tap's current divides
  # between them.
  set lower [expr {floor(($die_height * $fraction - $strap_base) / $strap_pitch_metal5)}]
  set vdd_y [expr {$strap_base + ($lower + 0.5) * $strap_pitch_metal5}]
  set vss_y [expr {$vdd_y + $tap_rail_offset}]
  foreach share {6.0 2.0 1.2} {
    set vdd_x [nearest_strap $vdd_straps [expr {$die_width / $share}]]
    set vss_x [nearest_strap $vss_straps [expr {$vdd_x + $strap_pitch_topmetal1 / 2}]]
    if {![on_strap $vdd_straps $vdd_x $vdd_y] || ![on_strap $vss_straps $vss_x $vss_y]} {
      error "pdn: supply tap near x = $vdd_x um is not on a strap of its net"
    }
    dict lappend taps VDD [list $vdd_x $vdd_y]
    dict lappend taps VSS [list $vss_x $vss_y]
  }
}

# FEED POINTS
# A tapped strap joins no rail except through the row straps: its current
# goes down the crossings' arrays into the row straps, and the thin rails,
# fed from the other straps, carry no share of the tap's sideways current.
# The row straps keep their own rails' stacks.
proc over_macro {x y blocked} {
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 1
    }
  }
  return 0
}
set feed_cuts 0
foreach net_name {VDD VSS} first_rail [list [expr {[$core yMin] + $row_height}] [expr {[$core yMin] + 2 * $row_height}]] {
  set net [$block findNet $net_name]
  foreach tap_x [lsort -unique [lmap tap [dict get $taps $net_name] {lindex $tap 0}]] {
    set tap_x [expr {round($tap_x * $dbu)}]
    set doomed {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # The stack's landing pads on Metal2 to Metal5 go with its cuts.
        if {![$box isVia] && ([$box getDX] > $tm1_width || [[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5})} {
          continue
        }
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($centre_x - $tap_x) > $tm1_width / 2} {
          continue
        }
        if {($centre_y - [$core yMin]) % $row_height != 0 || ($centre_y - $first_rail) % $strap_pitch == 0} {
          continue
        }
        if {[over_macro $centre_x $centre_y $blocked]} {
          continue
        }
        lappend doomed $box
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr feed_cuts
    }
  }
}
puts "feed points: $feed_cuts rail vias and pads taken off the tapped straps"

check_power_grid -net VDD
check_power_grid -net VSS

set toml [open $::env(POWER_SOURCES) w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $taps $net] {
    lappend points [format {["TopMetal1", %.3f, %.3f]} {*}$point]
  }
  puts $toml "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $toml

write_db $::env(OUTPUT)
