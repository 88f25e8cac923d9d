# Markers that the router's rounds leave are met with the wires taken up of
# their nets and of every net within 5 um, and the marked nets routed again
# ahead of all others (laypnr's -first_nets). On one top build an open at the
# pin of smp_data[35] stood through every round of a plain route, a route
# with another seed, a route with the 34 nets near it taken up, and a route
# of that net first with its neighbours standing.
for {set round 1} {$round <= 3} {incr round} {
  set channel [open $reports/5_eco_drc.rpt]
  set text [read $channel]
  close $channel
  set nets [lsort -unique [lmap source [regexp -all -inline {net:[^ \n]+} $text] {string range $source 4 end}]]
  set windows {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $text] {
    lappend windows [list [dbu [expr {$x0 - 5}]] [dbu [expr {$y0 - 5}]] [dbu [expr {$x1 + 5}]] [dbu [expr {$y1 + 5}]]]
  }
  if {$windows eq ""} {
    break
  }
  set taken 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$wire getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[lsearch -exact $nets [$net getName]] >= 0 ||
          ([$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0)} {
        odb::dbWire_destroy $wire
        incr taken
        break
      }
    }
  }
  puts "round $round: $taken nets taken up near [llength $windows] markers, [llength $nets] routed ahead of the rest"
  detailed_route -output_drc $reports/5_eco_drc.rpt -first_nets $nets
}
