# ----------------------------------------------------------------------------
# parsley_dtlb_shift.sdc   Scan shift mode, 850 MHz grade
# ----------------------------------------------------------------------------

# Times in ps.
set crossing_bound 1176

source [file join [file dirname [info script]] parsley_dtlb_shift_body.sdc]
