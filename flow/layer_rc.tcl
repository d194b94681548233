# ----------------------------------------------------------------
# layer_rc.tcl
# Wire resistance and capacitance for estimates
# ----------------------------------------------------------------

# Kit correlation for M1 to M7
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# The kit's clock estimate (51 ohm/um) is far above M5, where the tree
# is routed.
set_wire_rc -clock -layer M5
