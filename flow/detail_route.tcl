read_db build/flow/5_1_grt.odb
source flow/read_libs.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir build/flow/reports
detailed_route -output_drc build/flow/reports/5_2_route_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# kept before antenna repair: the kit has no diode cell, and a failed repair would lose the route
write_db build/flow/5_2_route_drt.odb

# antennas left after routing
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc build/flow/reports/5_2_route_drc.rpt \
        -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file build/flow/reports/5_2_antennas.rpt

write_db build/flow/5_2_route.odb
