# ----------------------------------------------------------------------------
# paths.tcl   Setup and hold of the paths the metal change touches
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# spare flops by the register that each became
set register_of {}
set channel [open $::env(PATHS_NAMES)]
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
    lassign $line spare register
    dict set register_of $spare $register
}
close $channel
set spare_of {}
dict for {spare register} $register_of {
    dict set spare_of [lindex [split $register $] 0] $spare
}
set bypass [dict get $spare_of u_apb.u_regs.ctrl_ptt_store_bypass]

# endpoints, each with the start that matters where there is one
set checks [list \
    "APB write into CTRL bit 4"   ""       "$bypass/D" \
    "CTRL bit 4 read-back"        ""       "u_apb.u_regs.ack_rdata\[4\]*/D" \
    "ID bit 0"                    ""       "u_apb.u_regs.ack_rdata\[0\]*/D" \
    "ID bit 1"                    ""       "u_apb.u_regs.ack_rdata\[1\]*/D" \
]
foreach pipe {0 1} {
    set stage [dict get $spare_of u_pipe$pipe.s2_bypassed]
    lappend checks \
        "pipe $pipe bit 4 to S2 bypass"  $bypass  "$stage/D" \
        "pipe $pipe bit 4 to PTT hit"    $bypass  "u_pipe$pipe.s2_ptt_hit*/D" \
        "pipe $pipe PTT hit"             ""       "u_pipe$pipe.s2_ptt_hit*/D" \
        "pipe $pipe S2 bypass to refill" $stage   "u_pipe$pipe.s4_refill*/D" \
        "pipe $pipe refill"              ""       "u_pipe$pipe.s4_refill*/D"
}

set channel [open $::env(PATHS_REPORT) w]
puts $channel [format "%-32s %12s %12s" "path" "setup SS ps" "hold FF ps"]
foreach {label start end} $checks {
    set pins [get_pins -quiet $end]
    if {![llength $pins]} { utl::error FLW 110 "no pin matches $end" }
    set options [list -to $pins]
    if {$start ne ""} { lappend options -from [get_cells $start] }
    set setup [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack {*}$options] 0]
    set hold  [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack {*}$options] 0]
    if {$setup eq "" || $hold eq ""} { utl::error FLW 111 "no timed path for $label" }
    puts $channel [format "%-32s %12.1f %12.1f" $label [get_property $setup slack] [get_property $hold slack]]
}
close $channel

set channel [open $::env(PATHS_REPORT)]
puts [read $channel]
close $channel
