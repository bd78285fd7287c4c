# =============================================================================
# prml_adapt_150_shift.sdc : scan shift mode of the 150 MHz grade
# =============================================================================

source [file join [file dirname [info script]] prml_adapt_150_grade.sdc]
source [file join [file dirname [info script]] prml_adapt_shift_mode.sdc]
