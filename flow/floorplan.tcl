source $::env(FLOW_DIR)/settings.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $macro_slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

# AREA AFTER SCAN
# Every flop is counted at the size of its scan twin, which the swap after
# the floorplan puts in.
set scan_master [dict create]
foreach {plain scan} $scan_swap {
  dict set scan_master $plain $scan
}
set macros {}
set macro_area 0.0
set cell_area 0.0
set band_area [dict create frame 0.0 lane 0.0 north 0.0]
set unit_band [dict create]
dict for {band units} $band_units {
  foreach unit $units {
    dict set unit_band $unit $band
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_master $name]} {
    set master [$db findMaster [dict get $scan_master $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] $hierarchy_separator] 0]
  set band frame
  if {[dict exists $unit_band $unit]} {
    set band [dict get $unit_band $unit]
  }
  dict set band_area $band [expr {[dict get $band_area $band] + $area}]
}

# MACRO ROWS
# Each macro is found by its master and its place in the hierarchy, so the
# rows follow LANES without a list of instances.
proc macro_width {inst} {
  global dbu
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}
proc macro_height {inst} {
  global dbu
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}
proc row_height {insts} {
  set height 0.0
  foreach inst $insts {
    set height [expr {max($height, [macro_height $inst])}]
  }
  return $height
}
proc macros_of {pattern master_pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc number_in_name {inst pattern} {
  regexp $pattern [$inst getName] -> number
  return $number
}
proc sort_by_number {insts pattern} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [number_in_name $inst $pattern] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
proc sort_by_role {insts roles} {
  set sorted {}
  foreach role $roles {
    foreach inst $insts {
      if {[string match "*.$role.*" [$inst getName]]} {
        lappend sorted $inst
      }
    }
  }
  return $sorted
}

set south_row [sort_by_role [macros_of u_edge.* *_512x64_*] {u_row0 u_row1 u_density}]
set label_row [sort_by_role [macros_of u_label.* *] {u_prev u_equiv u_box0 u_box1}]
set north_row [sort_by_number [macros_of u_fetch.* *_512x64_*] {u_bank([0-9]+)}]
set point_list [macros_of u_extract.* *_512x32_*]
set lanes [sort_by_number [macros_of u_hough.* *_256x16_*] {g_lane\\?\[([0-9]+)\\?\]}]
set lane_count [llength $lanes]
set upper_count [expr {($lane_count + 1) / 2}]
set upper_lanes [lrange $lanes 0 [expr {$upper_count - 1}]]
set lower_lanes [lrange $lanes $upper_count end]
set placed [concat $south_row $label_row $north_row $point_list $lanes]
if {[llength $placed] != [llength $macros] || [llength $south_row] != 3 || [llength $label_row] != 4
    || [llength $north_row] != 4 || [llength $point_list] != 1 || $lane_count < 4} {
  error "floorplan: macros found do not match the rows ([llength $macros] macros, [llength $placed] in rows)"
}

# CORE SIZE
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set bank_width [macro_width [lindex $north_row 0]]
# Two sites more, because the banks' edges are snapped to the site grid.
set north_need [expr {4 * $bank_width + 2 * $macro_spacing + $axi_channel_min + 2 * $site_width}]
if {$core_width < $north_need} {
  set core_width $north_need
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# A released core is kept, so that the outline and the pins stay where the
# chip's floorplan has them, while the cells fit it within a point of the
# planned utilization.
if {[llength $held_core] == 2} {
  lassign $held_core core_width core_height
  set held_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {$held_utilization > $utilization + 0.01} {
    error [format "floorplan: the cells fill the held core to %.3f" $held_utilization]
  }
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_area [expr {$die_width * $die_height}]
if {$die_area > $die_limit_um2} {
  error [format "floorplan: die of %.3f mm2 is over the limit of %.3f mm2" [expr {$die_area / 1e6}] [expr {$die_limit_um2 / 1e6}]]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The kit's default tracks miss the cell grid: 0.48 um across and 0.42 um up
# on every signal layer keeps pins on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# BAND HEIGHTS
# The height left by the macro rows is shared by the three bands in
# proportion to the room their logic needs at the placement density, once
# each has the least height for its halos. The extractor's list sits in the
# north band, so its area joins that band.
set south_height [row_height $south_row]
set label_height [row_height $label_row]
set lane_height [row_height $lanes]
set north_height [row_height $north_row]
set point_height [macro_height $point_list]
set point_width [macro_width $point_list]
set fixed_height [expr {$south_height + $label_height + $lane_strip + 2 * $lane_height + $north_height}]
set free_height [expr {$core_height - $fixed_height}]
set demand_frame [expr {[dict get $band_area frame] / $place_density}]
set demand_lane [expr {[dict get $band_area lane] / $place_density}]
set demand_north [expr {[dict get $band_area north] / $place_density + $point_width * ($point_height + $pin_halo + $lane_strip)}]
set demand [expr {$demand_frame + $demand_lane + $demand_north}]
set least_frame [expr {2 * $pin_halo + 10 * $row_height}]
set least_lane [expr {2 * $pin_halo + 10 * $row_height}]
set least_north [expr {$point_height + $pin_halo + $lane_strip + 10 * $row_height}]
set spare_height [expr {$free_height - $least_frame - $least_lane - $least_north}]
if {$spare_height < 0} {
  error "floorplan: the core is [expr {-$spare_height}] um too low for the macro rows and bands"
}
set frame_band [expr {$least_frame + round($spare_height * $demand_frame / $demand / $row_height) * $row_height}]
set lane_band [expr {$least_lane + round($spare_height * $demand_lane / $demand / $row_height) * $row_height}]
set north_band [expr {$free_height - $frame_band - $lane_band}]

# MACRO PLACEMENT
# Only R0 (pins down) and MX (pins up) are used, because the supply pins run
# upright on Metal4 and the signal pins sit on one long edge.
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$margin_x + $core_width}]
set y1 [expr {$margin_y + $core_height}]
set blockages {}
proc snap {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc put_macro {inst x y orientation} {
  global x0 y0 site_width row_height dbu pin_halo read_strip_rows well_keepout report
  set x [snap $x $site_width $x0]
  set y [snap $y $row_height $y0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  set width [macro_width $inst]
  set height [macro_height $inst]
  # The rows next to the pin edge are a fence for the macro's read-data
  # registers; the rest of the halo takes no cells.
  set strip [expr {$read_strip_rows * $row_height}]
  if {$orientation eq "R0"} {
    set fence [list $x [expr {$y - $strip}] [expr {$x + $width}] $y]
    set halo [list $x [expr {$y - $pin_halo}] [expr {$x + $width}] [expr {$y - $strip}]]
  } else {
    set fence [list $x [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height + $strip}]]
    set halo [list $x [expr {$y + $height + $strip}] [expr {$x + $width}] [expr {$y + $height + $pin_halo}]]
  }
  create_blockage -region $halo
  # The macro's NWell reaches its side edges, so cells keep clear of them
  # by more than the PWell width, down to the rows beyond its corners.
  set low [expr {$y - $row_height}]
  set high [expr {$y + $height + $row_height}]
  create_blockage -region [list [expr {$x - $well_keepout}] $low $x $high]
  create_blockage -region [list [expr {$x + $width}] $low [expr {$x + $width + $well_keepout}] $high]
  set region [odb::dbRegion_create [ord::get_db_block] "read_data.[$inst getName]"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $fence {expr {round($value * $dbu)}}]
  puts $report [format "macro %-40s %-32s %-3s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
proc spacing_blockage {left right} {
  lassign $left lx0 ly0 lx1 ly1
  lassign $right rx0 ry0 rx1 ry1
  create_blockage -region [list $lx1 [expr {max($ly0, $ry0)}] $rx0 [expr {min($ly1, $ry1)}]]
}
proc pack_row {insts x y orientation spacing} {
  set boxes {}
  foreach inst $insts {
    set box [put_macro $inst $x $y $orientation]
    if {[llength $boxes]} {
      spacing_blockage [lindex $boxes end] $box
    }
    lappend boxes $box
    set x [expr {[lindex $box 2] + $spacing}]
  }
  return $boxes
}
# The lane rows have equal gaps, the two at the core's edges included,
# because every gap carries the vertical routes past the row.
proc spread_row {insts y orientation} {
  global x0 core_width
  set widths [lmap inst $insts {macro_width $inst}]
  set gap [expr {($core_width - [tcl::mathop::+ {*}$widths]) / ([llength $insts] + 1)}]
  set x [expr {$x0 + $gap}]
  set boxes {}
  foreach inst $insts width $widths {
    lappend boxes [put_macro $inst $x $y $orientation]
    set x [expr {$x + $width + $gap}]
  }
  return $boxes
}

set south_boxes [pack_row $south_row $x0 $y0 MX $macro_spacing]
set label_y [snap [expr {$y0 + $south_height + $frame_band}] $row_height $y0]
# The labeler row spans most of the width, so its gaps are widened into
# channels for the vertical routes from the frame band to the lanes.
set label_boxes [pack_row $label_row [expr {$x0 + $label_channel}] $label_y R0 $label_channel]
# The strip between the labeler row and the lower lane row joins their
# gaps, which do not line up, so it is kept wide and free of cells.
set lower_y [snap [expr {$label_y + $label_height + $lane_strip}] $row_height $y0]
create_blockage -region [list $x0 [expr {$label_y + $label_height}] $x1 $lower_y]
spread_row $lower_lanes $lower_y MX
set upper_y [snap [expr {$lower_y + $lane_height + $lane_band}] $row_height $y0]
set upper_boxes [spread_row $upper_lanes $upper_y R0]
# The upper row's gaps open on the lane band beside the read-data fences at
# the macros' pin edges, and every vertical route past the row turns into a
# gap there. The mouths hold cells at half the density.
set mouth_edges [concat $x0 {*}[lmap box $upper_boxes {list [lindex $box 0] [lindex $box 2]}] $x1]
foreach {left right} $mouth_edges {
  create_blockage -region [list $left [expr {$upper_y - $pin_halo}] $right [expr {$upper_y + $pin_halo}]] -max_density 50
}
set north_y [snap_down [expr {$y1 - $north_height}] $row_height $y0]
set west_banks [pack_row [lrange $north_row 0 1] $x0 $north_y R0 $macro_spacing]
set last_x [snap_down [expr {$x1 - [macro_width [lindex $north_row 3]]}] $site_width $x0]
set third_x [snap_down [expr {$last_x - $macro_spacing - [macro_width [lindex $north_row 2]]}] $site_width $x0]
set east_banks [list [put_macro [lindex $north_row 2] $third_x $north_y R0] [put_macro [lindex $north_row 3] $last_x $north_y R0]]
spacing_blockage {*}$east_banks
set channel_x0 [lindex $west_banks end 2]
set channel_x1 [lindex $east_banks 0 0]
# The extractor's list stands over the upper lane row with a strip as wide
# as the one under the lower row, kept free of cells for the same reason.
set point_y [expr {$upper_y + $lane_height + $lane_strip}]
set point_x [expr {($channel_x0 + $channel_x1) / 2 - $point_width / 2}]
put_macro $point_list $point_x $point_y MX
create_blockage -region [list $point_x [expr {$upper_y + $lane_height}] [expr {$point_x + $point_width}] $point_y]

cut_rows

# PINS
# Each interface sits on the edge that faces its logic: pixels west beside
# the frame band, plates east beside the north band, AXI north over the
# channel between the second and third window banks, and the rest south
# of the control logic east of the density macro.
set pixel_pins [get_ports {pix_*}]
set plate_pins [get_ports {plate_*}]
set axi_pins [get_ports {axi_*}]
set south_pins {}
foreach port [get_ports *] {
  if {![string match pix_* [get_name $port]] && ![string match plate_* [get_name $port]] && ![string match axi_* [get_name $port]]} {
    lappend south_pins $port
  }
}
set frame_y0 [expr {$y0 + $south_height + $pin_halo}]
set frame_y1 [expr {$label_y - $pin_halo}]
set north_y0 [expr {$upper_y + $lane_height}]
set north_y1 [expr {$north_y - $pin_halo}]
set south_x0 [expr {[lindex $south_boxes end 2] + $pin_halo}]
set_io_pin_constraint -pin_names $pixel_pins -region [format "left:%.2f-%.2f" $frame_y0 $frame_y1]
set_io_pin_constraint -pin_names $plate_pins -region [format "right:%.2f-%.2f" $north_y0 $north_y1]
set_io_pin_constraint -pin_names $axi_pins -region [format "top:%.2f-%.2f" [expr {$channel_x0 + 2}] [expr {$channel_x1 - 2}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" $south_x0 [expr {$x1 - 2}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks -corner_avoidance 20

# REPORT
set utilization_found [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "die_mm2 %.3f" [expr {$die_area / 1e6}]]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "cell_area_after_scan_mm2 %.3f" [expr {$cell_area / 1e6}]]
puts $report [format "macro_area_mm2 %.3f" [expr {$macro_area / 1e6}]]
puts $report [format "utilization %.3f" $utilization_found]
dict for {band area} $band_area {
  puts $report [format "band_area_mm2 %s %.3f" $band [expr {$area / 1e6}]]
}
puts $report [format "band_um frame %.2f %.2f" [expr {$y0 + $south_height}] $label_y]
puts $report [format "band_um lane %.2f %.2f" [expr {$lower_y + $lane_height}] $upper_y]
puts $report [format "band_um north %.2f %.2f" [expr {$upper_y + $lane_height}] $north_y]
puts $report [format "axi_channel_um %.2f %.2f" $channel_x0 $channel_x1]
close $report

write_db $::env(OUTPUT)
