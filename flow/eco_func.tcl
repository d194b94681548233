# ----------------------------------------------------------------
# eco_func.tcl
# Routed repair of the ECO under the layout constraints
# ----------------------------------------------------------------

set eco_from   eco_edit
set eco_stage  eco_func
set eco_sdc    $::env(SDC_FILE)
set eco_checks {setup hold design}
source $::env(FLOW_DIR)/eco.tcl
