# ----------------------------------------------------------------------------
# slvt_share.tcl   Share of SLVT cells among the standard cells
# ----------------------------------------------------------------------------

# Usage: SLVT_DESIGN=X.v|X.def|X.odb [SLVT_TOP=parsley_dtlb]
# tools/layout.sh scripts/slvt_share.tcl. Exit code 1 above the limit or when
# no standard cell is found.

set kit          $::env(FLOW_HOME)/platforms/asap7
set design_file  $::env(SLVT_DESIGN)
set top          [expr {[info exists ::env(SLVT_TOP)] ? $::env(SLVT_TOP) : "parsley_dtlb"}]
set share_limit  0.35

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
        read_lef $kit/lef/$macro.lef
    }
    if {[file extension $design_file] eq ".def"} {
        read_def $design_file
    } else {
        read_verilog $design_file
        link_design $top
    }
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Fill, tap and decap cells carry no logic, and macros are no standard cells.
set counts {slvt 0 lvt 0 other 0 physical 0 macro 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || ![string match *_ASAP7_75t_* $name]} {
        dict incr counts macro
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        dict incr counts physical
    } elseif {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts lvt
    } else {
        dict incr counts other
    }
}

set cells [expr {[dict get $counts slvt] + [dict get $counts lvt] + [dict get $counts other]}]

puts "design      $design_file"
puts [format "cells       %8d" $cells]
puts [format "slvt        %8d" [dict get $counts slvt]]
puts [format "lvt         %8d" [dict get $counts lvt]]
puts [format "other       %8d" [dict get $counts other]]
puts [format "excluded    %8d physical, %d macros" [dict get $counts physical] [dict get $counts macro]]

if {$cells == 0} {
    puts "MISS no standard cells found"
    puts "RESULT FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Share by unit
# ----------------------------------------------------------------------------

# Registers and macros carry their unit in their names, and the tree and
# spare cells their kind. A gate with a made-up name counts to the unit of
# the first named cell that it drives, up to 16 levels down.
proc named_unit {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(u_[a-z0-9_]+)[.\[]} $name -> unit]} { return $unit }
    if {[regexp {^(clkbuf|clkload|clknet|cts)} $name]} { return "clock tree" }
    if {[string match spare_* $name]} { return "spares" }
    if {[regexp {^(port_buffer|input|output)[0-9]*$} $name]} { return "ports" }
    return ""
}

proc driven_unit {inst} {
    set front [list $inst]
    set seen [dict create [$inst getName] 1]
    for {set level 0} {$level < 16 && [llength $front]} {incr level} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]]} { return "ports" }
                foreach load [$net getITerms] {
                    set other [$load getInst]
                    set other_name [$other getName]
                    if {[dict exists $seen $other_name]} continue
                    dict set seen $other_name 1
                    set unit [named_unit $other_name]
                    if {$unit ne "" && $unit ne "clock tree"} { return $unit }
                    lappend next $other
                }
            }
        }
        set front $next
    }
    return "unattributed"
}

set units {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || ![string match *_ASAP7_75t_* $name] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    set unit [named_unit [$inst getName]]
    if {$unit eq ""} { set unit [driven_unit $inst] }
    dict incr units "$unit cells"
    if {[string match *_ASAP7_75t_SL $name]} { dict incr units "$unit slvt" }
}
puts [format "%-14s %8s %8s %7s" unit cells slvt share]
foreach unit [lsort -unique [lmap key [dict keys $units] { lrange $key 0 end-1 }]] {
    set unit_cells [dict get $units "$unit cells"]
    set unit_slvt [expr {[dict exists $units "$unit slvt"] ? [dict get $units "$unit slvt"] : 0}]
    puts [format "%-14s %8d %8d %6.1f%%" $unit $unit_cells $unit_slvt [expr {100.0 * $unit_slvt / $unit_cells}]]
}

set share [expr {double([dict get $counts slvt]) / $cells}]
puts [format "share       %8.1f %%  limit %.0f %%" [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
if {$share > $share_limit} {
    puts [format "MISS SLVT share %.1f %% exceeds %.0f %%" [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
    puts "RESULT FAIL"
    exit 1
}
puts "RESULT PASS"
