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
# supply pins are the M9 straps, where the parent grid lands. The mesh is at
# 10.8 um, so that no M5 strap runs more than 5.4 um to a stack; at 21.6 um
# that run was most of the drop at the register files.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing, so the
# stacks from M5 to M8 and from M8 to M9 get wider cut pitches. The M5 to M8
# stack of the core grid is held to two rows of cuts. Its landing on M6
# takes M6 tracks, and over the macros M6 is the only horizontal layer left
# for signals; with four rows the band overflowed at the 256x32's edge.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Each PTT register file draws about 6.7 mA through an 8.36 um width, which
# the core straps reach with one or two M5 straps a net. Its own M5 straps
# every 1.08 um take the current from all 18 M4 bars of each net straight up
# to M6 and to the M8 mesh. Their stacks keep four rows of cuts, which
# that current needs.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4

# The 256x128 stands across the band, so the band's east-west wires cross
# it on M6, the only horizontal layer above it. Its own grid keeps one M6
# strap pair in four, enough for its 3.6 mA.
define_pdn_grid -name state -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid state -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid state -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 0.513
add_pdn_connect -grid state -layers {M4 M5}
add_pdn_connect -grid state -layers {M5 M6}
add_pdn_connect -grid state -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2

# The other macros draw 3.5 mA or less each, which the M5 straps of the core
# grid that pass over their M4 bars carry.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54} -default
add_pdn_connect -grid macros -layers {M4 M5}
