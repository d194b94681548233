# ----------------------------------------------------------------
# eco_shift.tcl
# Routed hold repair of the ECO under scan shift
# ----------------------------------------------------------------

set eco_from   eco_func
set eco_stage  eco_shift
set eco_sdc    $::env(SHIFT_SDC)
set eco_checks {hold design}
source $::env(FLOW_DIR)/eco.tcl
