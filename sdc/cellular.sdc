# ==============================================================================
# cellular.sdc
# Cellular mode: clk_a at 122.88 MHz runs the core
# ==============================================================================

set mode              cellular
set core_source       clk_a
set setup_uncertainty 0.250

set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/mannar_dif.clocks.tcl
source $sdc_dir/mannar_dif.case.tcl
source $sdc_dir/mannar_dif.ports.tcl
