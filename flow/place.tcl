read_db build/flow/3_2_stitch.odb
source flow/read_libs.tcl
read_sdc constraints/sigx_flow.sdc
source build/kit/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# electrical repair
# repeaters at most 100 um apart: the kit's wire estimate reads a long net's slew at about half of what the
# extraction gives, and run 13's repeaters 145 um apart ended at 0.396 ns on extracted wires (runs/run13_signoff.rst)
estimate_parasitics -placement
repair_design -max_wire_length 100
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# setup repair, then SLVT back to RVT where the slack allows and setup again on a fresh estimate
repair_timing -setup -repair_tns 100
source flow/vt_recover.tcl
recover_vt 150
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db build/flow/3_place.odb

# setup at the slow corner, with the derates and uncertainty of the SDC
estimate_parasitics -placement
file mkdir build/flow/reports
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > build/flow/reports/3_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -format end > build/flow/reports/3_place_endpoints.rpt
report_worst_slack -max
report_tns -max
foreach clock {core_clk cap_clk fab_clk} {
    report_checks -path_delay max -scenes slow -to [get_clocks $clock] -format end
}
report_design_area
