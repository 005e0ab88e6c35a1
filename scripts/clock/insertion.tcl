# ==============================================================================
# insertion.tcl
# Core clock insertion from clk_a and clk_b, and skew
# ==============================================================================

# Usage: FLOW_DB=build/flow/4_1_cts.odb [FLOW_SPEF=file.spef | FLOW_PARASITICS=global_routing]
#        [INSERTION_MAX_NS=2.7] [INSERTION_MATCH_NS=0.3] [SKEW_MAX_NS=0.6]
#        openroad -no_init -exit scripts/clock/insertion.tcl
# Insertion is the latest arrival at any core sink at the slow corner, from
# each sample clock pin, with the 5% late derate. Skew is the spread of those
# arrivals over the core sinks. Exits with 1 on a miss or when nothing is
# measured.

set flow_corners {slow}
source flow/setup.tcl
source scripts/clock/arrivals.tcl

set insertion_limit [expr {[info exists ::env(INSERTION_MAX_NS)]   ? $::env(INSERTION_MAX_NS)   : 2.7}]
set match_limit     [expr {[info exists ::env(INSERTION_MATCH_NS)] ? $::env(INSERTION_MATCH_NS) : 0.3}]
set skew_limit      [expr {[info exists ::env(SKEW_MAX_NS)]        ? $::env(SKEW_MAX_NS)        : 0.6}]

load_clock_views $::env(FLOW_DB)

# ------------------------------------------------------------------------------
# Arrivals at the core sinks
# ------------------------------------------------------------------------------
set failures 0
proc verdict {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

set sinks [core_sinks]
set insertion {}
foreach source {clk_a clk_b} {
    set late {}
    foreach pin $sinks {
        set arrival [clock_arrival $pin core_$source slow rise max]
        if {$arrival ne ""} {
            lappend late [list $arrival [get_full_name $pin]]
        }
    }
    if {![llength $late]} {
        verdict insertion_$source 0 "no core sink is reached from $source"
        continue
    }
    set late [lsort -real -index 0 $late]
    lassign [lindex $late end] latest latest_pin
    lassign [lindex $late 0] earliest earliest_pin
    dict set insertion $source $latest
    puts [format "INSERTION %s: latest %.3f ns at %s, earliest %.3f ns at %s, %d sinks" \
        $source $latest $latest_pin $earliest $earliest_pin [llength $late]]

    # The first segment of the planned split, for the record only
    set switch_output [clock_arrival [get_pins u_clock_switch?u_core_nand/Y] core_$source slow rise max]
    if {$switch_output eq ""} {
        verdict switch_output_$source 0 "the switch output is not reached from $source"
    } else {
        puts [format "INSERTION %s: switch output %.3f ns, budget 0.650 ns" $source $switch_output]
    }
    verdict insertion_$source [expr {$latest <= $insertion_limit}] \
        [format "%.3f ns, limit %.3f ns" $latest $insertion_limit]
    verdict skew_$source [expr {$latest - $earliest <= $skew_limit}] \
        [format "%.3f ns over %d core sinks, limit %.3f ns" [expr {$latest - $earliest}] [llength $late] $skew_limit]
}

if {[dict size $insertion] == 2} {
    set difference [expr {abs([dict get $insertion clk_a] - [dict get $insertion clk_b])}]
    verdict insertion_match [expr {$difference <= $match_limit}] \
        [format "clk_a and clk_b differ by %.3f ns, limit %.3f ns" $difference $match_limit]
}

if {$failures || [dict size $insertion] != 2} {
    puts "INSERTION CHECK FAILED"
    exit 1
}
puts "INSERTION CHECK PASSED"
