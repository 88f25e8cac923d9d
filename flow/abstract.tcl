source [file dirname [info script]]/common.tcl

open_design $::env(ABSTRACT_SOURCE)

# Shapes are kept apart, since an obstruction merged over TopMetal1 would
# cover the supply pins that the top's TopMetal2 straps must reach, and
# merged obstructions beside a pin left the top's router no way into it.
# Drawn in full, the abstract held 2.3 million shapes and sign-off's check of
# the top's routing took half an hour for each strip of the die, so only the
# 10 um along the edges keep their shapes and the busy layers are closed
# inside, where the top's own obstructions close them anyway.
file mkdir $results/views
write_abstract_lef -bloat_factor 0 -edge_detail 10 $results/views/$level.lef

