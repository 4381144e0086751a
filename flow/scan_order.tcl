# each chain keeps its flops and both ends, and its inner flops are ordered again by clock leaf: the flops of
# one leaf net follow each other, and the leaves of one parent net follow each other. before the tree is
# built the stitch can only group flops by clock gate, and a scan input fed from another leaf, whose clock
# path parts from its own near the root, misses hold at the fast corner. sourced by flow/cts.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port behind the buffers, inverters and gates above a clock net
proc order_domain {net} {
    global order_domains
    set name [$net getName]
    if {[dict exists $order_domains $name]} {
        return [dict get $order_domains $name]
    }
    set domain ""
    foreach bterm [$net getBTerms] {
        set domain [$bterm getName]
    }
    set driver [order_driver $net]
    if {$domain eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set domain [order_domain [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set domain [order_domain [[$inst findITerm A] getNet]]
        }
    }
    if {$domain eq ""} {
        error "scan_order: clock net $name reaches no clock port"
    }
    dict set order_domains $name $domain
    return $domain
}

# the net above a leaf: the input of the leaf's buffer or clock gate, else the leaf itself
proc order_parent {net} {
    set driver [order_driver $net]
    if {$driver eq "NULL"} {
        return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^(BUF|INV|HB|ICG)} $master]} {
            return [[$input getNet] getName]
        }
    }
    return [$net getName]
}

# the next element of a chain: the one scan input, lockup input or port buffer on a net, also behind the
# buffers that placement repair put on chain nets
proc order_next {net k} {
    set found {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SI" && [string match SDFH* $master])
                || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
                || ($pin eq "A" && [$inst getName] eq "scan_out_buffer_$k")} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
                dict set ::order_repeaters [$inst getName] 1
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan_order: chain $k net [$net getName] has [llength $found] scan loads"
    }
    return [lindex $found 0]
}

# repeaters left driving nothing once the scan inputs behind them are unhooked
proc order_sweep {} {
    global block
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name [dict keys $::order_repeaters] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
    return $removed
}

proc order_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "scan_order: [$inst getName] has no output"
}

proc order_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# flops of every chain in their stitched order, and the lockups between them
set order_domains {}
set order_repeaters {}
set chains {}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set before 0
set total_lockups_before 0
for {set k 0} {$k < $chain_count} {incr k} {
    set buffer [$block findInst "scan_in_buffer_$k"]
    if {$buffer eq "NULL"} {
        error "scan_order: chain $k has no scan_in buffer"
    }
    set net [[$buffer findITerm Y] getNet]
    set members {}
    set lockups {}
    while {1} {
        set iterm [order_next $net $k]
        set inst [$iterm getInst]
        if {[$inst getName] eq "scan_out_buffer_$k"} {
            break
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend lockups $inst
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        lappend members [list $inst [$clock getName] [order_parent $clock] [order_domain $clock]]
        set net [[order_output $inst] getNet]
        if {[llength $members] > 100000} {
            error "scan_order: chain $k does not reach its scan_out buffer"
        }
    }
    for {set i 1} {$i < [llength $members]} {incr i} {
        if {[lindex $members $i 1] ne [lindex $members [expr {$i - 1}] 1]} {
            incr before
        }
    }
    incr total_lockups_before [llength $lockups]
    lappend chains [list $members $lockups]
}

# unhook every scan input and remove the lockups
foreach chain $chains {
    lassign $chain members lockups
    foreach member $members {
        [[lindex $member 0] findITerm SI] disconnect
    }
    foreach lockup $lockups {
        set output [[$lockup findITerm Q] getNet]
        odb::dbInst_destroy $lockup
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

set swept [order_sweep]

# groups in the order of their mean place along the old chain; ends stay where they were
proc order_groups {members key} {
    set groups [dict create]
    set sums [dict create]
    for {set i 0} {$i < [llength $members]} {incr i} {
        set member [lindex $members $i]
        set name [lindex $member $key]
        dict lappend groups $name $member
        dict incr sums $name [lindex $member end]
    }
    set keyed {}
    dict for {name group} $groups {
        lappend keyed [list [expr {double([dict get $sums $name]) / [llength $group]}] $group]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend ordered {*}[lindex $entry 1]
    }
    return $ordered
}

set after 0
set lockup_count 0
for {set k 0} {$k < $chain_count} {incr k} {
    set members [lindex $chains $k 0]
    set indexed {}
    for {set i 0} {$i < [llength $members]} {incr i} {
        lappend indexed [concat [lindex $members $i] $i]
    }
    set first [lindex $indexed 0]
    set last [lindex $indexed end]
    set inner [lrange $indexed 1 end-1]

    # parents in order, and leaves in order inside each parent
    set parents [dict create]
    set parent_sums [dict create]
    foreach member $inner {
        dict lappend parents [lindex $member 2] $member
        dict incr parent_sums [lindex $member 2] [lindex $member end]
    }
    set keyed {}
    dict for {parent group} $parents {
        lappend keyed [list [expr {double([dict get $parent_sums $parent]) / [llength $group]}] $group]
    }
    set ordered [list $first]
    foreach entry [lsort -real -index 0 $keyed] {
        lappend ordered {*}[order_groups [lindex $entry 1] 1]
    }
    lappend ordered $last

    # stitch again, with a lockup wherever the domain changes
    set previous_net [[[$block findInst "scan_in_buffer_$k"] findITerm Y] getNet]
    set previous_domain [lindex $first 3]
    set previous_inst NULL
    set position 0
    foreach member $ordered {
        lassign $member inst leaf parent domain
        if {$previous_inst ne "NULL" && $domain ne $previous_domain} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_order_${k}_$lockup_count"]
            [$lockup findITerm D] connect $previous_net
            [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "scan_lockup_order_net_${k}_$lockup_count"]
            [$lockup findITerm Q] connect $previous_net
            $lockup setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
            $lockup setPlacementStatus PLACED
            incr lockup_count
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [order_net [order_output $inst] "scan_order_net_${k}_$position"]
        set previous_domain $domain
        set previous_inst $inst
        incr position
    }
    set buffer_input [[$block findInst "scan_out_buffer_$k"] findITerm A]
    if {[$buffer_input getNet] ne $previous_net} {
        error "scan_order: chain $k no longer ends on its last flop"
    }
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        if {[lindex $ordered $i 1] ne [lindex $ordered [expr {$i - 1}] 1]} {
            incr after
        }
    }
}
puts "scan_order: $chain_count chains, scan inputs fed from another leaf: $before before, $after after"
puts "scan_order: lockup latches: $total_lockups_before before, $lockup_count after; $swept repeaters left without a load removed"
