# ----------------------------------------------------------------------------
# pre_detail_place.tcl   Density screens taken out before legalization
# ----------------------------------------------------------------------------

# The screens over the channels and beside the PTT macros only steer global
# placement. The legalizer takes any blockage as a keep-out, which would
# push the channel logic out and fail on the taps and end caps under the
# screens, and a soft screen with a density cannot be written to DEF, so
# the screens are removed once global placement is done.
set screens 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr screens
    }
}
utl::info FLW 40 "$screens density screens removed after global placement"
