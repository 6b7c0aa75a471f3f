# ----------------------------------------------------------------------------
# post_cts.tcl   Constraints again and timing repair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the tree has just set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each input port must meet a buffer first. Placement's repair may put an
# inverter there, which later repairs fold into the logic, so such a port
# gets a buffer of its own.
set added 0
foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] in {clk pclk}} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match "BUF*" [get_property [get_cells -of_objects $loads] ref_name]]} continue
    insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_net
    incr added
}
utl::info FLW 52 "$added input ports given a buffer"

# Repair takes out buffers that it did not put in, the port buffers of
# placement among them, so each buffer right at a port is held by dont_touch.
set held 0
foreach port [get_ports *] {
    if {[get_full_name $port] in {clk pclk}} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        if {[string match "BUF*" [get_property $cell ref_name]]} {
            set_dont_touch $cell
            incr held
        }
    }
}
utl::info FLW 51 "$held port buffers held"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
