source [file dirname [info script]]/common.tcl

open_design $::env(ABSTRACT_SOURCE)

# Shapes are kept apart, since an obstruction merged over TopMetal1 would
# cover the supply pins that the top's TopMetal2 straps must reach.
file mkdir $results/views
write_abstract_lef -bloat_factor 0 $results/views/$level.lef

