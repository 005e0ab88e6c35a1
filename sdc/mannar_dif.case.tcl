# ==============================================================================
# mannar_dif.case.tcl
# Case analysis of each mode of mannar_dif
# ==============================================================================

# The mode file, or timing_model.sdc, sets mode before it sources this file.
# The flow leaves test_mode and scan_en free and sources nothing here.

switch -- $mode {
    cellular { lassign {a b} open_gate closed_gate }
    general  { lassign {b a} open_gate closed_gate }
    shift    { lassign {{} {}} open_gate closed_gate }
    default  { error "mannar_dif SDC: no case analysis for mode $mode" }
}

# ------------------------------------------------------------------------------
# Functional modes
# ------------------------------------------------------------------------------
if {$mode ne "shift"} {
    # Functional operation: the test multiplexers pass the functional clocks
    # and the scan flops take their D inputs.
    set_case_analysis 0 [mannar_dif_ports test_mode]
    set_case_analysis 0 [mannar_dif_ports scan_en]

    # The switch holds the mode's gate open and the other closed, so only the
    # mode's sample clock reaches clk_core.
    set_case_analysis 1 [mannar_dif_pin u_clock_switch/u_gate_$open_gate/u_cell/GATE]
    set_case_analysis 0 [mannar_dif_pin u_clock_switch/u_gate_$closed_gate/u_cell/GATE]

    # The timer passes no constant through the gate's latch, so the closed
    # gate's output is held low too.
    set_case_analysis 0 [mannar_dif_pin u_clock_switch/u_gate_$closed_gate/u_cell/GCLK]
}

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
if {$mode eq "shift"} {
    # Scan shift: both test multiplexers pass scan_clk and every scan flop
    # takes its scan input.
    set_case_analysis 1 [mannar_dif_ports test_mode]
    set_case_analysis 1 [mannar_dif_ports scan_en]

    # The reset pins drive the registers directly in test mode and are held
    # inactive while the chains shift.
    set_case_analysis 1 [mannar_dif_ports rst_core_n]
    set_case_analysis 1 [mannar_dif_ports rst_ctrl_n]
}
