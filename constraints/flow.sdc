# ----------------------------------------------------------------
# flow.sdc
# Layout constraints with the scan enable left free
# ----------------------------------------------------------------

# The layout flow times func with scan_en free, so that repair also sees the
# scan shift paths. Sign-off reads func.sdc and shift.sdc with their case analysis.
set ::zouk_scan_free 1
source [file join [file dirname [info script]] func.sdc]
