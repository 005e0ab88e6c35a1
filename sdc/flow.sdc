# ==============================================================================
# flow.sdc
# Flow constraints with test_mode and scan_en free
# ==============================================================================

# Synthesis, placement, the tree and repair see every source through the
# multiplexers. clk_a sets the core period, the tightest of the three, with the
# larger of the setup uncertainties.
set mode              flow
set core_source       clk_a
set setup_uncertainty 0.300

set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/mannar_dif.clocks.tcl
source $sdc_dir/mannar_dif.ports.tcl

# ------------------------------------------------------------------------------
# Transition limit of the flow
# ------------------------------------------------------------------------------
# The kit allows 2.5 ns. A size-1 gate on a route round an SRAM then takes
# 1.4 ns at the slow corner, and sign-off's scaled extraction made such a path
# miss by 0.11 ns that the flow met by 0.31 (run 010). Repair therefore works
# to 1.0 ns.
set_max_transition 1.0 [current_design]
