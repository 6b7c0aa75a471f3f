# ----------------------------------------------------------------------------
# metal_picture.tcl   Routed metal layout with the change marked
# ----------------------------------------------------------------------------

# Usage: PICTURE_DEF=build/metal/.../6_final.def PICTURE_WORK=build/metal/layout/work
# PICTURE_FILE=runs/metal/routed_small.png
# QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads 4 -exit scripts/metal_picture.tcl
#
# The highlight commands work only in a GUI session, so the script is run
# with -gui on Qt's offscreen platform and no window is shown.

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach name {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $kit/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Rerouted nets and used spares
# ----------------------------------------------------------------------------

proc first_words {path} {
    set words {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
        lappend words [lindex $line 0]
    }
    close $channel
    return $words
}

# Highlight group 2 is drawn cyan and group 4 red.
set nets  [first_words $::env(PICTURE_WORK)/nets.txt]
set cells [first_words $::env(PICTURE_WORK)/used.txt]
foreach net $nets {
    gui::highlight_net $net 2
}
foreach cell $cells {
    gui::highlight_inst $cell 4
}

# The cells are a pixel or two wide at this scale, so each gets a red square
# over it and each cluster its number above it.
set block  [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set corners {}
foreach cell $cells {
    set box [[$block findInst $cell] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    add_label -position [list $x $y] -anchor center -color red -size 9 "\u25a0"

    set cluster [lindex [split $cell _] 1]
    if {[dict exists $corners $cluster]} {
        lassign [dict get $corners $cluster] left top
        set x [expr {min($x, $left)}]
        set y [expr {max($y, $top)}]
    }
    dict set corners $cluster [list $x $y]
}
dict for {cluster corner} $corners {
    lassign $corner x y
    add_label -position [list [expr {$x - 1.0}] [expr {$y + 1.5}]] -anchor "bottom right" \
        -color white -size 18 $cluster
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Of the signal layers only M7 is drawn, one layer fewer than in
# pictures.tcl, because M5 covers the marks. The view of a GUI session does
# not have the die's shape, so the die is given as the area.
set routed {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6
                 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6} {
    lappend routed -display_option [list $control false]
}
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
gui::fit
save_image -area $area -width 1000 {*}$routed [file normalize $::env(PICTURE_FILE)]
