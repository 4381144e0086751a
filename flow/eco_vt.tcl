# Threshold-voltage ECO on the routed database, sourced by flow/final.tcl once the extracted parasitics
# are read at both corners. A cell of one flavor is swapped for its twin of another flavor (R, L, SL:
# same outline and pins, only the implant differs), so no wire moves and the routing stays as it is.
#   setup at the slow corner: cells on failing paths go one step faster (R to L, L to SL)
#   hold at the fast corner: cells on failing paths go one step slower (SL to L, L to R)
# Each swap is kept only if the endpoint gains and no setup or hold slack through the cell falls below
# the margins; otherwise it is undone.

set ::eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set ::eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2.0}]
set ::eco_paths [expr {[info exists ::env(ECO_PATHS)] ? $::env(ECO_PATHS) : 300}]
# flops and latches join only a last round, since their clock-to-output moves every path they launch
set ::eco_flops 0
# slack below which an endpoint is repaired, per side
set ::eco_target [dict create max 0.0 min 0.0]

proc eco_flavor {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
        return [list $stem $flavor]
    }
    return {}
}

# the twin one step faster (dir 1) or slower (dir -1), or "" at the end of the order
proc eco_twin {master dir} {
    set parts [eco_flavor $master]
    if {$parts eq ""} {
        return ""
    }
    lassign $parts stem flavor
    set order {R L SL}
    set next [expr {[lsearch $order $flavor] + $dir}]
    if {$next < 0 || $next >= [llength $order]} {
        return ""
    }
    set twin $stem[lindex $order $next]
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

# worst slack of any pin of an instance, at one path delay and scene
proc eco_inst_slack {inst side} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc eco_path_insts {path_end} {
    set insts {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        set ref [get_property $inst ref_name]
        if {[eco_flavor $ref] eq "" || [regexp {^(ICG|ASYNC)} $ref]} {
            continue
        }
        if {!$::eco_flops && [regexp {^(DFF|SDF|DLL|DHL)} $ref]} {
            continue
        }
        lappend insts $inst
    }
    return $insts
}

proc eco_try {inst dir side} {
    set master [get_property $inst ref_name]
    set twin [eco_twin $master $dir]
    if {$twin eq ""} {
        return 0
    }
    set other [expr {$side eq "max" ? "min" : "max"}]
    set margin [expr {$other eq "max" ? $::eco_setup_margin : $::eco_hold_margin}]
    set before [eco_inst_slack $inst $side]
    set guard_before [eco_inst_slack $inst $other]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    set after [eco_inst_slack $inst $side]
    set guard [eco_inst_slack $inst $other]
    # the other side must keep its margin, or at least not lose slack where it was short already
    if {$after > $before && ($guard >= $margin || $guard >= $guard_before)} {
        return 1
    }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    return 0
}

proc eco_vt {side rounds} {
    set dir [expr {$side eq "max" ? 1 : -1}]
    set scene [expr {$side eq "max" ? "slow" : "fast"}]
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count $::eco_paths \
            -endpoint_path_count 1 -slack_max [dict get $::eco_target $side]]
        if {[llength $ends] == 0} {
            break
        }
        # the path objects go stale once a cell changes, so every path is read before the first swap
        set names {}
        foreach path_end $ends {
            foreach inst [eco_path_insts $path_end] {
                set name [get_full_name $inst]
                if {![dict exists $names $name]} {
                    dict set names $name 1
                }
            }
        }
        set count 0
        foreach name [dict keys $names] {
            incr count [eco_try [get_cells $name] $dir $side]
        }
        incr swapped $count
        puts "eco_vt $side round $round: [llength $ends] failing endpoints, $count cells swapped"
        if {$count == 0} {
            break
        }
    }
    return $swapped
}

# slew on the routed wires: the driver of each net with a pin over its slew limit goes one step faster
# (R to L, L to SL; flops too, whose flavors share the outline and pins). A swap is kept only if the worst
# slew on that net falls and no setup or hold slack through the driver falls below the margins.
proc eco_net_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc eco_slew_violators {args} {
    set file [file join [pwd] build/flow/reports/eco_slew_scan.rpt]
    file mkdir [file dirname $file]
    report_check_types -max_slew -violators {*}$args > $file
    set pins {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $in
    return $pins
}

proc eco_slew {rounds} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set before [sta::max_slew_violation_count]
        if {$before == 0} {
            break
        }
        # each violating pin's net and its driving instance, read before the first swap
        set drivers {}
        foreach name [eco_slew_violators] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set inst [get_cells -of_objects $driver]
                dict set drivers [get_full_name $inst] [get_full_name $net]
            }
        }
        set count 0
        dict for {inst_name net_name} $drivers {
            set inst [get_cells $inst_name]
            set net [get_nets $net_name]
            set master [get_property $inst ref_name]
            set twin [eco_twin $master 1]
            if {$twin eq "" || [regexp {^ICG} $master]} {
                continue
            }
            set slew_before [eco_net_worst_slew $net]
            set setup_before [eco_inst_slack $inst max]
            set hold_before [eco_inst_slack $inst min]
            replace_cell $inst [lindex [get_lib_cells */$twin] 0]
            set slew_after [eco_net_worst_slew $net]
            set setup_after [eco_inst_slack $inst max]
            set hold_after [eco_inst_slack $inst min]
            if {$slew_after < $slew_before
                && ($setup_after >= $::eco_setup_margin || $setup_after >= $setup_before)
                && ($hold_after >= $::eco_hold_margin || $hold_after >= $hold_before)} {
                incr count
            } else {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
            }
        }
        incr swapped $count
        puts "eco_slew round $round: $before pins over the slew limit on [dict size $drivers] nets, $count drivers swapped, [sta::max_slew_violation_count] pins over after"
        if {$count == 0} {
            break
        }
    }
    return $swapped
}

# clock pin slew at the typical corner, which sign-off holds to 60 ps on every register clock pin: with a
# slew limit of `target` (ps, the libraries' unit) set on the design, the register clock pins over it at
# the typical scene are read, and the driver of each clock net with such a pin goes one step faster.
# (A limit set with -clock_path on the clocks did not reach the register clock pins here.) A swap is
# kept only if the worst typical slew of that net's pins falls and the registers on the net keep their
# setup and hold margins, or lose no slack where they were short already. The limit is set back to
# 10,000 ps afterwards, above every library limit, and the slew violation count is compared with the
# one from before, so that later reports are the libraries'.
proc eco_pin_typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes typical -digits 5 $pin
    set text [sta::redirect_string_end]
    set worst 0.0
    foreach line [split $text \n] {
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $line] {
            if {$value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

proc eco_net_typical_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [eco_pin_typical_slew $pin]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc eco_net_sink_slack {net side} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slack [eco_inst_slack [get_cells -of_objects $pin] $side]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc eco_clock_slew_violators {clock_pins} {
    set pins {}
    foreach name [eco_slew_violators -scenes typical] {
        if {[dict exists $clock_pins $name]} {
            lappend pins $name
        }
    }
    return $pins
}

proc eco_clock_slew {target rounds} {
    set count_before [sta::max_slew_violation_count]
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }
    set_max_transition $target [current_design]
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [eco_clock_slew_violators $clock_pins]
        if {[llength $pins] == 0} {
            break
        }
        set drivers {}
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
            }
        }
        set count 0
        dict for {inst_name net_name} $drivers {
            set inst [get_cells $inst_name]
            set net [get_nets $net_name]
            set master [get_property $inst ref_name]
            set twin [eco_twin $master 1]
            if {$twin eq ""} {
                puts "eco_clock_slew: $inst_name ($master) drives $net_name and has no faster twin"
                continue
            }
            set slew_before [eco_net_typical_slew $net]
            set setup_before [eco_net_sink_slack $net max]
            set hold_before [eco_net_sink_slack $net min]
            replace_cell $inst [lindex [get_lib_cells */$twin] 0]
            set slew_after [eco_net_typical_slew $net]
            set setup_after [eco_net_sink_slack $net max]
            set hold_after [eco_net_sink_slack $net min]
            puts "eco_clock_slew: $inst_name $master to $twin, typical slew $slew_before to $slew_after,\
                setup $setup_before to $setup_after, hold $hold_before to $hold_after"
            if {$slew_after < $slew_before
                && ($setup_after >= $::eco_setup_margin || $setup_after >= $setup_before)
                && ($hold_after >= $::eco_hold_margin || $hold_after >= $hold_before)} {
                incr count
            } else {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
            }
        }
        incr swapped $count
        puts "eco_clock_slew round $round: [llength $pins] register clock pins over $target ps at the\
            typical corner on [dict size $drivers] nets, $count drivers swapped"
        if {$count == 0} {
            break
        }
    }
    set left [llength [eco_clock_slew_violators $clock_pins]]
    puts "eco_clock_slew: $left register clock pins over $target ps at the typical corner after $swapped swaps"
    set_max_transition 10000 [current_design]
    set count_after [sta::max_slew_violation_count]
    if {$count_after != $count_before} {
        error "eco_clock_slew: $count_after slew violations after the limit was set back, $count_before before"
    }
    return $swapped
}
