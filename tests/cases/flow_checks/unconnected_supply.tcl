# One cell's ground pin taken off VSS
source flow/common.tcl
read_libraries slow
read_db $build/2_floorplan.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isCore]} {
    [$inst findITerm VSS] disconnect
    puts "disconnected [$inst getName]/VSS"
    break
  }
}
write_db $::env(TEST_OUTPUT)
