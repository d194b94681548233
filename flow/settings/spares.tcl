# ----------------------------------------------------------------
# spares.tcl
# Spare cell clusters for metal-only changes
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Grid (um)
# ----------------------------------------------------------------
# A cluster sits near the middle of each square, so no point of the
# square lies more than one pitch away along the wires.
set spare_pitch            18.0
set spare_fine_pitch        9.0
set spare_row_share         0.10
set spare_edge_margin       1.5

# Squares of the coarse pitch where the control units hold at least
# spare_control_share of the placed cells, and spare_control_cells, get
# the fine pitch. The IoU lanes are arithmetic and stay coarse.
set spare_control_units    {u_registers u_apb u_nms u_proposal u_proposal_slice u_clk_reset u_pclk_reset}
set spare_control_exclude  {u_nms.u_lane*}
set spare_control_share     0.25
set spare_control_cells    30

# ----------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------
set spare_prefix           spare
set spare_flavour          _ASAP7_75t_L
set spare_kinds            {INVx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 BUFx4 HB1xp67 HB4xp67 SDFHx1 TIEHIx1 TIELOx1}
set spare_counts           {3     2       2      2       1       1      1     1       1       1      1       1}
set spare_clock_gate       ICGx1
set spare_tied_high        {INVx2 NAND2x1 AOI22x1}
set spare_tie_high         TIEHIx1
set spare_tie_low          TIELOx1
