# ----------------------------------------------------------------------------
# floorplan.tcl   Macro rows, keep-outs and pins of parsley_dtlb
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

# The way or pipe number is the last number in the instance name, so a
# renamed level still sorts. A count other than the plan's stops the flow.
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp -nocase -- $pattern $name]} continue
        set number [lindex [regexp -all -inline {[0-9]+} $name] end]
        lappend found [list [expr {$number eq "" ? 0 : $number}] $name $inst]
    }
    if {[llength $found] != $count} {
        utl::error FLW 1 "found [llength $found] instances of $master matching '$pattern', not $count"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 2 }]
}

set tag_macros   [find_macros fakeram_256x64    {u_l2\..*tag}    8]
set data_macros  [find_macros fakeram_256x64    {u_l2\..*data}   8]
set state_macro  [find_macros fakeram_256x128   {u_repl\.}       1]
set count_macro  [find_macros fakeram7_256x32   {u_repl\.}       1]
set ptt_tag      [find_macros fakeregfile_64x64 {u_pipe[01]\..*tag}  2]
set ptt_xlat     [find_macros fakeregfile_64x64 {u_pipe[01]\..*xlat} 2]

proc width_of  {inst} { expr {[[$inst getMaster] getWidth]  / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Places go onto the 0.048 um track pitch, x upward so that neighbours never
# overlap and y toward the core. The pins are then moved onto the M4 tracks
# (offset 0.012 um), which a flipped macro misses by half a pitch, or the
# router finds no access to them. A locked macro is left alone by the macro
# placer of the next step. Returns the macro's east edge.
proc put_macro {inst x y orientation {y_toward up}} {
    set pitch  0.048
    set offset 0.012
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {ceil($x / $pitch - 1e-6) * $pitch}]
    if {$y_toward eq "up"} {
        set y [expr {ceil($y / $pitch - 1e-6) * $pitch}]
    } else {
        set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} { set pin [$inst findITerm wclk] }
    set box [$pin getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set off_track [expr {fmod($centre - $offset + 1e-6, $pitch) - 1e-6}]
    if {$off_track > 1e-4} {
        set shift [expr {$y_toward eq "up" ? $pitch - $off_track : -$off_track}]
        set y [expr {round(($y + $shift) * 1000) / 1000.0}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    }
    $inst setPlacementStatus LOCKED
    return [expr {[[$inst getBBox] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Row widths
# ----------------------------------------------------------------------------

# north row: eight tags, the state macro, four channels, a gap and two strips
set macro_width   [width_of [lindex $tag_macros 0]]
set macro_height  [height_of [lindex $tag_macros 0]]
set state_width   [width_of $state_macro]
set north_free    [expr {$core_width - 8 * $macro_width - $state_width}]

set pair_channel  5.0
set state_gap     4.0
set east_strip    3.0
set pair_gap      0.192
set west_strip    [expr {$north_free - 4 * $pair_channel - $state_gap - $east_strip - 4 * $pair_gap}]
if {$west_strip < 8.0} {
    utl::error FLW 2 "north row leaves $west_strip um at the west end; the outline is too narrow"
}

# ----------------------------------------------------------------------------
# North and south rows
# ----------------------------------------------------------------------------

# Tags in R180 and MX put clock and address at their lower end, toward the
# band, and face each pair's pins across its channel. Data macros in MY and
# R0 stand below their tags, so a way uses one channel column.
set north_y  [expr {$core_top - $macro_height}]
set south_y  $core_bottom
set x        [expr {$core_left + $west_strip}]
set state_x  0

for {set way 0} {$way < 8} {incr way} {
    if {$way % 2 == 0} {
        set north_orient R180
        set south_orient MY
    } else {
        set north_orient MX
        set south_orient R0
    }
    set east [put_macro [lindex $tag_macros $way] $x $north_y $north_orient down]
    put_macro [lindex $data_macros $way] $x $south_y $south_orient up
    set x $east

    # Pairs stand back to back a few tracks apart, because the M4
    # obstructions along the macros' back edges may not touch.
    if {$way % 2 == 0} {
        set x [expr {$x + $pair_channel}]
    } else {
        set x [expr {$x + $pair_gap}]
    }

    # The 256x128 is taller than the row, so it runs from the north edge into
    # the band beside the L2 control, with its clock and address pins there.
    if {$way == 3} {
        set state_x [expr {$x + $state_gap}]
        set x [expr {[put_macro $state_macro $state_x [expr {$core_top - [height_of $state_macro]}] MX down] + $pair_gap}]
    }
}

# ----------------------------------------------------------------------------
# Band macros
# ----------------------------------------------------------------------------

# Counter macro, pins east toward the L2 control. It stands over data macro
# 2, west of the mouth of the channel of ways 2 and 3, whose wires enter the
# band there; over the mouth it left them a 2 um passage, which overflowed.
set band_bottom  [expr {[[[lindex $data_macros 0] getBBox] yMax] / double($dbu)}]
set band_top     [expr {[[[lindex $tag_macros 0] getBBox] yMin] / double($dbu)}]
set count_width  [width_of $count_macro]
set data2_right  [expr {[[[lindex $data_macros 2] getBBox] xMax] / double($dbu)}]
set count_x      [expr {$data2_right - 2.0 - $count_width}]
put_macro $count_macro $count_x [expr {$band_bottom + 2.0}] MY

# PTT pairs at the east edge, pipe 0 above pipe 1
set ptt_width    [width_of [lindex $ptt_tag 0]]
set ptt_height   [height_of [lindex $ptt_tag 0]]
set ptt_channel  8.0
set ptt_strip    6.0
set ptt_gap      [expr {($band_top - $band_bottom - 2 * $ptt_height) / 3.0}]
set ptt_tag_x    [expr {$core_right - $ptt_strip - 2 * $ptt_width - $ptt_channel}]
set ptt_xlat_x   [expr {$ptt_tag_x + $ptt_width + $ptt_channel}]
set pipe_y       [list [expr {$band_top - $ptt_gap - $ptt_height}] [expr {$band_bottom + $ptt_gap}]]

# tag and translation facing a shared channel
foreach tag $ptt_tag xlat $ptt_xlat y $pipe_y {
    put_macro $tag  $ptt_tag_x  $y MY
    put_macro $xlat $ptt_xlat_x $y R0
}

# ----------------------------------------------------------------------------
# Keep-outs and density screens
# ----------------------------------------------------------------------------

proc add_blockage {left bottom right top {max_density ""}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    if {$max_density ne ""} {
        $blockage setMaxDensity $max_density
    }
    return $blockage
}

# halos of two rows; the tap step cuts the rows to match
set halo 0.54
foreach inst [concat $tag_macros $data_macros $state_macro $count_macro $ptt_tag $ptt_xlat] {
    $inst setHalo [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
                  [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
}

# The channels and the gap before the state macro are screened to half
# density, so their pins and buffers keep room; wires leave on M5 to M7.
set channel_density 50.0
for {set way 0} {$way < 8} {incr way 2} {
    foreach row [list $tag_macros $data_macros] {
        set west [[lindex $row $way] getBBox]
        set east [[lindex $row [expr {$way + 1}]] getBBox]
        add_blockage [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
                     [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}] $channel_density
    }
}
set tag3 [[lindex $tag_macros 3] getBBox]
add_blockage [expr {[$tag3 xMax] / double($dbu)}] $north_y [expr {$state_x}] $core_top $channel_density

# The south row has no macro below the 256x128. Left open, that gap draws
# the L2 data select between the data macros, so the read data crosses them
# sideways on M6, their only free horizontal layer. Screened, the select
# gathers in the band, where the channels lead.
set gap_density 20.0
set data3 [[lindex $data_macros 3] getBBox]
set data4 [[lindex $data_macros 4] getBBox]
add_blockage [expr {[$data3 xMax] / double($dbu)}] $south_y [expr {[$data4 xMin] / double($dbu)}] $band_bottom $gap_density

# The 256x128 reaches down into the band, which is only 20 um high below it,
# and every east-west wire of the band passes there. Screened, the cells
# under it leave tracks for those wires; open, its lower edge overflowed.
# The screen runs 14 um past its east edge, because the cells that it
# pushed out crowded the band's exit there (x = 120 um).
set under_state_density 40.0
set state_box [$state_macro getBBox]
add_blockage [expr {[$state_box xMin] / double($dbu) - 2.0}] $band_bottom \
             [expr {[$state_box xMax] / double($dbu) + 14.0}] [expr {[$state_box yMin] / double($dbu)}] \
             $under_state_density

# The 256x32 stands in the band with its pins on its east edge, where their
# escapes meet the band's east-west wires. A strip beside that edge is
# screened like the channels.
set count_box [$count_macro getBBox]
add_blockage [expr {[$count_box xMax] / double($dbu)}] [expr {[$count_box yMin] / double($dbu)}] \
             [expr {[$count_box xMax] / double($dbu) + 5.0}] [expr {[$count_box yMax] / double($dbu)}] \
             $channel_density

# The density beside the PTT macros is capped, so the late change to the
# hit select finds free sites there.
set ptt_density 50.0
add_blockage [expr {$ptt_tag_x - 10.0}] $band_bottom $core_right $band_top $ptt_density

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The netlist that enters placement (scan flops and clock gates in) is final
# here, so its cell area is kept in the database for the floorplan check.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
set free_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu) - $macro_area}]
utl::info FLW 3 [format "cells %.1f um2 in %.1f um2 beside the macros: utilization %.1f%%" \
    $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# clk at the south-west corner, where the core's clock spine ends
place_pin -pin_name clk -layer M5 -location [list [expr {$die_left + 1.2}] $die_bottom] -force_to_die_boundary

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

# East and west pins lie on M4 and M6. The south edge takes a vertical
# layer, so its ports lie on M5.
set east_ports  [ports_like {ls*}]
set west_ports  [ports_like {walk_*}]
set south_ports [ports_like {apb_* scan_* pclk presetn rst_n}]
set inv_ports   [ports_like {inv_*}]

set_io_pin_constraint -pin_names $east_ports  -region "right:[expr {$band_bottom - 8.0}]-[expr {$band_top + 8.0}]"
set_io_pin_constraint -pin_names $west_ports  -region "left:*"
# The south ports stay clear of the mouths of the channels, where the data
# macros' pin edges and the channel logic already fill the 1.08 um margin
# below the row. APB, scan and reset ports lie west of channel 0, the
# maintenance port between channels 0 and 2.
set data0_pin_edge [expr {[[[lindex $data_macros 0] getBBox] xMax] / double($dbu)}]
set data1_pin_edge [expr {[[[lindex $data_macros 1] getBBox] xMin] / double($dbu)}]
set data2_pin_edge [expr {[[[lindex $data_macros 2] getBBox] xMax] / double($dbu)}]
set_io_pin_constraint -pin_names $south_ports -region "bottom:[expr {$die_left + 3.0}]-[expr {$data0_pin_edge - 2.0}]"
set_io_pin_constraint -pin_names $inv_ports   -region "bottom:[expr {$data1_pin_edge + 2.0}]-[expr {$data2_pin_edge - 2.0}]"

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# fixed for the flow's later pin step
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
