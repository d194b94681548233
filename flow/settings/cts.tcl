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
set sram_clock_lead          50.0
set sram_lead_tolerance       5.0
set sram_lead_routed_limit   10.0
set sram_clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_buffer_inset        6.0
set sram_first_stage_offset  8.0
# The kit's ICGx4 and ICGx5 take about 55 ps into a 25 fF macro clock pin
# at SS, against about 140 ps for an ICGx1.
set sram_clock_gates         {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_branch_limit       5.0

# ----------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------
# Each port sees a BUFx4 driver or a 10 fF load, which a BUFx2 meets
# with room to spare. RVT keeps the leakage of 370 cells low.
set port_buffer_cell         BUFx2_ASAP7_75t_R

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
# Each stage repairs against the slack that its own wire estimate may
# lose once the block is routed and extracted, against what the router's
# extraction reads apart from the sign-off's, and for the aims at sign-off.
# The specification derives the values.
set setup_margin_place       12.0
set setup_margin_global       4.0
set setup_margin_routed       3.0
set hold_margin_place        12.0
set hold_margin_global       13.0
set hold_margin_routed        6.0
