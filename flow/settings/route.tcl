# ----------------------------------------------------------------
# route.tcl
# Global and detailed routing, antennas and fill
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------
set route_adjustment       0.25
set route_adjustment_m2    0.45

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------
set route_iterations       64
set antenna_iterations     5
set antenna_ratio_margin   30

# ----------------------------------------------------------------
# Finish
# ----------------------------------------------------------------
# Extraction rules of the platform, for the final slack and the SPEF
set extraction_rules       rcx_patterns.rules
