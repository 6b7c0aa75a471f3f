# ----------------------------------------------------------------------------
# pictures.tcl   Layout pictures of a placed or routed DEF
# ----------------------------------------------------------------------------

# Usage: PICTURE_DEF=3_3_place_gp.def|6_final.def PICTURE_DIR=runs/NAME
# [PICTURE_KIND=placed|routed]
# QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit scripts/pictures.tcl

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach name {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $kit/lef/$name.lef
}
read_def $::env(PICTURE_DEF)
set picture_dir [file normalize $::env(PICTURE_DIR)]

set kind placed
if {[info exists ::env(PICTURE_KIND)]} {
    set kind $::env(PICTURE_KIND)
}

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# The supply nets are hidden on every layer, since the M8 and M9 mesh would
# cover the macros, the band and the signal wires. Only the vertical M5 and
# M7 are drawn, which carry the wires across the macro rows and the
# channels; the horizontal layers would fill the picture.
if {$kind eq "routed"} {
    set routed {}
    foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M6
                     Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6} {
        lappend routed -display_option [list $control false]
    }
    save_image -resolution 0.25 {*}$routed $picture_dir/routed_small.png
    exit
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells, macros and pins, without the power grid. The display options are
# given to save_image, as the session has no window to keep them.
set plain {}
foreach control {Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9
                 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
    lappend plain -display_option [list $control false]
}
save_image -resolution 0.25 {*}$plain $picture_dir/placed.png

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# Wire demand estimated from the placed pins (RUDY).
save_image -resolution 0.25 {*}$plain \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $picture_dir/congestion.png
