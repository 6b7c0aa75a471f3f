# ----------------------------------------------------------------------------
# libraries.tcl   Cell and macro Liberty of one corner
# ----------------------------------------------------------------------------

set kit    $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)

set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} { error "VIEWS_CORNER must be slow or fast, not $corner" }
set tag [dict get $corner_tags $corner]

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] 0]
    }
}

# The SRAM and register file views are typical only and serve both corners,
# derated by the constraints.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
