read_db build/flow/4_cts.odb
source flow/read_libs.tcl
source build/kit/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/sigx_flow.sdc

# signals on M2 to M7 over the pins on M1; clock nets from M4 up; M8 and M9 carry only the grid
set_routing_layers -signal M2-M7 -clock M4-M7
# run 6 left 41,143 of its 62,442 first-iteration DRC violations on M2, which carried 47.7% of its
# global-route capacity against 20% on M4 and 26% on M5: M2 and M3 keep more room for pin access
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
file mkdir build/flow/reports
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file build/flow/reports/5_1_congestion.rpt

# repair on global-route wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# with margin: on run 12's extracted wires 114 pins missed the 0.32 ns slew limit at SS that the global-route
# estimate had passed, the worst (0.398 ns) at the end of a 154 um net from one BUFx3 to another
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
source flow/hold_repair.tcl
hold_profile "at global route, before hold repair"
repair_hold_rounds 10 3
hold_profile "at global route, after hold repair"
# the patch's cells and nets must be made inside the incremental session, since the router knows
# only the nets that it saw at its start or was told of since
global_route -start_incremental
patch_hold 10 30 8 -placement
hold_profile "at global route, after the hold patch"
detailed_placement
global_route -end_incremental

# electrical misses on the placement estimate, which agreed with extraction in run 7 (4,736 slew misses
# against 4,773), are reported only: repair_design leaves nets behind tie cells alone (flow/tie_inverters.tcl),
# and a repair here, after the routing, stopped run 8 in detailed_placement (signal 11 in the global
# router's net callback)
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators > build/flow/reports/5_1_grt_electrical.rpt
puts "global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on the placement estimate"

# antennas
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect

write_db build/flow/5_1_grt.odb
write_guides build/flow/5_1_grt.guide

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > build/flow/reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > build/flow/reports/5_1_grt_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
