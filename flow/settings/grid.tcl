# ----------------------------------------------------------------
# grid.tcl
# Taps and power grid straps
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Taps
# ----------------------------------------------------------------
set tap_distance           25.0
set tap_halo               2.16

# ----------------------------------------------------------------
# Straps          layer  width  spacing  pitch  offset
# ----------------------------------------------------------------
set strap_rails    {M1 0.018}
set strap_m5       {M5 0.120  0.072  10.80  1.200}
set strap_m6       {M6 0.288  0.096  10.80  1.200}
set strap_m7       {M7 0.544  0.192  10.80  3.240}
set strap_m8       {M8 1.600  1.100   5.40  1.200}
set strap_m9       {M9 1.600  1.600  10.80  6.480}

# ----------------------------------------------------------------
# Macro straps    layer  width  spacing  pitch  offset
# ----------------------------------------------------------------
# Each SRAM draws several milliamperes through its own M4 pins. The
# register files, densest in current, get M6 and M7 straps of their own.
set dense_macro_masters {fakeregfile_128x64}
set strap_macro_m5 {M5 0.120  0.072   1.08  0.540}
set strap_macro_m6 {M6 0.288  0.096   4.32  1.080}
set strap_macro_m7 {M7 0.544  0.192   4.32  1.080}
set supply_pin_layer       M9

# ----------------------------------------------------------------
# Via arrays
# ----------------------------------------------------------------
# pdngen's default arrays break the cut spacing above M6, so these
# pairs get an explicit cut pitch.
set cut_pitch_m6_m7        0.078
set cut_pitch_m8_m9        0.114
