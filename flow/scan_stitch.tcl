read_db build/flow/3_1_gpl.odb
source flow/read_libs.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 32
set window 24
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock domain of a clock net: the port behind its clock gates and buffers
proc domain_of {net} {
    global domains
    set name [$net getName]
    if {[dict exists $domains $name]} {
        return [dict get $domains $name]
    }
    set domain ""
    foreach bterm [$net getBTerms] {
        set domain [$bterm getName]
    }
    set driver [driver_of $net]
    if {$domain eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set domain [domain_of [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set domain [domain_of [[$inst findITerm A] getNet]]
        }
    }
    if {$domain eq ""} {
        error "scan_stitch: clock net $name reaches no clock port"
    }
    dict set domains $name $domain
    return $domain
}

# flops with their place and domain
set domains {}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set clock_net [[$inst findITerm CLK] getNet]
        set domain [domain_of $clock_net]
        lappend flops [list $inst $x $y $domain [$clock_net getName]]
    }
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops"
set domain_counts {}
foreach flop $flops {
    dict incr domain_counts [lindex $flop 3]
}
puts "scan_stitch: flops by domain: $domain_counts"

# synchronizer first stages may sit anywhere in a chain but at its end
proc first_stage {inst} {
    set name [$inst getName]
    return [expr {[regexp {^u_reset_sync[./]stage1} $name] || [regexp {^u_regs[./]u_(req|ack)_sync[./]stage1} $name]}]
}

# columns of equal flop count, west to east; chain k climbs column 2k and comes down column 2k + 1
set by_x [lsort -integer -index 1 $flops]
set column_count [expr {2 * $chain_count}]
set columns {}
for {set c 0} {$c < $column_count} {incr c} {
    set first [expr {($c * $flop_count) / $column_count}]
    set last [expr {(($c + 1) * $flop_count) / $column_count - 1}]
    set column [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {$c % 2 == 1} {
        set column [lreverse $column]
    }
    lappend columns $column
}

# inside each window, flops of the running domain first, so that a chain changes domain seldom, and
# within a domain the flops of one clock net (one clock gate's branch) together, the running net first:
# after the tree, branches arrive tens of picoseconds apart, and a scan input fed from another branch is
# a hold miss, while one fed from its own branch is not
proc cluster {members window} {
    set ordered {}
    set running core_clk
    set running_net ""
    for {set start 0} {$start < [llength $members]} {incr start $window} {
        set groups [dict create $running [dict create $running_net {}]]
        foreach member [lrange $members $start [expr {$start + $window - 1}]] {
            lassign $member inst x y domain net
            if {![dict exists $groups $domain]} {
                dict set groups $domain [dict create]
            }
            set nets [dict get $groups $domain]
            dict lappend nets $net $member
            dict set groups $domain $nets
        }
        dict for {domain nets} $groups {
            dict for {net group} $nets {
                if {[llength $group] > 0} {
                    lappend ordered {*}$group
                    set running $domain
                    set running_net $net
                }
            }
        }
    }
    return $ordered
}

# chains begin and end on the southernmost core flops, and never end on a synchronizer's first stage
proc lowest_core {members {skip_first_stage 0}} {
    set best -1
    for {set i 0} {$i < [llength $members]} {incr i} {
        set member [lindex $members $i]
        if {[lindex $member 3] ne "core_clk" || ($skip_first_stage && [first_stage [lindex $member 0]])} {
            continue
        }
        if {$best < 0 || [lindex $member 2] < [lindex $members $best 2]} {
            set best $i
        }
    }
    if {$best < 0} {
        error "scan_stitch: a chain has no core flop to begin or end on"
    }
    return $best
}

proc move_to_back {members} {
    set i [lowest_core $members 1]
    return [concat [lreplace $members $i $i] [list [lindex $members $i]]]
}

proc move_to_front {members} {
    set i [lowest_core [lrange $members 0 end-1]]
    return [linsert [lreplace $members $i $i] 0 [lindex $members $i]]
}

proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# unhook the scan inputs from their ties
set old_nets {}
foreach flop $flops {
    set si [[lindex $flop 0] findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
        dict set old_nets [$net getName] $net
        $si disconnect
    }
}

# stitch
set lockups 0
set branch_changes 0
for {set k 0} {$k < $chain_count} {incr k} {
    set members [concat [lindex $columns [expr {2 * $k}]] [lindex $columns [expr {2 * $k + 1}]]]
    set members [move_to_front [move_to_back [cluster $members $window]]]

    # scan_in port buffer
    set port [$block findBTerm "scan_in\[$k\]"]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
    [$buffer findITerm A] connect $port_net
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$k"]
    [$buffer findITerm Y] connect $previous_net
    set first [lindex $members 0 0]
    place_near $buffer [[$first getBBox] xMin] [[$first getBBox] yMin]
    set previous_domain core_clk
    set previous_inst NULL

    set position 0
    foreach member $members {
        lassign $member inst x y domain
        if {$domain ne $previous_domain} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
            [$lockup findITerm D] connect $previous_net
            [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "scan_lockup_net_${k}_$lockups"]
            [$lockup findITerm Q] connect $previous_net
            place_near $lockup [[$inst getBBox] xMin] [[$inst getBBox] yMin]
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [net_of [$inst findITerm QN] "scan_net_${k}_$position"]
        set previous_domain $domain
        set previous_inst $inst
        incr position
    }

    # scan_out port buffer, in place of the tie
    set port [$block findBTerm "scan_out\[$k\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        dict set old_nets [$tied getName] $tied
        $port disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous_net
    set port_net [odb::dbNet_create $block "scan_out_port_$k"]
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    place_near $buffer [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]

    set last_net ""
    foreach member $members {
        if {$last_net ne "" && [lindex $member 4] ne $last_net} {
            incr branch_changes
        }
        set last_net [lindex $member 4]
    }
    puts [format "scan_stitch: chain %2d, %4d flops, first at y %.1f um, last at y %.1f um" $k [llength $members] \
        [expr {double([lindex $members 0 2]) / $dbu}] [expr {double([lindex $members end 2]) / $dbu}]]
}
puts "scan_stitch: $lockups lockup latches, $branch_changes scan inputs fed from another clock net"

# ties that drive nothing now
set removed 0
dict for {name net} $old_nets {
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
            incr removed
        }
        odb::dbNet_destroy $net
    }
}
puts "scan_stitch: $removed tie cells removed"

# latches and port buffers into rows, and their supplies
detailed_placement
check_placement -verbose
global_connect

write_db build/flow/3_2_stitch.odb
write_verilog build/flow/3_2_stitch.v
