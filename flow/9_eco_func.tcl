# ----------------------------------------------------------------
# 9_eco_func.tcl
# Routed repair under the layout constraints
# ----------------------------------------------------------------

set eco_from   9_detail_route
set eco_stage  9_eco_func
set eco_sdc    $::env(SDC_FILE)
set eco_checks {setup hold design}
source $::env(FLOW_DIR)/eco.tcl
