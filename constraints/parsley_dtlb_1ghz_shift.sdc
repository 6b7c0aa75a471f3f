# ----------------------------------------------------------------------------
# parsley_dtlb_1ghz_shift.sdc   Scan shift mode, 1.0 GHz grade
# ----------------------------------------------------------------------------

# Times in ps.
set crossing_bound 1000

source [file join [file dirname [info script]] parsley_dtlb_shift_body.sdc]
