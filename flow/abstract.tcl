source [file dirname [info script]]/common.tcl

open_design $::env(ABSTRACT_SOURCE)

# Shapes are kept apart, since an obstruction merged over TopMetal1 would
# cover the supply pins that the top's TopMetal2 straps must reach.
file mkdir $results/views
write_abstract_lef -bloat_factor 1 $results/views/$level.lef

# KLayout's DEF reader turns a FOREIGN macro about its own origin unless the
# LEF states that origin, and so drew u_stage3 and u_stage4 (R180) one
# partition width and height away from their places in the GDS. The abstract
# states it.
set handle [open $results/views/$level.lef]
set text [read $handle]
close $handle
if {![regsub {\n  CLASS BLOCK ;} $text "\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;" text]} {
  error "no CLASS BLOCK line in the abstract"
}
set handle [open $results/views/$level.lef w]
puts -nonewline $handle $text
close $handle
