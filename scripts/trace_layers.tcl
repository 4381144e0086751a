# Where the trace bus runs: the y range of its first-stage data flops and the global-route guide length per
# layer of the nets from the trace_in_data ports to those flops and from them to the next register.
#   openroad -exit -no_init -threads 1 scripts/trace_layers.tcl     (TRACE_DB=..., default the global-route database)
# Guide length is the long side of each guide box, so it counts gcells, not drawn wire.
set db_path [expr {[info exists ::env(TRACE_DB)] ? $::env(TRACE_DB) : "build/flow/5_1_grt.odb"}]
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# guide length per layer over a net and the nets that its combinational loads drive, up to the next register
proc walk_guides {net lenvar} {
    upvar $lenvar len
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
        set cur [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$cur getName]]} continue
        dict set seen [$cur getName] 1
        foreach guide [$cur getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            dict incr len $layer [expr {max([$box dx], [$box dy])}]
        }
        foreach load [$cur getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isSequential]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        }
    }
}

set port_len [dict create]
set stage_len [dict create]
set ys {}
foreach bterm [$block getBTerms] {
    if {[string match "trace_in_data*" [$bterm getName]]} {
        walk_guides [$bterm getNet] port_len
    }
}
foreach inst [$block getInsts] {
    if {![string match "*u_trace*data_stage1*" [$inst getName]]} continue
    lappend ys [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            walk_guides [$iterm getNet] stage_len
        }
    }
}
if {[llength $ys] == 0} {
    error "no first-stage trace flop found in $db_path"
}
if {[dict size $port_len] == 0} {
    error "no global-route guide on the trace_in_data nets of $db_path"
}
puts [format "first-stage data flops: %d at y = %.2f to %.2f um (die height %.2f um)" [llength $ys] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [expr {[[$block getDieArea] dy] / double($dbu)}]]
foreach {label lens} [list "ports to first stage" $port_len "first stage to next register" $stage_len] {
    foreach layer [lsort [dict keys $lens]] {
        puts [format "%s: %s %.0f um" $label $layer [expr {[dict get $lens $layer] / double($dbu)}]]
    }
}
