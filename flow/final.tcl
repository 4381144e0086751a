read_db build/flow/5_2_route.odb
# the typical corner is read for the clock pin slew that sign-off checks there (eco_clock_slew below)
set lib_corners {slow fast typical}
source flow/read_libs.tcl

# filler and decap in the gaps, in each threshold flavor, since the filler must match its neighbours' implant (DPL-0050)
set fillers {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# extract_parasitics writes every wire again without the router's patches (run 13 lost 252,222 patch
# rectangles on 85,066 nets), so the routed wires are kept here, and flow/final_write.tcl gives this copy
# the masters that the ECO below changes
write_db build/flow/6_1_fill.odb
set eco_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}

# timing on extracted wires at both corners
source build/kit/asap7/setRC.tcl
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/kit/asap7/rcx_patterns.rules
# the kit's extraction rules hold one process corner, so both timing corners get the same parasitics
write_spef build/flow/6_final_slow.spef
file copy -force build/flow/6_final_slow.spef build/flow/6_final_fast.spef
# read back once a corner: run 7's report on the extraction in memory read hold at the fast corner
# 57 ps worse than sign-off did (-66.9 against -9.6 ps)
read_spef -corner slow build/flow/6_final_slow.spef
read_spef -corner fast build/flow/6_final_fast.spef
read_spef -corner typical build/flow/6_final_slow.spef
# the port budgets follow the mean clock arrival at the time the SDC is read, so it is read on the
# extracted wires: read before extraction, it gave run 14's ing_tdata[10] a reference pin 12 ps later
# at FF than sign-off's, and hold 8.6 ps better (+8.65 ps against -2.94 ps)
read_sdc constraints/sigx_func.sdc

# threshold-voltage ECO on the routed wires (flow/eco_vt.tcl): on run 7's final database it took setup
# from -35.3 to +0.4 ps with 399 swaps in 14 minutes; hold gained nothing there
source flow/eco_vt.tcl
report_worst_slack -max
report_worst_slack -min
eco_vt max 3
# slew misses that the global-route estimate passed (run 12: 114 pins at SS on 13 nets, worst 0.398 ns; on its
# final database this took them to 86 on 5 nets, worst 0.385 ns, with setup and hold as they were)
eco_slew 3
# run 14 kept -4.2 ps after these rounds, on a path whose cells were all either SLVT or held by hold
# margins, launched by an LVT scan flop with 112 ps from clock to output
set ::eco_flops 1
eco_vt max 2
# with both corners loaded, the fast corner's port budgets still follow a mean arrival that the slow
# corner moves (run 14's ing_tdata[10]: -1.72 ps here against -2.94 ps in sign-off), so hold is repaired
# up to 5 ps
dict set ::eco_target min 5.0
eco_vt min 3
# sign-off holds register clock pins to 60 ps at the typical corner, and no clock repair runs after the
# tree: run 14 kept 2 pins at 60.663 ps there (this stage reads the same 60.663 ps on the same database),
# driven by an LVT BUFx12 leaf buffer. Drivers of clock nets with a pin over 57 ps go one flavor faster:
# on run 14's final database this took that net from 60.663 to 59.401 ps with 2 swaps (setup and hold as
# they were), and left 3 pins over 57 ps, whose driver was then SLVT already.
eco_clock_slew 57 3

# masters changed by the ECO; it adds and removes no instance
set swaps [open build/flow/6_final_swaps.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_masters $name]} {
        error "final: $name is not in the filled database"
    }
    if {[dict get $eco_masters $name] ne $master} {
        puts $swaps [list $name $master]
        incr count
    }
}
close $swaps
if {[llength [[ord::get_db_block] getInsts]] != [dict size $eco_masters]} {
    error "final: the ECO changed the instance count"
}
puts "final: $count masters changed by the ECO"
write_verilog build/flow/6_final.v

file mkdir build/flow/reports
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > build/flow/reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > build/flow/reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > build/flow/reports/6_final_electrical.rpt
puts "final: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on extracted wires"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
