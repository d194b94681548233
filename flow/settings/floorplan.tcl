# ----------------------------------------------------------------
# floorplan.tcl
# Outline rules, macro groups, keep-outs and pin sides
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# L outline
# ----------------------------------------------------------------
set aspect_ratio           1.3
set notch_width_fraction   0.40
set notch_height_fraction  0.35
set target_utilization     0.52
set utilization_tolerance  0.08
set snap_x                 0.432
set snap_y                 2.160

# ----------------------------------------------------------------
# Macro groups (instance patterns on master name)
# ----------------------------------------------------------------
set macro_group_histogram  {fakeregfile_128x64 *u_histogram*}
set macro_group_candidate  {fakeram_256x64     *u_candidate*}
set macro_group_proposal   {fakeram_256x64     *u_proposal*}
set macro_group_kept_box   {fakeram7_64x256    *u_nms*box*}
set macro_group_kept_area  {fakeram7_64x256    *u_nms*area*}
set macro_orientations     {R0 MY}

# ----------------------------------------------------------------
# Macro spacing
# ----------------------------------------------------------------
# A row strip beside a macro is either absent or at least this tall,
# because tapcell leaves shorter strips without taps.
set min_row_strip          14.04
set macro_halo             2.0
set histogram_gap          19.98
# Preferred centre of the histogram pair as a share of the width. The
# pair moves west where the candidate and proposal columns need the room.
set histogram_centre       0.46
set candidate_gap          15.12
set histogram_lift         19.98
set lane_column_width      30.24
# Preferred reach of the corner channel from the notch corner. A shorter
# arm under the notch gets one row strip.
set corner_channel         21.6

# ----------------------------------------------------------------
# Macro pin access
# ----------------------------------------------------------------
# The first M4 pin of a macro lies 0.048 um from its edge, too close to
# an abutting macro's obstruction, so stacked macros stand apart. The
# gap lies inside the halo and holds no row.
set macro_stack_gap        0.240
set macro_pin_track_offset 0.016
set notch_pin_inset        0.096

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
set pin_side_anchor        south
set pin_side_proposal      notch
set pin_side_apb           west
set pin_side_test          west
set pin_side_clock         south
set pin_pitch_tracks       4
set pin_length             0.240
set pins_anchor            {anc_*}
set pins_proposal          {prop_*}
set pins_apb               {apb_* irq pclk presetn rst_n}
set pins_test              {scan_en test_mode scan_in* scan_out*}
set pins_clock             {clk}

# Spans are derived from the outline and the macro slots. The anchor
# group's length is centred on the histogram pair, with its handshake pins
# and the clock in the middle. Span ends are rounded to pin_span_step.
set pin_length_anchor      58.0
set pin_edge_margin        2.0
set pin_span_step          0.1
set pins_middle_anchor     {anc_tvalid anc_tready anc_tkeep* anc_tlast anc_tuser*}
set strap_pin_clearance    0.120
