# ==============================================================================
# timing_model.sdc
# Port clocks and mode case analysis for the Liberty views
# ==============================================================================

# write_timing_model makes arcs only against clocks on input ports, so this file
# creates neither clk_core nor clk_fwd. The sample clock then reaches the core
# registers and the clk_fwd port through the clock switch and the tree. The
# caller names the mode in ::mannar_dif_model_mode (cellular or general).
#
# The tool sets port delays, port loads and derates aside while it writes a
# view, and a driving cell on a clock port would add its delay to every arc, so
# the file holds none of them.

if {![info exists ::mannar_dif_model_mode]} {
    error "timing_model.sdc: set ::mannar_dif_model_mode to cellular or general"
}

# ------------------------------------------------------------------------------
# Object lookup
# ------------------------------------------------------------------------------
# The routed database is flat with dots, a hierarchical netlist keeps slashes.
proc mannar_dif_model_pin {path} {
    set flat "[string map {/ .} [file dirname $path]]/[file tail $path]"
    set pins [get_pins -quiet [lsort -unique [list $path $flat]]]
    if {[llength $pins] != 1} {
        error "timing_model.sdc: $path matches [llength $pins] pins, not one"
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Port clocks
# ------------------------------------------------------------------------------
create_clock -name clk_a    -period  8.138 [get_ports clk_a]
create_clock -name clk_b    -period 10.000 [get_ports clk_b]
create_clock -name clk_ctrl -period 16.276 [get_ports clk_ctrl]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Case analysis of the mode
# ------------------------------------------------------------------------------
# The same constants as cellular.sdc and general.sdc: functional clocks at the
# test multiplexers, D inputs at the scan flops, one gate of the switch open.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

#                      gate A  gate B  closed
switch -- $::mannar_dif_model_mode {
    cellular { lassign {1       0       u_gate_b} gate_a gate_b closed_gate }
    general  { lassign {0       1       u_gate_a} gate_a gate_b closed_gate }
    default  { error "timing_model.sdc: no mode $::mannar_dif_model_mode" }
}
set_case_analysis $gate_a [mannar_dif_model_pin u_clock_switch/u_gate_a/u_cell/GATE]
set_case_analysis $gate_b [mannar_dif_model_pin u_clock_switch/u_gate_b/u_cell/GATE]

# The timer passes no constant through the gate's latch, so the closed gate's
# output is held low too.
set_case_analysis 0 [mannar_dif_model_pin u_clock_switch/$closed_gate/u_cell/GCLK]
