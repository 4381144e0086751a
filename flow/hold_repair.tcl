# hold repair in rounds, with the kit's hold delay cells, and a profile of the misses by pin
#
# repair_timing -hold ends a call early once one of its insertions is backed out, so a single call
# left run 5 at -97.5 ps with most endpoints fixed by one buffer each. Each round here is one call;
# rounds go on while they gain.
#
# the HB delay cells are barred with the rest of the platform's *xp* cells; for hold they give about
# four times the delay per area of a BUFx2, so fewer cells and fewer rounds are needed

proc free_hold_cells {} {
    set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
    if {[llength $cells] == 0} {
        error "hold_repair: no HB delay cell in the libraries"
    }
    unset_dont_use $cells
}

proc bar_hold_cells {} {
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
}

# failing hold endpoints counted by library pin (SI, D, ENA, wd_in ...), worst first
proc hold_profile {label} {
    set pins [all_registers -data_pins]
    set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
    if {[llength $macros] > 0} {
        set pins [concat $pins [get_pins -of_objects $macros -filter "direction == input"]]
    }
    set counts [dict create]
    set worst [dict create]
    set checked 0
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        incr checked
        if {$slack < 0} {
            set name [get_property $pin lib_pin_name]
            regsub {\[[0-9]+\]$} $name {} name
            dict incr counts $name
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
    }
    if {$checked == 0} {
        error "hold_profile: no timed endpoint"
    }
    set total 0
    set line ""
    foreach name [lsort -command [list worse_first $worst] [dict keys $counts]] {
        incr total [dict get $counts $name]
        append line [format " %s %d (%.1f)" $name [dict get $counts $name] [dict get $worst $name]]
    }
    puts "hold_profile $label: $total of $checked endpoints miss hold:$line"
    return $total
}

proc worse_first {worst a b} {
    set x [dict get $worst $a]
    set y [dict get $worst $b]
    return [expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}]
}

proc repair_hold_rounds {margin max_rounds} {
    free_hold_cells
    set previous [total_negative_slack -min]
    for {set round 1} {$round <= $max_rounds} {incr round} {
        if {[worst_slack -min] >= $margin} {
            break
        }
        set start [clock seconds]
        repair_timing -hold -hold_margin $margin -verbose
        set tns [total_negative_slack -min]
        puts [format "hold_repair: round %d, %d s, worst %.1f ps, TNS from %.1f to %.1f ps" $round \
            [expr {[clock seconds] - $start}] [worst_slack -min] $previous $tns]
        # a round that takes back less than a tenth of what is left ends the repair
        if {$tns < 0.9 * $previous} {
            break
        }
        set previous $tns
    }
    bar_hold_cells
}

# a hold miss that repair leaves where the whole path runs through cells that setup-critical paths
# share (the ingress state flops behind ing_tuser): a delay cell goes on the input of the path nearest
# the endpoint whose own setup slack takes the delay with reserve to spare, one miss at a time, until
# the worst hold slack is positive
proc patch_hold {margin reserve max_cells parasitics} {
    free_hold_cells
    set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
    estimate_parasitics $parasitics
    for {set count 0} {$count < $max_cells} {incr count} {
        set path_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            break
        }
        set slack [get_property $path_end slack]
        if {$slack >= 0} {
            break
        }
        set need [expr {$margin - $slack}]
        set pins {}
        foreach point [get_property $path_end points] {
            lappend pins [get_property $point pin]
        }
        set chosen ""
        foreach pin [lreverse $pins] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup >= $need + $reserve} {
                set chosen $pin
                break
            }
        }
        if {$chosen eq ""} {
            puts [format "patch_hold: no input on the path to %s takes %.1f ps" [get_full_name [lindex $pins end]] $need]
            break
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $chosen \
            -buffer_name hold_patch_$count -net_name hold_patch_net_$count
        estimate_parasitics $parasitics
        puts [format "patch_hold: delay cell before %s (setup slack %.1f ps), hold %.1f ps before" \
            [get_full_name $chosen] $setup $slack]
    }
    bar_hold_cells
    return $count
}
