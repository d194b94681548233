# ----------------------------------------------------------------
# cts.tcl
# Clock tree, scan enable tree and timing repair
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# LVT buffers keep the insertion delay, and with it the derated part of
# the clock paths, short. The wire estimate for clocks is M5 (layer_rc.tcl).
set cts_buffers              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer          BUFx12_ASAP7_75t_L
set cts_max_skew             30
set cts_sink_cluster_size    20
set cts_sink_cluster_diam    50
set macro_clock_pins         {clk rclk wclk}

# ----------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------
set scan_enable_buffer       BUFx4_ASAP7_75t_R
set scan_enable_inverter     INVx4_ASAP7_75t_R
set scan_enable_root_buffer  BUFx12_ASAP7_75t_R
set scan_enable_fanout       24

# ----------------------------------------------------------------
# Repair margins (ps)
# ----------------------------------------------------------------
# Hold keeps 20 ps in hand for the routed wires and for timing the block
# flat inside its parent.
set setup_slack_margin       10.0
set hold_slack_margin        20.0
