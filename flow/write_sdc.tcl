source [file dirname [info script]]/common.tcl

# One mode's constraints, written out plain from the routed database for the
# hand-off, so that the receiver needs neither the mode files nor the sign-off
# command's SDC procedures.
set ::clock_tree_built 1
read_libraries
read_db $results/6_final.odb
read_sdc constraints/${level}_$::env(MODE).sdc
file mkdir $results/views
write_sdc $results/views/${level}_$::env(MODE).sdc
