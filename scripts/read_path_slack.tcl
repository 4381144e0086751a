# Slack of each edge of the soft-bit buffer's four-cycle read (doc/rebank.rst, Read latency), at the slow
# corner for setup and the fast corner for hold, in the func mode:
#   1  row address register (read_address) to the banks' address pins
#   2  banks (clock to read data) to the capture register (row_bus)
#   3  capture register to each decoder's row register (row; its pair 0 is named lane_pair)
#   4  row register to the branch-metric registers (branch, gap)
# READ_PATH_DB     database (default build/flow/6_final.odb)
# READ_PATH_SPEF   a folder with <db name>_slow.spef and _fast.spef; without it the wires are estimated
#                  from the global route (or from placement on a database without one)
# The bank views are typical only, so every figure on edges 1 and 2 is an estimate.
# Each edge must have timed paths at both corners, or the script stops with an error.

set db [expr {[info exists ::env(READ_PATH_DB)] ? $::env(READ_PATH_DB) : "build/flow/6_final.odb"}]
read_db $db
source flow/read_libs.tcl
source build/kit/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/sigx_func.sdc
set_propagated_clock [all_clocks]

set stem [file rootname [file tail $db]]
if {[info exists ::env(READ_PATH_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(READ_PATH_SPEF)/${stem}_$corner.spef
    }
    set wires "extracted ($::env(READ_PATH_SPEF))"
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set wires "placement estimate"
} else {
    set wires "global-route estimate"
}

# the registers by name, from one pass over the flat netlist
set groups {banks {} address_regs {} capture_regs {} row_regs {} branch_regs {}}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    foreach {group pattern} {
        banks {^u_softbuf\.port\.bank\[\d+\]\.sram\.macro$}
        address_regs {^u_softbuf\.port\.read_address\[\d+\]}
        capture_regs {^u_softbuf\.port\.row_bus\[\d+\]}
        row_regs {^g_decoder\[\d+\]\.u_viterbi\.(row|lane_pair)\[\d+\]}
        branch_regs {^g_decoder\[\d+\]\.u_viterbi\.(branch|gap)\[\d+\]}
    } {
        if {[regexp $pattern $name]} {
            dict lappend groups $group $cell
        }
    }
}
dict for {group cells} $groups {
    if {[llength $cells] == 0} {
        error "read_path_slack: no $group in $db"
    }
    set $group $cells
}
set address_pins {}
foreach pin [get_pins -of_objects $banks -filter "direction==input"] {
    if {[regexp {/addr_in\[\d+\]$} [get_full_name $pin]]} {
        lappend address_pins $pin
    }
}
if {[llength $address_pins] == 0} {
    error "read_path_slack: no bank address pins in $db"
}
puts "read_path_slack: [llength $banks] banks, [llength $address_pins] address pins,\
 [llength $address_regs] address, [llength $capture_regs] capture, [llength $row_regs] row and\
 [llength $branch_regs] branch-metric registers"

set edges [list \
    1 "row address to bank address" [list -from $address_regs -to $address_pins] \
    2 "bank read data to capture" [list -from $banks -to $capture_regs] \
    3 "capture to decoder row" [list -from $capture_regs -to $row_regs] \
    4 "decoder row to branch metrics" [list -from $row_regs -to $branch_regs]]

puts "read_path_slack: $db, $wires"
puts [format "%-4s %-32s %12s %12s" edge path "setup SS ps" "hold FF ps"]
foreach {number name through} $edges {
    set slack {}
    foreach {delay scene} {max slow min fast} {
        set ends [find_timing_paths {*}$through -path_delay $delay -scenes $scene -group_path_count 1]
        if {[llength $ends] == 0} {
            error "read_path_slack: edge $number ($name) has no $delay path at $scene"
        }
        lappend slack [format %.1f [get_property [lindex $ends 0] slack]]
    }
    puts [format "%-4s %-32s %12s %12s" $number $name {*}$slack]
}
