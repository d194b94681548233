# ----------------------------------------------------------------
# 9_eco_shift.tcl
# Routed hold repair under the scan shift constraints
# ----------------------------------------------------------------

set eco_from   9_eco_func
set eco_stage  9_eco_shift
set eco_sdc    $::env(SHIFT_SDC)
set eco_checks {hold design}
source $::env(FLOW_DIR)/eco.tcl
