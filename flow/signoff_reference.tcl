# The register that the functional mode's port budgets count from at one
# corner, as sign-off's session reads it (OpenROAD): one corner's libraries,
# the extracted layout of that corner, the functional constraints, whose
# at_mean_arrival picks the register nearest the mean arrival. Its clock
# sinks are those of the functional mode, lockup latches on the clock among
# them, which the layout's constraints clock otherwise. Writes the register's
# clock pin to reference_CORNER.txt in the folder.

source [file dirname [info script]]/common.tcl

set corner $::env(REFERENCE_CORNER)
set clock $::env(REFERENCE_CLOCK)
read_libraries $corner
read_def $build/final.def
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
source $::env(REFERENCE_SDC)
set words [at_mean_arrival $clock]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  puts "Error: no reference register for $clock at $corner"
  exit 1
}
set pin [get_full_name [lindex $words [expr {$at + 1}]]]
set file [open $build/reference_$corner.txt w]
puts $file $pin
close $file
puts "Reference of $clock at $corner: $pin"
