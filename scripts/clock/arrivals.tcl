# ==============================================================================
# arrivals.tcl
# Clock arrivals at core sinks for the clock scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Views and clocks
# ------------------------------------------------------------------------------
# Both sample clocks run through the switch at once, each under its own name
# at the switch output, so that one session times both sources. test_mode is
# low and the gate enables are left free.
proc load_clock_views {database} {
    global platform_dir
    read_db $database
    source $platform_dir/setRC.tcl
    if {[info exists ::env(FLOW_SPEF)]} {
        read_spef $::env(FLOW_SPEF)
    } elseif {[info exists ::env(FLOW_PARASITICS)]} {
        estimate_parasitics -$::env(FLOW_PARASITICS)
    } else {
        estimate_parasitics -placement
    }

    set core_pin [get_pins -quiet u_clock_switch?u_core_nand/Y]
    if {[llength $core_pin] != 1} {
        error "clock scripts: the switch output u_clock_switch/u_core_nand/Y matches [llength $core_pin] pins"
    }
    create_clock -name clk_a -period  8.138 [get_ports clk_a]
    create_clock -name clk_b -period 10.000 [get_ports clk_b]
    create_generated_clock -name core_clk_a -combinational \
        -source [get_ports clk_a] -master_clock clk_a $core_pin
    create_generated_clock -name core_clk_b -combinational -add \
        -source [get_ports clk_b] -master_clock clk_b $core_pin
    set core_loads [get_pins -of_objects [get_nets -of_objects $core_pin] -filter "direction == input"]
    set_sense -type clock -stop_propagation -clocks [get_clocks {clk_a clk_b}] $core_loads
    set_case_analysis 0 [get_ports test_mode]

    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_a clk_b}]
    set_load 0.020 [get_ports clk_fwd]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late  -cell_delay 1.05
    set_timing_derate -early -net_delay  0.95
    set_timing_derate -late  -net_delay  1.05
    set_propagated_clock [all_clocks]

    # Arrivals are read from the timing graph, so it is brought up to date first.
    sta::worst_slack_cmd max
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Register clock pins behind the switch, with the SRAMs' clock pins.
proc core_sinks {} {
    set sinks [all_registers -clock_pins -edge_triggered -clock core_clk_a]
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
        if {[string match *_CLK [get_name $pin]] && ![string match *BIST* [get_name $pin]] && $pin ni $sinks} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# ------------------------------------------------------------------------------
# Arrival of one clock edge
# ------------------------------------------------------------------------------
# The latency in ns of a rise or fall at the pin from the clock's source edge,
# at one corner, late (max) or early (min); "" where the clock does not arrive.
# The source edge is the pin's own transition unless given, as it must be
# behind an odd number of inverting stages.
proc clock_arrival {pin clock corner transition side {source_edge ""}} {
    if {$source_edge eq ""} {
        set source_edge $transition
    }
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock mark]} {
            continue
        }
        if {$path_corner ne $corner || $path_clock ne $clock} continue
        if {($mark eq "^") != ($source_edge eq "rise")} continue
        set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
        if {$found eq "" || ($side eq "max" ? $latency > $found : $latency < $found)} {
            set found $latency
        }
    }
    $paths finish
    return $found
}
