# ----------------------------------------------------------------------------
# parsley_dtlb_1ghz_func.sdc   Functional mode, 1.0 GHz grade
# ----------------------------------------------------------------------------

# Times in ps.
set core_period    1000
set crossing_bound 1000

source [file join [file dirname [info script]] parsley_dtlb_func_body.sdc]
