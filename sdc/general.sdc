# ==============================================================================
# general.sdc
# General mode: clk_b at 100 MHz runs the core
# ==============================================================================

set mode              general
set core_source       clk_b
set setup_uncertainty 0.300

set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/mannar_dif.clocks.tcl
source $sdc_dir/mannar_dif.case.tcl
source $sdc_dir/mannar_dif.ports.tcl
