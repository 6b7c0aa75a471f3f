# ----------------------------------------------------------------------------
# route.tcl   Route the nets of a metal-only change alone
# ----------------------------------------------------------------------------

set_thread_count 4

set work      $::env(METAL_WORK)
set lef_dir   $::env(FLOW_HOME)/platforms/asap7/lef

# ----------------------------------------------------------------------------
# Technology, cells, macros and the edited layout
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}

read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

set channel [open $::env(METAL_NETS)]
set routed {}
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 90 "$name is no net of the design" }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        utl::error FLW 91 "$name is a [$net getSigType] net, which this step never reroutes"
    }
    dict set routed [$net getName] $net
}
close $channel
if {![dict size $routed]} { utl::error FLW 92 "no nets to route in $::env(METAL_NETS)" }

# Wires still on the listed nets are replaced.
dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------

# Both routers take special wiring as fixed metal. Held as ordinary wires,
# even FIXED or dont_touch, neighbours and clock trunks are moved to make way.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
utl::info FLW 93 "$held nets held as special wiring, [dict size $routed] to route"

# ----------------------------------------------------------------------------
# Layers and global route
# ----------------------------------------------------------------------------

# as the platform, flow/pre_cts.tcl and flow/pre_global_route.tcl set them
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.05
set_routing_layers -signal M2-M7 -clock M6-M7

# Held wires fill much of each gcell, so overflow is accepted here and the
# detailed router's violation count decides.
global_route -guide_file $work/route.guide -congestion_report_file $work/congestion.rpt \
    -allow_congestion

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# No Liberty is read here, so the nets are routed without timing.
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -no_timing -verbose 1
set violations [drt::detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_wire_length -net [dict keys $routed] -detailed_route

set channel [open $work/route_summary.txt w]
puts $channel "violations $violations"
close $channel

write_def $work/routed.def
utl::info FLW 94 "$violations router violations left"
