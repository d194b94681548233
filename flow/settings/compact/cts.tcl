# ----------------------------------------------------------------
# cts.tcl
# Clock tree settings of the compact derivative
# ----------------------------------------------------------------

# The derivative's registers stand closer together, so clusters of the
# block's 50 um span filled to their count with few buffers and long leaf
# nets: 174 buffers and 284 ps of insertion, with 595 functional hold
# cells. A 35 um span gave 213 buffers, 267 ps and 216 hold cells.
set cts_sink_cluster_diam    35
