read_db $::env(CHECKPOINT)
set block [ord::get_db_block]

# one VDD_SW tap removed and one VDD tap moved down to TopMetal1
set switched [$block findBTerm VDD_SW]
odb::dbBPin_destroy [lindex [$switched getBPins] 0]

set tech [[ord::get_db] getTech]
set pin [lindex [[$block findBTerm VDD] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm VDD]]
odb::dbBox_create $pin [$tech findLayer TopMetal1] $x0 $y0 $x1 $y1
$pin setPlacementStatus FIRM

write_db $::env(BAD)
