# The east SRAM moved onto the west one, half a row off the grid
source flow/common.tcl
read_libraries slow
read_db $build/2_floorplan.odb
set srams [instances_of $sram_master]
lassign [[lindex $srams 0] getLocation] x y
[lindex $srams 1] setPlacementStatus PLACED
[lindex $srams 1] setLocation [expr {$x + 100000}] [expr {$y - 1890}]
write_db $::env(TEST_OUTPUT)
