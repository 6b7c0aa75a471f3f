# ----------------------------------------------------------------------------
# check_floorplan.tcl   Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------

# Run by make check-floorplan in the layout tool that wrote CHECK_PLACED,
# with the flow's settings in CHECK_CONFIG. A DEF in CHECK_PLACED is read
# with the kit's LEF, but lacks the cell area that the floorplan recorded,
# so the utilization check then misses. Any miss gives exit code 1.

# each check prints its first ten misses and counts the rest
set misses 0
proc pass {name detail} { puts "PASS $name: $detail" }
proc miss {name detail} {
    global misses printed
    incr misses
    if {[incr printed($name)] <= 10} { puts "MISS $name: $detail" }
}
proc figure {name value} { puts "FIGURE $name $value" }

set kit $::env(FLOW_HOME)/platforms/asap7
set utilization_target    0.52
set utilization_tolerance 0.015
set ratio_target          1.3
set ratio_tolerance       0.02

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# make assignments, exported or not
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $channel

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $key]} { miss routing_layers "$key is not set" }
}
if {[dict exists $settings MIN_ROUTING_LAYER] && [dict exists $settings MAX_ROUTING_LAYER]} {
    set low  [lsearch $layer_order [dict get $settings MIN_ROUTING_LAYER]]
    set high [lsearch $layer_order [dict get $settings MAX_ROUTING_LAYER]]
    if {$low < 0 || $high != [lsearch $layer_order M7] || $low > $high} {
        miss routing_layers "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not within M1 to M7 up to M7"
    } else {
        pass routing_layers "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
    }
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

if {[file extension $::env(CHECK_PLACED)] eq ".def"} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    foreach name {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
        read_lef $kit/lef/$name.lef
    }
    read_def $::env(CHECK_PLACED)
} else {
    read_db $::env(CHECK_PLACED)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cell area over the core area that the macros leave. Taps and end caps
# belong to the rows and are left out. The floorplan step records the cell
# area of the netlist that enters placement, scan flops and clock gates in.
set cells  0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        set cells [expr {$cells + $area}]
    }
}
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / ($dbu * $dbu)}]
figure macro_area_um2         [format %.1f $macros]
figure core_area_um2          [format %.1f $core_area]
figure placed_cell_area_um2   [format %.1f $cells]
figure placed_utilization_pct [format %.1f [expr {100 * $cells / ($core_area - $macros)}]]

set recorded [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
if {$recorded eq "NULL" || $recorded eq ""} {
    miss utilization "no cell area recorded at the floorplan in $::env(CHECK_PLACED)"
} else {
    set utilization [expr {[$recorded getValue] / ($core_area - $macros)}]
    figure floorplan_cell_area_um2   [format %.1f [$recorded getValue]]
    figure floorplan_utilization_pct [format %.1f [expr {100 * $utilization}]]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        miss utilization [format "%.1f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
    } else {
        pass utilization [format "%.1f%% at the floorplan" [expr {100 * $utilization}]]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dx] / double([$die dy])}]
figure die_width_um  [format %.3f [um [$die dx]]]
figure die_height_um [format %.3f [um [$die dy]]]
if {abs($ratio / $ratio_target - 1) > $ratio_tolerance} {
    miss outline_ratio [format "%.3f, target %.1f within 2%%" $ratio $ratio_target]
} else {
    pass outline_ratio [format "%.3f (%.2f x %.2f um)" $ratio [um [$die dx]] [um [$die dy]]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp -nocase -- $pattern $name]} continue
        set number [lindex [regexp -all -inline {[0-9]+} $name] end]
        lappend found [list [expr {$number eq "" ? 0 : $number}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set tags   [find_macros fakeram_256x64    {u_l2\..*tag}]
set datas  [find_macros fakeram_256x64    {u_l2\..*data}]
set states [find_macros fakeram_256x128   {u_repl\.}]
set counts [find_macros fakeram7_256x32   {u_repl\.}]
set ptt_tags  [find_macros fakeregfile_64x64 {u_pipe[01]\..*tag}]
set ptt_xlats [find_macros fakeregfile_64x64 {u_pipe[01]\..*xlat}]

set flush 0.1
set core_top    [um [$core yMax]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]

if {[llength $tags] != 8 || [llength $datas] != 8 || [llength $states] != 1 ||
    [llength $counts] != 1 || [llength $ptt_tags] != 2 || [llength $ptt_xlats] != 2} {
    miss macro_count "tags [llength $tags], data [llength $datas], state [llength $states], counter [llength $counts], PTT [llength $ptt_tags]+[llength $ptt_xlats]"
} else {
    pass macro_count "22 macros found by master and name"

    # north row: MX or R180 flush with the north edge, pairs facing a channel
    set row_misses 0
    for {set way 0} {$way < 8} {incr way} {
        set tag  [lindex $tags $way]
        set data [lindex $datas $way]
        set want_tag  [expr {$way % 2 ? "MX" : "R180"}]
        set want_data [expr {$way % 2 ? "R0" : "MY"}]
        if {[$tag getOrient] ne $want_tag} {
            miss north_row "tag way $way is [$tag getOrient], not $want_tag"; incr row_misses
        }
        if {abs([um [[$tag getBBox] yMax]] - $core_top) > $flush} {
            miss north_row "tag way $way is not flush with the north edge"; incr row_misses
        }
        if {[$data getOrient] ne $want_data} {
            miss south_row "data way $way is [$data getOrient], not $want_data"; incr row_misses
        }
        if {abs([um [[$data getBBox] yMin]] - $core_bottom) > $flush} {
            miss south_row "data way $way is not flush with the south edge"; incr row_misses
        }
        if {[[$data getBBox] xMin] != [[$tag getBBox] xMin]} {
            miss south_row "data way $way is not below its tag"; incr row_misses
        }
        if {$way % 2} {
            set channel [expr {[um [[$tag getBBox] xMin]] - [um [[[lindex $tags [expr {$way - 1}]] getBBox] xMax]]}]
            if {$channel < 2.0} {
                miss north_row "pair of ways [expr {$way - 1}] and $way has a channel of $channel um"; incr row_misses
            }
        }
    }
    if {!$row_misses} { pass macro_rows "tags MX/R180 north, data R0/MY south below them, four facing pairs" }

    # state macro upright from the north edge into the band
    set state [lindex $states 0]
    set band_top [um [[[lindex $tags 0] getBBox] yMin]]
    set band_bottom [um [[[lindex $datas 0] getBBox] yMax]]
    if {[$state getOrient] ni {MX R180} || abs([um [[$state getBBox] yMax]] - $core_top) > $flush ||
        [um [[$state getBBox] yMin]] >= $band_top} {
        miss state_macro "[$state getOrient], not upright from the north edge into the band"
    } else {
        pass state_macro "[$state getOrient], from the north edge to [format %.1f [um [[$state getBBox] yMin]]] um"
    }

    # counter macro inside the band
    set counter [lindex $counts 0]
    if {[um [[$counter getBBox] yMin]] < $band_bottom || [um [[$counter getBBox] yMax]] > $band_top} {
        miss counter_macro "not inside the band"
    } else {
        pass counter_macro "[$counter getOrient] in the band"
    }

    # PTT pairs beside the east edge, pipe 0 above pipe 1
    set ptt_misses 0
    foreach tag $ptt_tags xlat $ptt_xlats {
        if {$core_right - [um [[$xlat getBBox] xMax]] > 10.0} {
            miss ptt_macros "[$xlat getName] is over 10 um from the east edge"; incr ptt_misses
        }
        if {[[$tag getBBox] yMin] != [[$xlat getBBox] yMin] || [[$tag getBBox] xMax] >= [[$xlat getBBox] xMin]} {
            miss ptt_macros "[$tag getName] and [$xlat getName] are not side by side"; incr ptt_misses
        }
    }
    if {[[[lindex $ptt_tags 0] getBBox] yMin] <= [[[lindex $ptt_tags 1] getBBox] yMin]} {
        miss ptt_macros "pipe 0 is not above pipe 1"; incr ptt_misses
    }
    if {!$ptt_misses} { pass ptt_macros "pairs at the east edge, pipe 0 above pipe 1" }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every macro has a halo and no row runs under it, and the channels and the
# PTT surroundings carry density screens.
set halo_misses 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [$inst getHalo]
    if {$halo eq "NULL" || $halo eq ""} {
        miss keep_outs "[$inst getName] has no halo"; incr halo_misses
        continue
    }
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - [$halo xMin]}]
    set bottom [expr {[$box yMin] - [$halo yMin]}]
    set right  [expr {[$box xMax] + [$halo xMax]}]
    set top    [expr {[$box yMax] + [$halo yMax]}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && $left < [$row_box xMax] && [$row_box yMin] < $top && $bottom < [$row_box yMax]} {
            miss keep_outs "row [$row getName] runs into the halo of [$inst getName]"; incr halo_misses
            break
        }
    }
}
set screens 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr screens }
}
figure density_screens $screens
if {$screens < 10} {
    miss keep_outs "$screens density screens, fewer than the eight channels, the state gap and the PTT cap"; incr halo_misses
}
if {!$halo_misses} { pass keep_outs "halos on every macro, no rows under them, $screens density screens" }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_left   [$die xMin]
set die_bottom [$die yMin]
set die_right  [$die xMax]
set die_top    [$die yMax]
set south_end  [expr {$die_left + 0.3 * [$die dx]}]
set pin_misses 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        miss pin_sides "$name has no pin"; incr pin_misses
        continue
    }
    set box [[lindex [[lindex $bpins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMax] >= $die_right}      { set side east
    } elseif {[$box xMin] <= $die_left} { set side west
    } elseif {[$box yMin] <= $die_bottom} { set side south
    } else                              { set side north }

    if {[string match ls* $name]} {
        set want east
        set layers {M4 M6}
    } elseif {[string match walk_* $name]} {
        set want west
        set layers {M4 M6}
    } elseif {$name eq "clk"} {
        set want south
        set layers {M5}
        if {[$box xMin] - $die_left > 5 * $dbu} {
            miss pin_sides "clk is [um [expr {[$box xMin] - $die_left}]] um from the south-west corner"; incr pin_misses
        }
    } else {
        set want south
        set layers {M5}
        if {[$box xMax] > $south_end} {
            miss pin_sides "$name lies beyond the west end of the south edge"; incr pin_misses
        }
    }
    if {$side ne $want} {
        miss pin_sides "$name is on the $side edge, not $want"; incr pin_misses
    }
    if {$layer ni $layers} {
        miss pin_sides "$name is on $layer, not $layers"; incr pin_misses
    }
}
if {!$pin_misses} { pass pin_sides "ls* east, walk_* west, south ports at the west end, clk at the corner" }

# ----------------------------------------------------------------------------
# Scan and routing
# ----------------------------------------------------------------------------

# Every flop is a mux-D scan flop whose SE comes from scan_en, through the
# port buffer and any tree of buffers and inverter pairs (clock-class
# inverters too); clock gates stay.
proc source_net {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^(CK)?INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list $net $inverted]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set scan_misses 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {![string match SDF* [$master getName]]} {
        miss scan_flops "[$inst getName] is a [$master getName]"; incr scan_misses
        continue
    }
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_net $enable] ne [list $scan_enable 0]} {
        miss scan_flops "[$inst getName] has SE off scan_en"; incr scan_misses
    }
}
figure scan_flops $scan_flops
if {!$scan_misses && $scan_flops} { pass scan_flops "$scan_flops flops, all SDFH on scan_en" }
if {!$scan_flops} { miss scan_flops "no scan flops" }

set top_level [lsearch $layer_order M7]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getGeometry] {
        if {[lsearch $layer_order [[$shape getTechLayer] getName]] > $top_level} { incr high_wires; break }
    }
}
if {$high_wires} { miss routing_layers "$high_wires signal nets have wires above M7" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
