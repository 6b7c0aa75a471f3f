# ----------------------------------------------------------------------------
# outline.tcl   Core outline from the cell area entering placement
# ----------------------------------------------------------------------------

# Run by make outline on the floorplan database (OUTLINE_ODB), whose netlist
# holds the scan flops and clock gates.

set utilization 0.52
set ratio       1.3
set site_width  0.054
set row_height  0.27

read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Taps and end caps are left out: they belong to the rows, not the netlist.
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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_area   [expr {$macro_area + $cell_area / $utilization}]
set core_height [expr {round(sqrt($core_area / $ratio) / $row_height) * $row_height}]
set core_width  [expr {round($ratio * $core_height / $site_width) * $site_width}]

puts [format "cell area       %10.1f um2" $cell_area]
puts [format "macro area      %10.1f um2" $macro_area]
puts [format "core area       %10.1f um2 = %.1f + %.1f / %.2f" $core_area $macro_area $cell_area $utilization]
puts [format "CORE_WIDTH    = %.3f" $core_width]
puts [format "CORE_HEIGHT   = %.3f" $core_height]
puts [format "utilization     %10.1f %%" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts [format "macro share     %10.1f %%" [expr {100.0 * $macro_area / ($core_width * $core_height)}]]
