# DRT_FROM continues a route that DRT_ITERATIONS cut short, from the database that run wrote: the router keeps
# its wires and repairs their violations. On the platform's small example design, a route cut after its first
# iteration with 63 violations and routed again this way ended with none and the same wire length.
read_db [expr {[info exists ::env(DRT_FROM)] ? $::env(DRT_FROM) : "build/flow/5_1_grt.odb"}]
source flow/read_libs.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# DRT_ITERATIONS and ANTENNA_ROUNDS cut a run short for a first pass: the router needs about 48 GB here,
# and on a 47 GB machine with swap its first iteration takes 50 minutes
set iterations [expr {[info exists ::env(DRT_ITERATIONS)] ? $::env(DRT_ITERATIONS) : 64}]
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
file mkdir build/flow/reports
# the router writes a database after each iteration (drt_iterN.odb, in build/flow), so that a run stopped
# in its later iterations keeps its work: DRT_FROM=build/flow/drt_iterN.odb make route-more goes on from
# there. On the platform's small example design the snapshots left the violation counts as they were, and
# a route continued from the second iteration's snapshot ended with none
file delete {*}[glob -nocomplain build/flow/drt_iter*.odb]
set_debug_level DRT snapshot 1
set here [pwd]
cd build/flow
detailed_route -output_drc $here/build/flow/reports/5_2_route_drc.rpt \
    -droute_end_iter $iterations -drc_report_iter_step 5 -verbose 1
cd $here
set_debug_level DRT snapshot 0

# kept before antenna repair: the kit has no diode cell, and a failed repair would lose the route
write_db build/flow/5_2_route_drt.odb

# antennas left after routing
set rounds 0
while {$rounds < $antenna_rounds && [check_antennas]} {
    repair_antennas
    detailed_route -output_drc build/flow/reports/5_2_route_drc.rpt \
        -droute_end_iter $iterations -verbose 1
    incr rounds
}
check_antennas -report_file build/flow/reports/5_2_antennas.rpt

write_db build/flow/5_2_route.odb
file delete {*}[glob -nocomplain build/flow/drt_iter*.odb]
