read_db $::env(CHECKPOINT)
set block [ord::get_db_block]

# the last SRAM turned over, its pins now facing north
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort $macros] end]]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus LOCKED

# the tap's valid moved to the west edge
set die [$block getDieArea]
place_pin -pin_name tap_valid -layer Metal3 -location [list 0 [expr {[$die yMax] / 2000.0}]] \
  -pin_size {1.0 0.3} -force_to_die_boundary

# signal routes allowed onto TopMetal2
set_routing_layers -signal Metal2-TopMetal2

write_db $::env(BAD)
