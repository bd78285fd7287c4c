# =============================================================================
# prml_adapt_func.sdc : functional mode of the 140 MHz grade
# =============================================================================

source [file join [file dirname [info script]] prml_adapt_grade.sdc]
source [file join [file dirname [info script]] prml_adapt_func_mode.sdc]
