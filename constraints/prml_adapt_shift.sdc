# =============================================================================
# prml_adapt_shift.sdc : scan shift mode of the 140 MHz grade
# =============================================================================

source [file join [file dirname [info script]] prml_adapt_grade.sdc]
source [file join [file dirname [info script]] prml_adapt_shift_mode.sdc]
