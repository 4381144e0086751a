read_db build/flow/3_place.odb

# the slow corner alone: with both loaded, the builder maps its dummy load cell to the fast library's
# view and finds no layout for it (CTS-0118), and without dummy loads the clock gates' branches are
# left unbalanced
set lib_corners slow
source flow/read_libs.tcl
read_sdc constraints/sigx_flow.sdc
source build/kit/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# clock wires on M5, which has a third of the resistance that the platform assumes for clock nets
set_wire_rc -clock -layer M5

# the tree builder would give the macros a tree of their own, clocked well before the flops. their clock
# pins leave the net now, and after the tree each gets a buffer of its own, fed from the net above the leaf
# of the register that launches its write data (its read address for a read clock). write data has the
# macro's largest hold requirement and the least setup slack to lose, while the address has hundreds of
# picoseconds to spare. that register can sit on another clock, so the buffer is fed only from the tree
# of the pin's own net, or the macro would change function
proc launching_flop {iterm} {
    for {set step 0} {$step < 40} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set iterm $input
                break
            }
        }
        if {$iterm eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

set address_pin {clk wd_in[0] wclk wdata_in[0] rclk raddr_in[0]}
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach {clock_name address_name} $address_pin {
        set iterm [$inst findITerm $clock_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set flop [launching_flop [$inst findITerm $address_name]]
        if {$flop eq "NULL"} {
            error "cts: no register launches [$inst getName]/$address_name"
        }
        lappend macro_clocks [list $iterm $flop [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held out of the tree"

# tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# a buffer for each macro clock pin, on its own clock's tree
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set count 0
foreach entry $macro_clocks {
    lassign $entry iterm flop original_name
    set inst [$iterm getInst]

    # the pin's original net and the nets below it through buffers alone. the buffers placed here for
    # other macro pins are left out, so that no macro clock hangs from another macro's buffer
    set tree [list [$block findNet $original_name]]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach other [[lindex $tree $index] getITerms] {
            set driven [$other getInst]
            if {![$other isInputSignal] || ![string match BUF* [[$driven getMaster] getName]]
                || [string match macro_clock_buffer_* [$driven getName]]} {
                continue
            }
            # the builder's dummy loads have no output net
            set output [[$driven findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend tree $output
            }
        }
    }

    # the launching register's leaf, when it hangs from the same tree
    set source [[$flop findITerm CLK] getNet]
    foreach other [$source getITerms] {
        if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]
            && [lsearch -exact $tree [[[$other getInst] findITerm A] getNet]] >= 0} {
            set source [[[$other getInst] findITerm A] getNet]
        }
    }
    set reason "beside the leaf of [$flop getName]"

    # a register behind a clock gate: the net of the tree that feeds its gate, so that the macro's edge comes
    # a little before the register's. run 12 took the nearest net instead, a leaf, and its write data missed
    # hold by up to 142.7 ps at 594 macro pins
    if {[lsearch -exact $tree $source] < 0} {
        set above $source
        for {set step 0} {$step < 20 && $above ne "NULL" && [lsearch -exact $tree $above] < 0} {incr step} {
            set driver NULL
            foreach other [$above getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            set input NULL
            if {$driver ne "NULL"} {
                set master [[$driver getMaster] getName]
                if {[string match ICG* $master]} {
                    set input [$driver findITerm CLK]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set input [$driver findITerm A]
                }
            }
            set above [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
        if {$above ne "NULL" && [lsearch -exact $tree $above] >= 0} {
            set source $above
            set reason "above the clock gate of [$flop getName]"
        }
    }

    # otherwise the net of the tree whose driver is nearest the pin
    if {[lsearch -exact $tree $source] < 0} {
        set pin_box [$iterm getBBox]
        set nearest {}
        foreach net $tree {
            set drivers [$net getBTerms]
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers $other
                }
            }
            foreach driver $drivers {
                set box [$driver getBBox]
                set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
                if {$nearest eq {} || $distance < $nearest} {
                    set nearest $distance
                    set source $net
                }
            }
        }
        set reason "nearest driver in the tree of $original_name, as the leaf of [$flop getName] is outside it"
    }

    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
    set net [odb::dbNet_create $block "macro_clock_$count"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set outward [expr {2 * [$block getDbUnitsPerMicron]}]
    if {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $outward}]
    } else {
        set x [expr {[$macro_box xMax] + $outward}]
    }
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s from %s, %s" [$inst getName] [[$iterm getMTerm] getName] [$source getName] $reason]
    incr count
}

source flow/scan_order.tcl

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db build/flow/4_1_cts.odb
