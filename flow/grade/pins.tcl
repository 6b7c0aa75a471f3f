# ----------------------------------------------------------------------------
# pins.tcl   Signal pins fixed at the released base's places
# ----------------------------------------------------------------------------

# The grade replaces the base in the core floorplan, so every signal pin
# takes the layer, place and shape that it has in the base's routed DEF, and
# is fixed there before placement.
set channel [open $::env(GRADE_PINS_DEF)]
set text [read $channel]
close $channel

if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units]} {
    utl::error FLW 70 "$::env(GRADE_PINS_DEF) gives no distance units"
}
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
    utl::error FLW 71 "$::env(GRADE_PINS_DEF) has no PINS section"
}

# Each shape is copied in database units, because place_pin takes a centre
# and rounds shapes of an odd width, which moved 408 pins by 1 nm.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
set placed 0
foreach entry [split [string map {"\n" " "} $section] ";"] {
    if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} continue
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x1 y1 x2 y2]} {
        utl::error FLW 72 "pin $name has no single layer shape"
    }
    if {![regexp {\+ (FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $entry -> status x y orient] || $orient ne "N"} {
        utl::error FLW 73 "pin $name is not placed in orientation N"
    }
    set name [string map {\\ ""} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 75 "pin $name of the released base is no port of the grade"
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
        [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $bpin setPlacementStatus FIRM
    incr placed
}

set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
}
if {$placed != $ports} {
    utl::error FLW 76 "$placed pins of the released base for $ports signal ports"
}
utl::info FLW 74 "$placed signal pins fixed at the released places"
