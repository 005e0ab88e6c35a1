# ==============================================================================
# distortion.tcl
# Core clock duty-cycle distortion, stage by stage
# ==============================================================================

# Usage: FLOW_DB=build/flow/4_1_cts.odb [FLOW_SPEF=file.spef | FLOW_PARASITICS=global_routing]
#        [DISTORTION_CORNER=slow|typ|fast] openroad -no_init -exit scripts/clock/distortion.tcl
# Distortion is the fall latency less the rise latency of the source's edges,
# counted positive where it shortens the traced phase, so that the phase is
# the half period less the total. Like pulse.tcl, the script runs itself once
# for each corner. Exits with 1 when a trace cannot be completed.

if {![info exists ::env(DISTORTION_CORNER)]} {
    set failures 0
    foreach corner {slow typ fast} {
        set ::env(DISTORTION_CORNER) $corner
        set status [catch {exec openroad -no_init -exit -threads 2 [info script] 2>@1} output options]
        puts [join [lmap line [split $output "\n"] { expr {[regexp {^(DISTORTION|FAIL|\[ERROR|  )} $line] ? $line : [continue]} }] "\n"]
        if {$status || ![regexp {DISTORTION TRACE COMPLETE} $output]} {
            puts "FAIL distortion_$corner: the session for the $corner corner stopped"
            incr failures
        }
    }
    unset ::env(DISTORTION_CORNER)
    exit [expr {$failures ? 1 : 0}]
}

set flow_corners [list $::env(DISTORTION_CORNER)]
source flow/setup.tcl
source scripts/clock/arrivals.tcl

# Set after setup.tcl, whose loop over the corner views uses the same name
set corner $::env(DISTORTION_CORNER)

load_clock_views $::env(FLOW_DB)

# ------------------------------------------------------------------------------
# Edges at one pin
# ------------------------------------------------------------------------------
# Latencies of the source's rise and fall at the pin, and whether the pin is
# inverted against the source. The core clock holds from the switch output
# down, the sample clock above it.
proc edge_latencies {pin source side} {
    global corner
    foreach clock [list core_$source $source] {
        set result {}
        foreach edge {rise fall} {
            foreach transition {rise fall} {
                set latency [clock_arrival $pin $clock $corner $transition $side $edge]
                if {$latency ne ""} {
                    dict set result $edge $latency
                    dict set result inverted [expr {$edge ne $transition}]
                    break
                }
            }
        }
        if {[dict exists $result rise] && [dict exists $result fall]} {
            return $result
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Stages from the pin to a sink
# ------------------------------------------------------------------------------
# A port's net hangs on its terminal, not on its pin.
proc pin_net {pin} {
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    expr {$net eq "NULL" ? "" : $net}
}

# Walks back from the sink through each net's driver and the input of that
# cell that the clock reaches, up to the source port. Returns pairs of input
# and output pins, the port's pair holding the port twice.
proc clock_stages {sink source side} {
    set port_pin [sta::find_pin $source]
    set port_net [pin_net $port_pin]
    if {$port_net eq ""} {
        error "no net at port $source"
    }
    set stages {}
    set pin $sink
    while {[llength $stages] < 100} {
        set net [pin_net $pin]
        if {$net eq ""} {
            error "no net at [get_full_name $pin]"
        }
        if {[get_full_name $net] eq [get_full_name $port_net]} {
            return [linsert $stages 0 [list $port_pin $port_pin]]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "net [get_full_name $net] has [llength $driver] drivers"
        }
        set input ""
        foreach candidate [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[edge_latencies $candidate $source $side] ne ""} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            error "no clock input on [get_full_name [get_cells -of_objects $driver]]"
        }
        set stages [linsert $stages 0 [list $input $driver]]
        set pin $input
    }
    error "more than 100 stages above [get_full_name $sink]"
}

# ------------------------------------------------------------------------------
# Table of one trace
# ------------------------------------------------------------------------------
proc distortion_of {latencies sign} {
    expr {$sign * ([dict get $latencies fall] - [dict get $latencies rise]) * 1000.0}
}

proc report_trace {source place sink side phase width half} {
    global corner
    set sign [expr {$phase eq "low" ? 1 : -1}]
    puts [format "DISTORTION %s %s %s: %s phase %.3f ns at %s (%s arrivals), stages from %s" \
        $corner $source $place $phase $width [get_full_name $sink] $side $source]
    puts [format "  %-3s %-58s %-16s %3s %8s %8s %6s %6s %7s %6s %6s %7s" \
        # instance cell inv rise fall "slew^" "slewv" load wire cell total]
    puts [format "  %-3s %-58s %-16s %3s %8s %8s %6s %6s %7s %6s %6s %7s" \
        "" "" "" "" ns ns ps ps fF ps ps ps]

    set total 0.0
    set count 0
    set stages [concat [clock_stages $sink $source $side] [list [list $sink $sink]]]
    foreach stage $stages {
        lassign $stage input output
        set at_input  [edge_latencies $input $source $side]
        set at_output [edge_latencies $output $source $side]
        if {$at_input eq "" || $at_output eq ""} {
            error "no clock edges at [get_full_name $output]"
        }
        set wire [expr {[distortion_of $at_input $sign] - $total}]
        set cell [expr {[distortion_of $at_output $sign] - [distortion_of $at_input $sign]}]
        set total [distortion_of $at_output $sign]

        set rise_slew [get_property $output slew_${side}_rise]
        set fall_slew [get_property $output slew_${side}_fall]
        set net  [pin_net $output]
        set load [expr {$net ne "" ? [format %.1f [expr {[$net capacitance $corner $side] * 1e15}]] : "-"}]
        if {$input eq $output} {
            set instance [get_full_name $output]
            set master   [expr {$output eq $sink ? "sink" : "port"}]
            set load     [expr {$output eq $sink ? "-" : $load}]
        } else {
            set instance [get_full_name [get_cells -of_objects $output]]
            set master   [get_property [get_cells -of_objects $output] ref_name]
        }
        puts [format "  %-3d %-58s %-16s %3s %8.3f %8.3f %6.1f %6.1f %7s %+6.1f %+6.1f %+7.1f" \
            [incr count] $instance $master [expr {[dict get $at_output inverted] ? "yes" : ""}] \
            [dict get $at_output rise] [dict get $at_output fall] [expr {$rise_slew * 1000}] [expr {$fall_slew * 1000}] \
            $load $wire $cell $total]
    }

    # The trace must end on the phase that pulse.tcl reads at the sink.
    set expected [expr {($half - $width) * 1000.0}]
    if {abs($expected - $total) > 0.5} {
        error [format "trace to %s ends at %+.1f ps, its phase gives %+.1f ps" [get_full_name $sink] $total $expected]
    }
    puts [format "DISTORTION %s %s %s: %+.1f ps in %d stages" $corner $source $place $total [expr {$count - 2}]]
}

# ------------------------------------------------------------------------------
# Shortest phases
# ------------------------------------------------------------------------------
# For each source, the sink with the shortest low phase, the one with the
# shortest high phase, and clk_fwd.
set forwarded [sta::find_pin clk_fwd]
if {$forwarded eq "NULL" || $forwarded eq ""} {
    error "distortion: no pin for port clk_fwd"
}
set sinks [core_sinks]

set failures 0
foreach {source period} {clk_a 8.138 clk_b 10.000} {
    set half [expr {$period / 2}]
    set shortest [dict create low "" high "" clk_fwd ""]
    foreach pin [concat $sinks [list $forwarded]] {
        foreach side {max min} {
            set rise [clock_arrival $pin core_$source $corner rise $side]
            set fall [clock_arrival $pin core_$source $corner fall $side]
            if {$rise eq "" || $fall eq ""} continue
            foreach {phase width} [list high [expr {$half + $fall - $rise}] low [expr {$half - $fall + $rise}]] {
                set place [expr {$pin eq $forwarded ? "clk_fwd" : $phase}]
                set best  [dict get $shortest $place]
                if {$best eq "" || $width < [lindex $best 0]} {
                    dict set shortest $place [list $width $phase $pin $side]
                }
            }
        }
    }
    foreach place {low high clk_fwd} {
        set best [dict get $shortest $place]
        if {$best eq ""} {
            puts "FAIL distortion $corner $source $place: no arrival"
            incr failures
            continue
        }
        lassign $best width phase pin side
        set label [expr {$place eq "clk_fwd" ? "clk_fwd" : "sinks_$place"}]
        if {[catch {report_trace $source $label $pin $side $phase $width $half} message]} {
            puts "FAIL distortion $corner $source $label: $message"
            incr failures
        }
    }
    set worst [lindex [lsort -real -index 0 [lmap best [dict values $shortest] { expr {$best eq "" ? [continue] : $best} }]] 0]
    if {$worst ne ""} {
        puts [format "DISTORTION %s %s worst: %+.1f ps, %s phase %.3f ns at %s" $corner $source \
            [expr {($half - [lindex $worst 0]) * 1000.0}] [lindex $worst 1] [lindex $worst 0] [get_full_name [lindex $worst 2]]]
    }
}

if {$failures} {
    exit 1
}
puts "DISTORTION TRACE COMPLETE"
