# ==============================================================================
# shift.sdc
# Scan shift mode: scan_clk at 25 MHz runs every chain
# ==============================================================================

set mode              shift
set core_source       scan_clk
set setup_uncertainty 0.300

set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/mannar_dif.clocks.tcl
source $sdc_dir/mannar_dif.case.tcl
source $sdc_dir/mannar_dif.ports.tcl
