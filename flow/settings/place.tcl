# ----------------------------------------------------------------
# place.tcl
# Scan insertion and placement
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
set scan_chain_count       8
set scan_length_spread     0.05
set scan_enable_port       scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out
set scan_lockup_latch      DLLx1_ASAP7_75t_R
set scan_output_inverter   INVx1_ASAP7_75t_R
set scan_launch_first      pclk
set scan_async_ports       {rst_n presetn}
set scan_flop_twins        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_sync_first_stage  *_sync.stage1_q*

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
set place_density          0.62
set place_pad_left         0
set place_pad_right        0
set corner_channel_density 0.5

# ----------------------------------------------------------------
# Revision
# ----------------------------------------------------------------
# Tie cells of the four revision bits of ID, kept through tie repair
set revision_tie_pattern   *u_revision*.u_cell
set revision_tie_count     4
