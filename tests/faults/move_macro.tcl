# deliberate test bug: moves bank 3's macro off the row and turns it, so that
# the floorplan check must fail on the copy
read_db build/fre/4_place.odb
set macro [[ord::get_db_block] findInst {g_bank\[3\].u_sram.u_macro}]
$macro setPlacementStatus PLACED
set location [$macro getLocation]
$macro setLocation [lindex $location 0] [expr {[lindex $location 1] + 1080}]
$macro setOrient R180
$macro setPlacementStatus FIRM
write_db build/fre/4_place.odb
