# ----------------------------------------------------------------------------
# paths.tcl   Slack of the PTT and L1 hit paths of one layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# A layout whose extraction was refused (routing faults) is timed on wires
# estimated from placement, and the report says so.
if {[file exists $::env(PATHS_SPEF)]} {
    read_spef $::env(PATHS_SPEF)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# PTT hit: the S2 hit register of each pipe. L1 hit: the S4 registers that
# take the served term.
set groups {
    ptt_hit {s2_ptt_hit}
    l1_hit  {rsp_hit ev_l1_hit ev_miss rsp_replay m_valid s4_refill rsp_ppn rsp_attr}
}

# With PATHS_FLOOR set, a slack below it fails the run.
set floor [expr {[info exists ::env(PATHS_FLOOR)] ? $::env(PATHS_FLOOR) : ""}]
set below 0

set channel [open $::env(PATHS_REPORT) w]
puts $channel "wires $wires"
foreach pipe {u_pipe0 u_pipe1} {
    foreach {group registers} $groups {
        set pins {}
        foreach register $registers {
            foreach cell [get_cells -quiet "$pipe.$register*"] {
                lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
            }
        }
        if {![llength $pins]} {
            puts $channel "$pipe $group no registers"
            if {$floor ne ""} { incr below }
            continue
        }
        set path [find_timing_paths -path_delay max -corner slow -to $pins]
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        puts $channel [format "%-8s %-8s slack %8.1f ps  at %s" $pipe $group $slack $end]
        if {$floor ne "" && $slack < $floor} { incr below }
    }
}
if {$floor ne ""} {
    puts $channel [format "floor %.1f ps: %d of 4 groups below" $floor $below]
}
close $channel

set channel [open $::env(PATHS_REPORT)]
puts [read $channel]
close $channel
if {$below} {
    error "$below groups below the floor of $floor ps"
}
