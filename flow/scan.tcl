# ----------------------------------------------------------------------------
# scan.tcl   Mux-D scan flops in place of every flop
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# The flow's own scan replacement fails on this kit, so each DFFHQN is
# swapped here for the SDFH of the same drive. SDFH stores the complement
# as DFFHQN does, so QN keeps its net.
set scan_twin {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set left_over {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    if {[string match ICG* $master]} continue
    if {[string match SDF* $master]} continue
    if {![dict exists $scan_twin $master]} {
        lappend left_over "[$inst getName] ($master)"
        continue
    }

    # connections, then the twin under the same name
    set name     [$inst getName]
    set nets     {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable

    # SI takes the flop's own QN until the chains are stitched, so that no
    # input floats in the meantime.
    if {[dict exists $nets QN]} {
        [$twin findITerm SI] connect [dict get $nets QN]
    }
    $twin setLocation {*}$location
    if {$status ne "NONE"} { $twin setPlacementStatus $status }
    incr swapped
}

if {[llength $left_over]} {
    utl::error FLW 10 "flops without a scan twin: [lrange $left_over 0 9]"
}
utl::info FLW 11 "$swapped flops swapped to scan flops"
