# ----------------------------------------------------------------
# timer.tcl
# Router timer settings that match the sign-off timer
# ----------------------------------------------------------------

# Inputs of one gate that share a net are timed one by one, as the
# sign-off timer does. Timed as switching together, they made the timing
# models ask 23 ps more hold at anc_tvalid than flat timing, and made
# some setup paths up to 24 ps later than at sign-off.
set_joint_inputs 0
