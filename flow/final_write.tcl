# the final database: the filled, routed database with the router's patches, and the ECO's masters
read_db build/flow/6_1_fill.odb
set db [ord::get_db]
set block [ord::get_db_block]

set swaps 0
set file [open build/flow/6_final_swaps.txt]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    set cell [$db findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
        error "final write: $name or $master is not in the filled database"
    }
    if {![$inst swapMaster $cell]} {
        error "final write: $name cannot take $master"
    }
    incr swaps
}
close $file
puts "final write: $swaps masters from the ECO"

# wire ends that the stream-out would cut short; the router's own wires had none in run 13
source flow/wire_ends.tcl
extend_wire_ends

write_db build/flow/6_final.odb
write_def build/flow/6_final.def
