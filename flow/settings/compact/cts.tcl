# ----------------------------------------------------------------
# cts.tcl
# Clock tree settings of the compact derivative
# ----------------------------------------------------------------

# The derivative's registers stand closer together, so clusters of the
# block's 50 um span filled to their count with few buffers and long leaf
# nets: 174 buffers and 284 ps of insertion, with 595 functional hold
# cells. A 35 um span gave 213 buffers, 267 ps and 216 hold cells.
set cts_sink_cluster_diam    35

# The derivative's SRAM chains moved up to 8 ps from their estimate once
# routed, and two candidate bank chains chosen 3.4 ps from the lead ended
# 11.1 ps over it. A tolerance of 1.5 ps keeps the routed leads within
# 44.7 to 53.9 ps.
set sram_lead_tolerance      1.5
