read_db $::env(DRT_FROM)
source flow/read_libs.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

set steps [expr {[info exists ::env(DRT_STEPS)] ? $::env(DRT_STEPS) : 20}]
set first_row [expr {[info exists ::env(DRT_FIRST)] ? $::env(DRT_FIRST) : 3}]
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
# DRT_MINUTES: no repair step starts that would be expected to end later than this many minutes
# after the stage started, judged by the longest step so far, so that the route reaches
# drt::step_end and is written (0: no limit)
set minutes [expr {[info exists ::env(DRT_MINUTES)] ? $::env(DRT_MINUTES) : 0}]
set started [clock seconds]
file mkdir build/flow/reports

# repair rows of the default schedule (route shape cost 8, marker cost 32): row, size, offset,
# maze end iteration, DRC cost, marker cost, fixed shape cost, marker decay. Rows that rip up
# every net or the nets near a violation are left out.
set schedule {
    {3 7 0 8 8 32 16 0.95} {4 7 -1 8 8 32 16 0.95} {5 7 -2 8 8 32 16 0.95} {6 7 -3 8 8 32 16 0.95}
    {7 7 -4 8 8 32 16 0.95} {8 7 -5 8 8 32 16 0.95} {9 7 -6 8 8 32 16 0.95}
    {10 7 0 8 16 32 24 0.95} {11 7 -1 8 16 32 24 0.95} {12 7 -2 8 16 32 24 0.95}
    {13 7 -3 8 16 32 24 0.95} {14 7 -4 8 16 32 24 0.95} {15 7 -5 8 16 32 32 0.95}
    {16 7 -6 8 16 32 32 0.95}
    {18 7 0 8 32 32 32 0.95} {19 7 -1 8 32 32 32 0.95} {20 7 -2 8 32 32 80 0.95}
    {21 7 -3 8 32 32 80 0.95} {22 7 -4 8 32 32 80 0.95} {24 7 -6 8 32 32 80 0.95}
    {26 7 0 8 64 64 80 0.95} {27 7 -1 8 64 64 80 0.95} {28 7 -2 8 64 64 80 0.95}
    {29 7 -3 8 64 64 80 0.95} {31 7 -5 8 64 64 400 0.95} {32 7 -6 8 64 64 400 0.95}
    {34 7 0 8 128 128 400 0.95} {35 7 -1 8 128 128 400 0.95} {36 7 -2 8 128 128 400 0.95}
    {38 7 -4 8 128 128 400 0.95} {39 7 -5 8 128 128 400 0.95} {40 7 -6 8 128 128 800 0.99}
    {42 7 0 16 128 128 800 0.99} {43 7 -1 16 128 128 800 0.99} {45 7 -3 16 128 128 800 0.99}
    {46 7 -4 16 128 128 800 0.99} {47 7 -5 16 128 128 800 0.99} {48 7 -6 16 128 128 800 0.99}
    {50 7 0 32 256 256 800 0.999} {52 7 -2 32 256 256 800 0.999} {53 7 -3 32 256 256 800 0.999}
    {54 7 -4 32 256 256 800 0.999} {55 7 -5 32 256 256 800 0.999} {56 7 -6 32 256 256 800 0.999}
    {59 7 -1 64 512 512 800 0.999} {60 7 -2 64 512 512 800 0.999} {61 7 -3 64 512 512 800 0.999}
    {62 7 -4 64 512 512 800 0.999} {63 7 -5 64 512 512 800 0.999} {64 7 -6 64 512 512 800 0.999}
}
set rows {}
foreach row $schedule {
    if {[lindex $row 0] >= $first_row} {
        lappend rows $row
    }
}

# the access points stored with the route are the ones its wires reach
detailed_route -output_drc build/flow/reports/5_2_route_drc.rpt -no_pin_access \
    -single_step_dr -drc_report_iter_step 5 -verbose 1

# A loaded route comes without its violations, and a repair step with none known returns at once.
# The first step therefore visits every tile in ripup mode 3, which reroutes only nets without wires
# and leaves the violations of the rest in the router.
drt::step_dr 7 0 3 8 0 8 0.95 3 1
set violations [drt::detailed_route_num_drvs]
puts "route_steps: check step, $violations violations"

# repair steps, ripup mode 0
set done 0
set longest 0
while {$done < $steps && $violations != 0} {
    if {$minutes > 0 && [clock seconds] + $longest > $started + 60 * $minutes} {
        puts "route_steps: stopped before step [expr {$done + 1}], since the longest step so far\
            ($longest s) would end after DRT_MINUTES ($minutes)"
        break
    }
    set row [lindex $rows [expr {min($done, [llength $rows] - 1)}]]
    lassign $row index size offset maze drc_cost marker_cost fixed_cost decay
    set step_start [clock seconds]
    drt::step_dr $size $offset $maze $drc_cost $marker_cost $fixed_cost $decay 0 0
    set longest [expr {max($longest, [clock seconds] - $step_start)}]
    set violations [drt::detailed_route_num_drvs]
    incr done
    puts "route_steps: step $done (schedule row $index), $violations violations,\
        [expr {[clock seconds] - $step_start}] s, [expr {([clock seconds] - $started) / 60}] min in all"
}

# The router writes its wires to the database only here, so no step before it can leave a snapshot,
# and a second single-step run in the same process counts the first one's violations again.
drt::step_end

# kept before antenna repair: the kit has no diode cell, and a failed repair would lose the route
write_db build/flow/5_2_route_drt.odb

# antennas left after routing; each round routes again in full, so a route cut by DRT_STEPS keeps its own
set rounds 0
while {$violations == 0 && $rounds < $antenna_rounds && [check_antennas]} {
    repair_antennas
    detailed_route -output_drc build/flow/reports/5_2_route_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file build/flow/reports/5_2_antennas.rpt

write_db build/flow/5_2_route.odb
