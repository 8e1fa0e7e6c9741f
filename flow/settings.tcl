# KIT
set platform $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The technology LEF is the flow scripts' platform's, which sign-off reads
# too. The kit's own names its TopVia1 rule otherwise, and a DEF made with
# it does not load there.
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $platform/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set slow_lib $platform/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
set macro_lefs {}
set macro_slow_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/sg13g2_sram/lef/$master.lef
  lappend macro_slow_libs $platform/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Hold is timed at the fast corner, once the clocks are propagated.
set fast_lib $platform/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_fast_libs {}
foreach master $macro_masters {
  lappend macro_fast_libs $platform/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set slow_libs [concat [list $slow_lib] $macro_slow_libs]
set fast_libs [concat [list $fast_lib] $macro_fast_libs]
set typ_libs [list $platform/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend typ_libs $platform/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set modes {func shift mbist}

# Wire resistance and capacitance per layer, and the extraction rules for
# routed wires, from the flow scripts' platform.
set rc_settings $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ROUTED PARASITICS AS SIGN-OFF READS THEM
# Sign-off extracts the routed wires with the same rules, but with each via
# cut at the technology LEF's resistance, where the platform's RC script
# sets a tenth of it for the estimates and the database keeps that value.
# It times the slow corner at maximum and the fast corner at minimum
# capacitance: its SPEF files of run 009 carry a capacitance unit of
# 1.12 pF and 0.88 pF, against 1 pF at the typical corner. The flow's
# routed timing reads its own extraction the same way, scene by scene.
set corner_capacitance {slow 1.12 fast 0.88}

# Resistance of each cut layer in the technology LEF.
proc lef_cut_resistances {lef} {
  set file [open $lef r]
  set text [read $file]
  close $file
  set found [dict create]
  set name {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set name $layer
      set cut 0
      continue
    }
    if {$name eq {}} {
      continue
    }
    if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set found $name $value
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name} {
      set name {}
    }
  }
  if {![dict size $found]} {
    error "parasitics: no cut layer with a resistance in $lef"
  }
  return $found
}

# Extracts the routes into SPEF (nominal), writes a copy for each corner
# with the corner's capacitance unit, and has each mode's scene of that
# corner read it.
proc extract_for_signoff {spef} {
  global tech_lef extraction_rules corner_capacitance modes
  set tech [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistances $tech_lef] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "parasitics: the database has no layer $layer"
    }
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  set nominal [open $spef r]
  set text [read $nominal]
  close $nominal
  dict for {corner factor} $corner_capacitance {
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]
    if {$count != 1} {
      error "parasitics: $spef has no capacitance unit of 1 PF"
    }
    set copy [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $copy $scaled
    close $copy
    foreach mode $modes {
      read_spef -corner ${mode}_$corner [file rootname $spef]_$corner.spef
    }
  }
}

# SYNTHESIS
# Scan flops come from the swap after the floorplan, and the plain gate from
# the clock_gate wrapper only.
set dont_use_cells {
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_dlygate*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_fill_*
  sg13g2_decap_*
}
set clock_gate_cell sg13g2_slgcp_1

# FLOORPLAN
set site CoreSite
set utilization 0.62                    ;# cell area after scan plus macros, over the core
set aspect_ratio 1.6                    ;# core width over height
set die_limit_um2 6.96e6                ;# the specification's outline at RTL freeze
set held_core {3307.68 2067.66}         ;# release 1.1's core, kept for the chip's floorplan
set core_margin 10.0
set pin_halo 40.0                       ;# in front of a macro's pin edge
set read_strip_rows 4                   ;# fence for the read-data registers inside the halo
set macro_spacing 10.0
set well_keepout 2.5                    ;# beside a macro: 1.8 um of PWell (NW.b1) and the cells' 0.24 um of NWell
set label_channel 100.0                 ;# west of and between the labeler row's macros
set lane_strip 40.0                     ;# between the labeler row and the lower lane row
set axi_channel_min 60.0

# Logic area of each band, by the top instance that holds it.
set band_units {
  frame {u_edge u_label u_filter u_reg_port u_reg_file u_test_register u_mbist}
  lane  {u_hough}
  north {u_fetch u_extract u_warp}
}

# The netlist joins the levels of flattened names with dots.
set hierarchy_separator .

set signal_layers Metal1-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical {Metal2 Metal4}

# POWER GRID
set rail_width 0.44
set strap_width_topmetal1 3.0
set strap_pitch_topmetal1 40.0          ;# VDD to VDD, VSS half a pitch over
set strap_width_metal5 3.0
set strap_pitch_metal5 37.8             ;# VDD to VDD, five row pairs
set macro_strap_width 3.0
set macro_strap_pitch 20.0
set tap_rail_offset 40.0                ;# VSS TopMetal2 strap above the VDD strap

# SCAN
set scan_chains 16
set scan_swap {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set scan_and_cell sg13g2_and2_1
set scan_buffer_cell sg13g2_buf_4
set scan_enable_fanout 8
set tree_repeater_cell sg13g2_buf_8     ;# driver to the root of a scan enable or reset tree
set tree_repeater_spacing 400.0

# PLACEMENT
set place_density 0.68
set read_register_reach 30.0            ;# read-data register to its DOUT pin
set reset_fanout 8                      ;# pins per buffer of the reset trees
set reset_buffer_cell sg13g2_buf_4
set tie_cells sg13g2_tie*

# CLOCK TREE
# The Liberty fanout limit of 8 holds on the clock nets too. A leaf cluster
# spans at most 150 um, so that leaves drive short nets from small buffers.
set clock_cluster_size 8
set clock_cluster_diameter 150.0
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set macro_clock_buffer sg13g2_buf_8
set hold_margin 0.1                     ;# the SRAMs' hold at the fast corner

# CLOCK BALANCE ON THE ROUTES
# Limits on the registers' clk arrival at the slow corner after routing,
# with margins under the figures that the layout is held to.
set clock_latest 2.60
set clock_spread 0.26
set clock_delay_cell sg13g2_buf_2
set clock_slew_limit 0.16             ;# the tree's slew aim at the registers
set clock_power_margin 0.04           ;# room that smaller buffers leave under the latest arrival

# SPARE CELLS
# Groups of spare cells are spread so that every flop has one within reach.
# Each group repeats the set below as often as the share of the cell area
# asks. The grid is the first guess, and flops out of reach get a group of
# their own.
set spare_share 0.015
set spare_reach 200.0
set spare_grid 250.0
set spare_cells {
  sg13g2_sdfrbpq_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4
  sg13g2_mux2_2 sg13g2_buf_4 sg13g2_a21oi_2 sg13g2_xor2_1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set flop_cells {sg13g2_sdf* sg13g2_df*}

# DECAP AND FILL
# Decap cells fill the gaps of the rows ahead of routing. Plain fill takes
# the gaps that are too narrow for them.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_least_share 0.6

# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router. Crowding
# Metal2 and Metal3 slows detailed routing most on this kit, but at 0.65
# Metal2 left too few vertical tracks in the lane rows' gaps.
set layer_adjustments {
  Metal1 0.65
  Metal2 0.5
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}

# ANTENNAS
set antenna_diode_cell sg13g2_antennanp
set antenna_ratio_margin 30

# DETAILED ROUTE
set route_bottom_layer Metal1
set route_top_layer Metal5
set route_iterations 64
