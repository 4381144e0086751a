suppress_message STA 1212

set kit build/kit/asap7
if {![info exists lib_corners]} {
    set lib_corners {slow fast}
}
define_corners {*}$lib_corners
foreach corner $lib_corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour {L R SL} {
        foreach file [list AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz] {
            set tag "${flavour}VT_${process}_nldm"
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_[format $file $tag]
        }
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
        read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
}

# the platform's own exclusions, scan flops and clock gates, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
