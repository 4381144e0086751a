read_db build/flow/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# flops by unit, so that each unit gets its own ties
set flops {}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        dict lappend flops [file dirname [$inst getName]] [list $inst "SDFHx${drive}_ASAP7_75t_${flavour}"]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDFH* $master_name]} {
        dict incr kept $master_name
    }
}

# swap each DFFHQN for its SDFH twin, SE on scan_en and SI tied low until the chains are stitched
set swapped 0
set ties 0
set flops_per_tie 32
dict for {unit members} $flops {
    set members [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $members]
    for {set i 0} {$i < [llength $members]} {incr i} {
        if {$i % $flops_per_tie == 0} {
            set prefix [expr {$unit eq "." ? "" : "$unit/"}]
            set tie [odb::dbInst_create $block $tie_master "${prefix}scan_tie_$ties"]
            set tie_net [odb::dbNet_create $block "${prefix}scan_tie_net_$ties"]
            [$tie findITerm L] connect $tie_net
            incr ties
        }
        lassign [lindex $members $i] old master_name
        set name [$old getName]
        set twin [odb::dbInst_create $block [$db findMaster $master_name] "${name}_scan"]
        foreach pin {CLK D QN} {
            set net [[$old findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $scan_enable
        [$twin findITerm SI] connect $tie_net
        odb::dbInst_destroy $old
        $twin rename $name
        incr swapped
    }
}
global_connect

puts "scan_swap: $swapped flops swapped, $ties ties"
dict for {master_name count} $kept {
    puts "scan_swap: $count $master_name left without a scan twin"
}

write_db build/flow/2_scan.odb
