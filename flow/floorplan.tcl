read_db build/flow/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap_up {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

# area to place
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline twice as tall as wide at 52% utilization of the synthesized area, on the 0.54 um grid
set utilization 0.52
set margin 2.16
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
set width [expr {round(ceil($width / 0.54 - 0.5) * 0.54 * 1000) / 1000.0}]
set height [expr {2.0 * $width}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$width - $margin}]
set core_y1 [expr {$height - $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source build/kit/asap7/openRoad/make_tracks.tcl

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# macros by master, in name order
proc macros_of {master_name {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set banks [macros_of fakeram_256x128 *u_softbuf*]
set decisions [macros_of fakeregfile_128x64]
set queues [macros_of fakeram_256x64]
if {[llength $banks] != 4 || [llength $queues] != 2 || [llength $decisions] < 3 || [llength $decisions] > 6} {
    error "floorplan: expected 4 soft-buffer banks, 3 to 6 decision memories and 2 record queue macros, found [llength $banks], [llength $decisions] and [llength $queues]"
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != [llength $banks] + [llength $decisions] + [llength $queues]} {
    error "floorplan: $macro_count macros, of which only [expr {[llength $banks] + [llength $decisions] + [llength $queues]}] have a place in the plan"
}

# x on 0.432 um (8 sites, 9 M5 tracks); y on 2.16 um (8 rows, 45 M4 tracks) so that the M4 pins sit on tracks
set grid_x 0.432
set grid_y 2.16
set halo 2.16

proc fix_macro {inst x y orientation} {
    set x [snap $x $::grid_x]
    set y [snap $y $::grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro %-50s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# soft-buffer band at mid-height: two back-to-back pairs, pins facing the west, centre and east channels
lassign [size_of [lindex $banks 0]] bank_width bank_height
set centre_channel 14.0
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set band_y [snap [expr {($core_y0 + $core_y1 - $bank_height) / 2.0}] $grid_y]
set band_top [expr {$band_y + $bank_height}]
set east_pair_x [snap_up [expr {$middle_x + $centre_channel / 2.0}] $grid_x]
set west_pair_x [snap [expr {$middle_x - $centre_channel / 2.0 - 2.0 * $bank_width}] $grid_x]
fix_macro [lindex $banks 0] $west_pair_x $band_y R0
fix_macro [lindex $banks 1] [snap_up [expr {$west_pair_x + $bank_width}] $grid_x] $band_y MY
fix_macro [lindex $banks 2] $east_pair_x $band_y R0
fix_macro [lindex $banks 3] [snap_up [expr {$east_pair_x + $bank_width}] $grid_x] $band_y MY

# decision memories at the west and east edges beside their decoders, two above the band and two below
lassign [size_of [lindex $decisions 0]] file_width file_height
set north_y [snap_up [expr {$band_top + $halo}] $grid_y]
set south_y [snap [expr {$band_y - $halo - $file_height}] $grid_y]
set east_x [snap [expr {$core_x1 - $file_width}] $grid_x]
set slots [list \
    [list $core_x0 $north_y MY] \
    [list $east_x $north_y R0] \
    [list $core_x0 $south_y MY] \
    [list $east_x $south_y R0] \
    [list $core_x0 [expr {$north_y + $file_height + $halo}] MY] \
    [list $core_x0 [expr {$south_y - $file_height - $halo}] MY]]
foreach inst $decisions slot [lrange $slots 0 [expr {[llength $decisions] - 1}]] {
    fix_macro $inst {*}$slot
}

# record queue in the south-east, a facing pair under the east decision memory
lassign [size_of [lindex $queues 0]] queue_width queue_height
set queue_y [snap [expr {$south_y - $queue_height}] $grid_y]
if {$queue_y < $core_y0} {
    error "floorplan: the record queue does not fit below the south-east decision memory ($queue_y < $core_y0)"
}
set queue_east_x [snap [expr {$core_x1 - $queue_width}] $grid_x]
set queue_channel 8.64
fix_macro [lindex $queues 1] $queue_east_x $queue_y R0
fix_macro [lindex $queues 0] [expr {$queue_east_x - $queue_channel - $queue_width}] $queue_y MY

# rows cut around the macros, and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

# trace bus pins straight across, bit i of each side at the same x
proc track_x {x} {
    return [expr {round((0.012 + round(($x - 0.012) / 0.048) * 0.048) * 1000) / 1000.0}]
}
set lanes {}
for {set i 0} {$i < 512} {incr i} {
    lappend lanes [list "trace_in_data\[$i\]" "trace_out_data\[$i\]"]
}
for {set i 0} {$i < 16} {incr i} {
    lappend lanes [list "trace_in_side\[$i\]" "trace_out_side\[$i\]"]
}
for {set i 0} {$i < 8} {incr i} {
    lappend lanes [list "trace_credit_out\[$i\]" "trace_credit_in\[$i\]"]
}
set lane_pitch [expr {($core_x1 - $core_x0) / [llength $lanes]}]
set pin_size {0.024 0.192}
suppress_message PPL 70
for {set i 0} {$i < [llength $lanes]} {incr i} {
    lassign [lindex $lanes $i] north south
    set x [track_x [expr {$core_x0 + ($i + 0.5) * $lane_pitch}]]
    place_pin -pin_name $north -layer M5 -location [list $x $height] -pin_size $pin_size -force_to_die_boundary
    place_pin -pin_name $south -layer M5 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
}

# other pins by interface and edge
set band_range "[expr {round($band_y)}]-[expr {round($band_top)}]"
set middle_y [expr {round(($core_y0 + $core_y1) / 2.0)}]
set_io_pin_constraint -region left:$band_range -pin_names {ing_tdata[*] ing_tuser ing_tvalid ing_tready ing_tlast core_rst_n}
set_io_pin_constraint -region left:[expr {$middle_y - 1}]-[expr {$middle_y + 1}] -pin_names core_clk
set_io_pin_constraint -region right:[expr {round($core_y0)}]-[expr {round($band_y)}] -pin_names {rec_tdata[*] rec_tvalid rec_tready rec_tlast}
set ahb_range "[expr {round($width * 0.6)}]-[expr {round($core_x1)}]"
set_io_pin_constraint -region top:$ahb_range -pin_names {ahb_* fab_clk}
set_io_pin_constraint -region top:[expr {round($middle_x) - 1}]-[expr {round($middle_x) + 1}] -pin_names cap_clk
set_io_pin_constraint -region bottom:* -pin_names {scan_en scan_mode scan_in[*] scan_out[*]}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

write_db build/flow/2_floorplan.odb
