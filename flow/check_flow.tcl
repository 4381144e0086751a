set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
read_db $database
source flow/read_libs.tcl
set findings {}

proc finish {} {
    foreach finding $::findings {
        puts "FINDING $::mode: $finding"
    }
    puts "check_flow $::mode: [llength $::findings] finding(s) on $::database"
    exit [expr {[llength $::findings] > 0}]
}

# constraints: every name matches, every endpoint is constrained
utl::teeStringBegin
read_sdc constraints/sigx_$mode.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[string match {*not found*} $line]} {
        lappend findings "sdc: $line"
    }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so shift leaves the registers behind
# the clock gates unclocked here although sign-off times them; the check frees SE on the gates to see them
if {$mode eq "shift"} {
    suppress_message STA 1521
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# check_setup also lists asynchronous inputs and their first stages, which set_max_delay bounds
proc bounded {objects side} {
    set paths [find_timing_paths $side $objects -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 0
    }
    foreach path $paths {
        if {abs([get_property $path slack]) > 1e9} {
            return 0
        }
    }
    return 1
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set category ""
foreach line [split [string trim $setup_log] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[string match "Warning:*" $line]} {
        set category $line
        continue
    }
    set item [string trim $line]
    if {[string match {*missing set_input_delay*} $category] && [bounded [get_ports $item] -from]} {
        puts "check_flow $mode: $item has no input delay and set_max_delay bounds every path from it"
        continue
    }
    if {[string match {*unconstrained endpoint*} $category] && [bounded [get_pins $item] -to]} {
        puts "check_flow $mode: $item is bounded by set_max_delay"
        continue
    }
    lappend findings "check_setup: $category $item"
}

# macros and supplies do not depend on the mode
if {$mode ne "func"} {
    finish
}
set block [ord::get_db_block]

# macros: fixed, inside the core, on the placement grid, and apart
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend findings "macro $name: status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend findings "macro $name: outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        lappend findings "macro $name: off the placement grid at [$box xMin] [$box yMin]"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend findings "macro $name: overlaps [$other getName]"
        }
    }
}

# supplies: every supply pin on its net, and each net in one piece
set supply_pins {}
set expected 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $supply_pins $master]} {
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                incr count
            }
        }
        dict set supply_pins $master $count
    }
    incr expected [dict get $supply_pins $master]
}
set connected 0
foreach net {VDD VSS} type {POWER GROUND} {
    foreach iterm [[$block findNet $net] getITerms] {
        if {[[$iterm getMTerm] getSigType] eq $type} {
            incr connected
        }
    }
}
if {$connected != $expected} {
    lappend findings "supply: [expr {$expected - $connected}] of $expected supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net} message]
    set grid_log [utl::teeStringEnd]
    if {$failed || ![string match {*All shapes on net*are connected*} $grid_log]} {
        lappend findings "grid: $net is not in one piece: $message"
    }
}

finish
