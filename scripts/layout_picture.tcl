source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# The cells, the macros and the routing layers that LAYERS names are drawn
# (the TopMetal1 straps by default). Supply nets are left out of a routed
# picture, because the straps would cover the signal routes.
set layers TopMetal1
if {[info exists ::env(LAYERS)]} {
  set layers $::env(LAYERS)
}
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend options -display_option [list "Layers/[$layer getName]" [expr {[$layer getName] in $layers}]]
}
if {$layers ne "TopMetal1"} {
  lappend options -display_option [list Nets/Power 0] -display_option [list Nets/Ground 0]
}
save_image -width 800 {*}$options $::env(IMAGE)
