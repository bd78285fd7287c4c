# =============================================================================
# prml_adapt_150_func.sdc : functional mode of the 150 MHz grade
# =============================================================================

source [file join [file dirname [info script]] prml_adapt_150_grade.sdc]
source [file join [file dirname [info script]] prml_adapt_func_mode.sdc]
