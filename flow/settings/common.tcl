# ----------------------------------------------------------------
# common.tcl
# Libraries, corners and layers shared by every stage
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Run
# ----------------------------------------------------------------
set design_top           zouk_rpn
set thread_count         8

# ----------------------------------------------------------------
# Libraries (file lists of the approved set)
# ----------------------------------------------------------------
set lef_list             lef.txt
set slow_lib_list        liberty_ss.txt
set fast_lib_list        liberty_ff.txt
set macro_lib_list       macro_liberty.txt
set macro_masters        {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}
set site_name            asap7sc7p5t

# ----------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------
set tap_cell             TAPCELL_ASAP7_75t_R
set tie_high_cell        {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell         {TIELOx1_ASAP7_75t_R L}
set hold_buffer_cell     BUFx2_ASAP7_75t_R
# Fill follows the threshold voltage of its neighbours, so every flavour
# is listed.
set fill_cells           {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# The approved library already leaves out the withdrawn cells. Listing
# them again keeps a stray kit file from bringing them back. DFFHQx4 and
# the falling-edge flops have no SDFH twin.
set dont_use_cells       {*xp33* FAx1* HAxp5* MAJIxp5* MAJx* *332* *333* DFFHQx4* DFFLQ*}

# Sequential SLVT cells are barred; combinational SLVT stays allowed.
set dont_use_seq_slvt    {DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL}

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------
set signal_layers        M2-M7
set clock_layers         M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set grid_top_layer       M9
