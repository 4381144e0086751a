# The router leaves some wires with a 3 nm end step of zero extension, written as a path of its own.
# Once the final stage has chained each wire's steps into paths, such a step follows a collinear step of
# default extension, whose metal reaches 6 nm past the end. The stream-out joins a short end step to its
# path and draws the whole with the end's extension, so those 6 nm go missing from the GDS. Each such end
# is given the extension that its metal already reaches, which changes no metal.

proc wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch $op {
            0 { lappend ops [list PATH $id {} [$decoder getLayer] [$decoder getWireType]] }
            1 { lappend ops [list JUNCTION $id [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
            2 { lappend ops [list SHORT $id [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
            3 { lappend ops [list VWIRE $id [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
            4 { lappend ops [list POINT $id {*}[$decoder getPoint] {} [$decoder getProperty]] }
            5 { lappend ops [list POINT $id {*}[$decoder getPoint_ext] [$decoder getProperty]] }
            6 { lappend ops [list VIA $id [$decoder getVia]] }
            7 { lappend ops [list TECH_VIA $id [$decoder getTechVia]] }
            8 { lappend ops [list RECT $id] }
            9 { lappend ops [list ITERM $id [$decoder getITerm]] }
            10 { lappend ops [list BTERM $id [$decoder getBTerm]] }
            11 { lappend ops [list RULE $id [$decoder getRule]] }
            default { error "wire ends: opcode $op of [[$wire getNet] getName] is not known" }
        }
    }
    return $ops
}

# straight pieces of one path between vias, each a list of {x y extension op_index}; a corner
# point ends one piece and starts the next
proc wire_pieces {points} {
    set pieces {}
    set piece [lrange $points 0 0]
    set axis ""
    foreach point [lrange $points 1 end] {
        set last [lindex $piece end]
        set along [expr {[lindex $point 1] == [lindex $last 1] ? 0 : 1}]
        set step [expr {[lindex $point $along] > [lindex $last $along] ? 1 : -1}]
        if {$axis ne "" && [list $along $step] ne $axis} {
            lappend pieces $piece
            set piece [list $last]
        }
        set axis [list $along $step]
        lappend piece $point
    }
    lappend pieces $piece
    return $pieces
}

# each end of a straight piece must reach as far as any point's extension before it does
proc wire_path_ends {points half net} {
    set raise {}
    set left {}
    set pieces [wire_pieces $points]
    set count [llength $pieces]
    for {set k 0} {$k < $count} {incr k} {
        set piece [lindex $pieces $k]
        if {[llength $piece] < 3} {
            continue
        }
        set along [expr {[lindex $piece 0 1] == [lindex $piece 1 1] ? 0 : 1}]
        set step [expr {[lindex $piece 1 $along] > [lindex $piece 0 $along] ? 1 : -1}]
        foreach end [list [lindex $piece 0] [lindex $piece end]] outward [list [expr {-$step}] $step] \
            corner [list [expr {$k > 0}] [expr {$k < $count - 1}]] {
            set reach 0
            foreach point $piece {
                set extension [expr {[lindex $point 2] eq "" ? $half : [lindex $point 2]}]
                set reach [expr {max($reach, $outward * ([lindex $point $along] - [lindex $end $along]) + $extension)}]
            }
            if {[lindex $end 2] ne "" && $reach <= [lindex $end 2] || [lindex $end 2] eq "" && $reach <= $half} {
                continue
            }
            if {$corner || [lindex $end 2] eq "" || [lindex $end 3] < 0} {
                lappend left "[$net getName] at [lrange $end 0 1]"
            } else {
                dict set raise [lindex $end 3] $reach
            }
        }
    }
    return [list $raise $left]
}

# the same opcodes again, with the new extensions; ids are the decoder's, and the read-back
# comparison in extend_wire_ends fails if the encoder numbers them otherwise
proc wire_encode {wire ops} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $ops]
    for {set i 0} {$i < $count} {incr i} {
        set op [lindex $ops $i]
        set kind [lindex $op 0]
        set rule {}
        if {$kind in {PATH JUNCTION SHORT VWIRE} && [lindex $ops [expr {$i + 1}] 0] eq "RULE"} {
            incr i
            set rule [list [lindex $ops $i 2]]
        }
        switch $kind {
            PATH {
                $encoder newPath [lindex $op 3] [lindex $op 4] {*}$rule
            }
            JUNCTION {
                set start [lindex $ops [incr i]]
                if {[lindex $start 0] ne "POINT"} {
                    error "wire ends: a branch of [[$wire getNet] getName] starts with no point"
                }
                if {[lindex $start 4] eq ""} {
                    $encoder newPath [lindex $op 2] [lindex $op 4] {*}$rule
                } else {
                    $encoder newPathExt [lindex $op 2] [lindex $start 4] [lindex $op 4] {*}$rule
                }
            }
            SHORT {
                $encoder newPathShort [lindex $op 2] [lindex $op 3] [lindex $op 4] {*}$rule
            }
            VWIRE {
                $encoder newPathVirtualWire [lindex $op 2] [lindex $op 3] [lindex $op 4] {*}$rule
            }
            POINT {
                # Tcl reaches no overload that sets a point's property, so a wire with one fails the read-back
                lassign $op - - x y extension
                if {$extension eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $extension
                }
            }
            VIA { $encoder addVia [lindex $op 2] }
            TECH_VIA { $encoder addTechVia [lindex $op 2] }
            ITERM { $encoder addITerm [lindex $op 2] }
            BTERM { $encoder addBTerm [lindex $op 2] }
        }
    }
    $encoder end
}

proc wire_half_width {net layer ruled} {
    set rule [$net getNonDefaultRule]
    if {$ruled && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        return [expr {[[$rule getLayerRule $layer] getWidth] / 2}]
    }
    return [expr {[$layer getWidth] / 2}]
}

proc extend_wire_ends {} {
    set changed_nets 0
    set changed_ends 0
    set left {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set ops [wire_ops $wire]
        set raise {}
        set points {}
        set half 0
        set index 0
        foreach op [concat $ops [list END]] {
            set kind [lindex $op 0]
            if {$kind in {PATH JUNCTION SHORT VWIRE VIA TECH_VIA END} && [llength $points] > 2} {
                lassign [wire_path_ends $points $half $net] more others
                set raise [dict merge $raise $more]
                lappend left {*}$others
            }
            switch $kind {
                PATH - JUNCTION - SHORT - VWIRE {
                    set layer [lindex $op 3]
                    set ruled [expr {[lindex $ops [expr {$index + 1}] 0] eq "RULE"}]
                    set half [wire_half_width $net $layer $ruled]
                    set points {}
                }
                VIA - TECH_VIA {
                    set via [lindex $op 2]
                    set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                    set half [wire_half_width $net $layer $ruled]
                    if {[llength $points]} {
                        set points [list [list {*}[lrange [lindex $points end] 0 1] {} -1]]
                    }
                }
                POINT {
                    lassign $op - - x y extension
                    set point [list $x $y $extension $index]
                    if {[llength $points] && [lrange [lindex $points end] 0 1] eq [list $x $y]} {
                        if {$extension ne ""} {
                            lset points end $point
                        }
                    } else {
                        lappend points $point
                    }
                }
            }
            incr index
        }
        if {![dict size $raise]} {
            continue
        }
        # the decoder's patch rectangles cannot be read from Tcl, so such a wire is not written again
        if {[lsearch -index 0 $ops RECT] >= 0} {
            lappend left "[$net getName], which has patch rectangles"
            continue
        }
        dict for {position extension} $raise {
            lset ops $position 4 $extension
        }
        wire_encode $wire $ops
        if {[wire_ops $wire] ne $ops} {
            error "wire ends: the wire of [$net getName] does not read back as written"
        }
        incr changed_nets
        incr changed_ends [dict size $raise]
    }
    puts "wire ends: $changed_ends ends extended on $changed_nets nets, [llength $left] left as they were"
    foreach place $left {
        puts "wire ends: left $place"
    }
}

if {[info exists ::env(WIRE_ENDS_DB)]} {
    read_db $::env(WIRE_ENDS_DB)
    extend_wire_ends
    write_db $::env(WIRE_ENDS_DB)
    write_def [file rootname $::env(WIRE_ENDS_DB)].def
}
