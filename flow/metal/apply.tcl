# ----------------------------------------------------------------------------
# apply.tcl   Metal edits on the routed ECO revision
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(METAL_START)

set block [ord::get_db_block]

proc plain {name} { string map {\\ ""} $name }

array set instance_of {}
array set net_of {}
foreach inst [$block getInsts] { set instance_of([plain [$inst getName]]) $inst }
foreach net [$block getNets] { set net_of([plain [$net getName]]) $net }

set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net whose pins change loses its wires and is routed again; so does
# every new net.
set touched {}
set channel [open $::env(METAL_EDITS)]
while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    switch [lindex $words 0] {
        net {
            set name [lindex $words 1]
            set net_of($name) [odb::dbNet_create $block $name]
            dict set touched $name 1
        }
        connect {
            lassign [lrange $words 1 end] name pin net_name
            if {![info exists instance_of($name)]} { utl::error FLW 100 "no instance $name" }
            if {![info exists net_of($net_name)]} { utl::error FLW 101 "no net $net_name" }
            set term [$instance_of($name) findITerm $pin]
            set old  [$term getNet]
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
                dict set touched [plain [$old getName]] 1
                $term disconnect
            }
            $net_of($net_name) setDoNotTouch 0
            $term connect $net_of($net_name)
            dict set touched $net_name 1
        }
        default {
            utl::error FLW 102 "edit not understood: $line"
        }
    }
}
close $channel

# the spare tie nets keep their guard
foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_low$} [$net getName]]} { $net setDoNotTouch 1 }
}

# no cell may have changed
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $masters_before [$inst getName]] || [dict get $masters_before [$inst getName]] ne $now} {
        utl::error FLW 103 "cell [$inst getName] changed"
    }
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

set list [open $::env(METAL_NETS) w]
foreach name [lsort [dict keys $touched]] {
    set net $net_of($name)
    if {[$net getSigType] eq "CLOCK"} { utl::error FLW 104 "the edits touch clock net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $list [$net getName]
}
close $list
utl::info FLW 105 "[dict size $touched] nets to route"

write_db $::env(METAL_EDITED_DB)
write_def $::env(METAL_EDITED_DEF)
