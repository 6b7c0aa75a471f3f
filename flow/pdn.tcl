# ----------------------------------------------------------------------------
# pdn.tcl   Power grid of parsley_dtlb
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 and M2 follow the rows, M5 and M6 straps cross the whole core and the
# macros, and an M8 and M9 mesh feeds them. M7 carries only the vias of the
# stacks from M5 to M8, so its tracks stay free for signals. The block's
# supply pins are the M9 straps, where the parent grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing, so the
# stacks from M5 to M8 and from M8 to M9 get wider cut pitches. The M5 to M8
# stack is held to four rows of cuts, because its landing on M6 under a
# 1.6 um M8 strap is otherwise taller than the 0.64 um that M6 allows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Every macro has its supply pins as M4 bars across its width, reached by
# the M5 straps of the core grid that pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54} -default
add_pdn_connect -grid macros -layers {M4 M5}
