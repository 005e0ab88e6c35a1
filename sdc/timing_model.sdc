# ==============================================================================
# timing_model.sdc
# Port clocks and mode case analysis for the Liberty views
# ==============================================================================

# The caller names the mode in ::mannar_dif_model_mode (cellular or general).
# The port clocks and the case analysis come from the mode constraints' own
# files. The sample clock then reaches the core registers and the clk_fwd port
# through the clock switch and the tree, with no generated clock in between.
#
# The tool sets port delays, port loads and derates aside while it writes a
# view, and a driving cell on a clock port would add its delay to every arc, so
# the file holds none of them.

if {![info exists ::mannar_dif_model_mode] || $::mannar_dif_model_mode ni {cellular general}} {
    error "timing_model.sdc: set ::mannar_dif_model_mode to cellular or general"
}

set sdc_dir [file dirname [file normalize [info script]]]

set mode timing_model
source $sdc_dir/mannar_dif.clocks.tcl

set mode $::mannar_dif_model_mode
source $sdc_dir/mannar_dif.case.tcl

set_propagated_clock [all_clocks]
