# ==============================================================================
# mannar_dif.clocks.tcl
# Clocks, generated clocks and crossings of mannar_dif
# ==============================================================================

# The mode file sets these before it sources this file:
#   mode               cellular, general, shift, flow or timing_model
#   core_source        the port clock that reaches clk_core
#   setup_uncertainty  in ns

# ------------------------------------------------------------------------------
# Object lookup
# ------------------------------------------------------------------------------
# Synthesis flattens the hierarchy with dots, while a hierarchical netlist keeps
# slashes, so a fixed pin is looked up in both spellings. A name that matches
# nothing stops the reading, because a constraint on nothing would pass silently.
proc mannar_dif_pin {path} {
    set flat "[string map {/ .} [file dirname $path]]/[file tail $path]"
    set pins [get_pins -quiet [lsort -unique [list $path $flat]]]
    if {[llength $pins] != 1} {
        error "mannar_dif SDC: $path matches [llength $pins] pins, not one"
    }
    return $pins
}

proc mannar_dif_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            error "mannar_dif SDC: no port matches $pattern"
        }
        lappend ports {*}$found
    }
    return $ports
}

# ------------------------------------------------------------------------------
# Port clocks
# ------------------------------------------------------------------------------
create_clock -name clk_a    -period  8.138 [mannar_dif_ports clk_a]
create_clock -name clk_b    -period 10.000 [mannar_dif_ports clk_b]
create_clock -name clk_ctrl -period 16.276 [mannar_dif_ports clk_ctrl]
create_clock -name scan_clk -period 40.000 [mannar_dif_ports scan_clk]

# The Liberty views take only the port clocks, because write_timing_model makes
# arcs against clocks on input ports alone.
if {$mode eq "timing_model"} {
    return
}

# ------------------------------------------------------------------------------
# Core and forwarded clocks
# ------------------------------------------------------------------------------
set core_pin [mannar_dif_pin u_clock_switch/u_core_nand/Y]
set fwd_port [mannar_dif_ports clk_fwd]

# clk_core is the last stage of the test multiplexer. It carries the mode's
# source through the clock gates and NAND stages without division.
create_generated_clock -name clk_core -combinational \
    -source [get_ports $core_source] -master_clock $core_source $core_pin

# The port clocks would otherwise pass the multiplexer too and time every core
# register a second time under their own names. They stop at the loads of the
# multiplexer output, which keeps their paths up to clk_core's source.
set core_loads [get_pins -of_objects [get_nets -of_objects $core_pin] -filter "direction == input"]
set_sense -type clock -stop_propagation -clocks [get_clocks -quiet {clk_a clk_b scan_clk}] $core_loads

# clk_fwd leaves the east edge beside the output registers, and the east
# neighbor captures vid_* with it, so the east budgets count from this port.
create_generated_clock -name clk_fwd -combinational \
    -source $core_pin -master_clock clk_core $fwd_port

# The flow times all three sources through the multiplexer once the tree exists,
# so that hold repair sees each of them. They are created only then, because
# two generated clocks on one pin stop the tree builder.
set flow_sources {}
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set flow_sources {clk_b clk_core_b scan_clk clk_core_scan}
    foreach {source name} $flow_sources {
        create_generated_clock -name $name -add -combinational \
            -source [get_ports $source] -master_clock $source $core_pin
    }
}

# ------------------------------------------------------------------------------
# Clock groups and crossings
# ------------------------------------------------------------------------------
# Each source that reaches registers in this mode, with the clocks derived from
# it. scan_clk reaches registers only while test_mode is high or free, and in
# shift the control registers run on it, so that clk_ctrl reaches nothing.
set domains [dict create clk_a clk_a clk_b clk_b clk_ctrl clk_ctrl]
if {$mode in {shift flow}} {
    dict set domains scan_clk scan_clk
}
if {$mode eq "shift"} {
    dict unset domains clk_ctrl
}
dict lappend domains $core_source clk_core clk_fwd
foreach {source name} $flow_sources {
    dict lappend domains $source $name
}

# Only one output of each multiplexer exists at a time: test_mode selects
# scan_clk for the core and the control registers together, and the switch lets
# exactly one sample clock through.
set exclusive {}
if {[llength $flow_sources]} {
    set_clock_groups -name core_sources -physically_exclusive \
        -group clk_core -group clk_core_b -group clk_core_scan
    set_clock_groups -name control_sources -physically_exclusive \
        -group clk_ctrl -group {scan_clk clk_core_scan}
    set exclusive {{clk_ctrl scan_clk} {scan_clk clk_ctrl}}
} elseif {$mode eq "flow"} {
    # Before the tree, scan_clk reaches only the control registers, through the
    # same multiplexer as clk_ctrl, so the two never meet on a path.
    set_clock_groups -name control_sources -physically_exclusive \
        -group clk_ctrl -group scan_clk
    set exclusive {{clk_ctrl scan_clk} {scan_clk clk_ctrl}}
}

# The sources are asynchronous to each other. Every crossing between them passes
# a two-stage synchronizer or the held-data handshake of the host bridge, so each
# direction is bounded by the specification's 8.0 ns with no hold check.
foreach from [dict keys $domains] {
    foreach to [dict keys $domains] {
        if {$from eq $to || [list $from $to] in $exclusive} continue
        set_max_delay 8.0 -ignore_clock_latency \
            -from [get_clocks [dict get $domains $from]] -to [get_clocks [dict get $domains $to]]
        set_false_path -hold \
            -from [get_clocks [dict get $domains $from]] -to [get_clocks [dict get $domains $to]]
    }
}

# ------------------------------------------------------------------------------
# Uncertainty and on-chip variation
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  0.050              [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
