# ----------------------------------------------------------------
# synth.tcl
# Synthesis of zouk_rpn on the approved library
# ----------------------------------------------------------------

# Settings come from tools.mk through the environment.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

proc read_list {path} {
    set handle [open $path]
    set words [regexp -all -inline {\S+} [read $handle]]
    close $handle
    return $words
}

set top       [setting SYNTH_TOP]
set out_dir   [setting SYNTH_OUT]
set netlist   [setting SYNTH_NETLIST]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS]

# ----------------------------------------------------------------
# Library
# ----------------------------------------------------------------

# Standard cells first, because the first file sets the time unit (ps).
foreach path [concat [read_list [setting SYNTH_LIB_LIST]] [read_list [setting SYNTH_MACRO_LIB_LIST]]] {
    read_liberty $path
}
read_lef [read_list [setting SYNTH_LEF_LIST]]
set_dont_use -quiet [read_list [setting SYNTH_DONT_USE_LIST]]

set tag [setting SYNTH_PRIMARY_TAG]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$tag H] -low [list TIELOx1_ASAP7_75t_$tag L]

# ----------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------

# Every register of the RTL stays under its own name and polarity, so that the
# sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Instantiated clock_gate cells stay. Inferred gates need their SE pin joined
# to scan_en by the scan step.
if {[setting SYNTH_CLOCK_GATING]} {
    set_clock_gating -cells [list ICGx1_ASAP7_75t_$tag] -min_bits 8
}

# ----------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------

read_rtl -top $top [read_list [setting SYNTH_RTL_LIST]]
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# ----------------------------------------------------------------
# Metal-only change points
# ----------------------------------------------------------------

# The revision tie cells are kept apart from the tool's own ties, and their
# nets are kept out of constant folding, so that a metal-only change can move
# a revision bit to a tie cell of the other value. The register file's read
# selects are kept by their attribute in the RTL.
set revision_cells [get_cells u_registers.u_revision*.u_cell]
set revision_nets  [get_nets u_registers.revision*]
if {[llength $revision_cells] != 4 || [llength $revision_nets] != 4} {
    error "synth.tcl: expected 4 revision tie cells and nets, found [llength $revision_cells] and [llength $revision_nets]"
}
set_dont_touch $revision_cells
set_dont_touch $revision_nets

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

synthesize -effort [setting SYNTH_EFFORT] -stages $out_dir/stages

# ----------------------------------------------------------------
# Results
# ----------------------------------------------------------------

write_netlist $netlist
report_results           > $out_dir/results.rpt
report_cell_usage -flat  > $out_dir/cell_usage.rpt
report_estimate          > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check        > $out_dir/self_check.rpt
write_register_record $out_dir/registers.txt
