# ----------------------------------------------------------------------------
# parsley_dtlb_func.sdc   Functional mode, 850 MHz grade
# ----------------------------------------------------------------------------

# Times in ps.
set core_period    1176
set crossing_bound 1176

source [file join [file dirname [info script]] parsley_dtlb_func_body.sdc]
