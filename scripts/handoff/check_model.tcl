# ==============================================================================
# check_model.tcl
# Arcs of one Liberty view against flat timing
# ==============================================================================

# Usage: MODEL_VIEW=build/handoff/mannar_dif_cellular_slow.lib [HANDOFF_DB=odb]
#        [HANDOFF_SPEF=spef] [MODEL_TOLERANCE_PS=20]
#        openroad -no_init -exit scripts/handoff/check_model.tcl
# The mode and corner come from the view's file name. Exits with 1 when an arc
# is missing or a delay of the view differs from flat timing of the routed
# database by more than the tolerance.

if {![info exists ::env(MODEL_VIEW)]} {
    error "check_model: set MODEL_VIEW to a Liberty view"
}
set view_file $::env(MODEL_VIEW)
set view [file rootname [file tail $view_file]]
if {![regexp {^mannar_dif_(cellular|general)_(slow|typ|fast)$} $view -> mode corner]} {
    error "check_model: $view_file is not named mannar_dif_<mode>_<corner>.lib"
}
set sample [dict get {cellular clk_a general clk_b} $mode]

set failures 0
proc verdict {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------
# timings(PIN) lists the pin's timing groups by number. field(N,NAME) holds
# related_pin, timing_type and timing_sense of group N, tables(N) its table
# names, and field(N,TABLE,index) and field(N,TABLE,values) the numbers.
set input [open $view_file]
set lines [split [read $input] \n]
close $input

set library ""
set stack {}
set groups 0
set number 0
foreach line $lines {
    incr number
    set kind [lindex $stack end 0]
    if {[regexp {^\s*$} $line]} {
        continue
    } elseif {[regexp {^\s*\}\s*$} $line]} {
        set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> name argument]} {
        set argument [string trim $argument {" }]
        if {$name eq "library"} {
            set library $argument
        } elseif {$name eq "pin"} {
            set pin $argument
            set timings($pin) {}
        } elseif {$name eq "timing" && $kind eq "pin"} {
            incr groups
            lappend timings($pin) $groups
            set tables($groups) {}
            foreach attribute {related_pin timing_type timing_sense} {
                set field($groups,$attribute) ""
            }
        } elseif {$kind eq "timing"} {
            lappend tables($groups) $name
            set field($groups,$name,index) {}
            set field($groups,$name,values) {}
        }
        lappend stack [list $name $argument]
    } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> name argument]} {
        if {[lindex $stack end-1 0] eq "timing" && $name in {index_1 values}} {
            set table [lindex $stack end 0]
            set slot [expr {$name eq "index_1" ? "index" : "values"}]
            set field($groups,$table,$slot) [split [string map {" " "" "\"" ""} $argument] ,]
        }
    } elseif {[regexp {^\s*(\w+)\s*:\s*([^;]*?)\s*;?\s*$} $line -> name value]} {
        set value [string trim $value {"}]
        if {$kind eq "pin" && $name eq "capacitance"} {
            set capacitance($pin) $value
        } elseif {$kind eq "timing" && $name in {related_pin timing_type timing_sense}} {
            set field($groups,$name) $value
        }
    } else {
        error "check_model: unread line $number of $view_file: $line"
    }
}
if {[llength $stack]} {
    error "check_model: $view_file ends inside [lindex $stack end 0]"
}

verdict library_name [expr {$library eq $view}] "library $library in $view.lib"

# The timing groups of a pin from the clock, of the type, with the tables given
proc arcs {pin related type {required {}}} {
    global timings tables field
    set found {}
    if {![info exists timings($pin)]} {
        return {}
    }
    foreach group $timings($pin) {
        if {$field($group,related_pin) ne $related || $field($group,timing_type) ne $type} continue
        set complete 1
        foreach table $required {
            if {$table ni $tables($group) || ![llength $field($group,$table,values)]} {
                set complete 0
            }
        }
        if {$complete} {
            lappend found $group
        }
    }
    return $found
}

# Linear in the load, and extended past both ends as the timer does
proc table_value {index values load} {
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "check_model: table of [llength $values] values on [llength $index] loads"
    }
    set i 1
    while {$i < [llength $index] - 1 && $load > [lindex $index $i]} {
        incr i
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------
set database   [expr {[info exists ::env(HANDOFF_DB)]   ? $::env(HANDOFF_DB)   : "build/flow/results/6_final.odb"}]
set parasitics [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "build/flow/results/6_final.spef"}]
set tolerance  [expr {[info exists ::env(MODEL_TOLERANCE_PS)] ? $::env(MODEL_TOLERANCE_PS) : 20}]

set flow_corners [list $corner]
source flow/setup.tcl
read_db $database
read_spef $parasitics

set ::mannar_dif_model_mode $mode
read_sdc sdc/timing_model.sdc

# ------------------------------------------------------------------------------
# Arcs of the east, west and host ports
# ------------------------------------------------------------------------------
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {![llength $names]} {
        error "check_model: no port matches $patterns"
    }
    return $names
}

foreach port [port_names {vid_valid vid_data[*] vid_rate[*] vid_user[*]}] {
    verdict arc_$port [llength [arcs $port $sample rising_edge {cell_rise cell_fall}]] \
        "rising_edge from $sample"
}

set forwarded [arcs clk_fwd $sample combinational {cell_rise cell_fall}]
set unate [expr {[llength $forwarded] == 1 && $field([lindex $forwarded 0],timing_sense) eq "positive_unate"}]
verdict arc_clk_fwd $unate "positive_unate combinational from $sample"

foreach port [port_names {if_tvalid if_tdata[*] if_tuser[*]}] {
    set setup [arcs $port $sample setup_rising {rise_constraint fall_constraint}]
    set hold  [arcs $port $sample hold_rising  {rise_constraint fall_constraint}]
    verdict arc_$port [expr {[llength $setup] && [llength $hold]}] "setup_rising and hold_rising to $sample"
}

foreach port [port_names {s_axil_awvalid s_axil_wvalid s_axil_arvalid s_axil_bready s_axil_rready}] {
    verdict arc_$port [llength [arcs $port clk_ctrl setup_rising]] "setup_rising to clk_ctrl"
}
foreach port [port_names {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}] {
    verdict arc_$port [llength [arcs $port clk_ctrl rising_edge]] "rising_edge from clk_ctrl"
}

# A delay below zero comes from a transition that no path reaches
set negative {}
foreach pin [lsort [array names timings]] {
    foreach group $timings($pin) {
        foreach table $tables($group) {
            if {$table in {cell_rise cell_fall} && [lindex [lsort -real $field($group,$table,values)] 0] < 0} {
                lappend negative "$pin $field($group,related_pin) $field($group,timing_type) $table"
            }
        }
    }
}
verdict delays_positive [expr {![llength $negative]}] \
    [expr {[llength $negative] ? [join $negative {; }] : "every delay table"}]

set counts {}
foreach pin [array names timings] {
    foreach group $timings($pin) {
        dict incr counts $field($group,timing_type)
    }
}
puts "ARCS $view: [join [lmap {type count} [lsort -stride 2 $counts] {list $count $type}] {, }]"

# ------------------------------------------------------------------------------
# Delays against flat timing
# ------------------------------------------------------------------------------
# The view was written without the derates, uncertainty or port loads of the
# mode, so flat timing here uses none either, and the outputs carry the 20 fF
# of the east budgets. A chip-level timer adds the pin's own capacitance of the
# view to the load on the net, as the table is looked up here.
set external_load 0.020
set_load $external_load [all_outputs]
set period [get_property [get_clocks $sample] period]

# {"CLOCK EDGE" {rise LATE fall LATE}} for each clock edge that reaches a port
proc flat_arrivals {port} {
    sta::redirect_string_begin
    report_arrival -digits 4 [get_ports $port]
    set report [sta::redirect_string_end]
    set found {}
    foreach line [split [string trim $report] \n] {
        if {![regexp {^\((\S+) ([v^])\) r \S+:(\S+) f \S+:(\S+)$} $line -> clock edge rise fall]} {
            error "check_model: unread arrival at $port: $line"
        }
        dict set found "$clock $edge" [list rise $rise fall $fall]
    }
    return $found
}

proc compare {name view_ns flat_ns} {
    global tolerance
    if {$view_ns eq "" || ![string is double -strict $flat_ns]} {
        set view_text [expr {$view_ns eq "" ? "none" : [format "%.4f ns" $view_ns]}]
        set flat_text [expr {[string is double -strict $flat_ns] ? [format "%.4f ns" $flat_ns] : $flat_ns}]
        verdict agree_$name 0 "view $view_text, flat $flat_text"
        return
    }
    set difference [expr {1000.0 * ($view_ns - $flat_ns)}]
    verdict agree_$name [expr {abs($difference) <= $tolerance}] \
        [format "view %.4f ns, flat %.4f ns, %+.1f ps (tolerance %s ps)" $view_ns $flat_ns $difference $tolerance]
}

proc view_delay {group table port} {
    global tables field capacitance external_load
    if {$group eq "" || $table ni $tables($group)} {
        return ""
    }
    set load [expr {$external_load + $capacitance($port)}]
    return [table_value $field($group,$table,index) $field($group,$table,values) $load]
}

# Clock to clk_fwd and to the first east outputs
set arrivals [flat_arrivals clk_fwd]
foreach {transition edge offset} [list rise ^ 0.0 fall v [expr {$period / 2.0}]] {
    set flat "none"
    if {[dict exists $arrivals "$sample $edge"]} {
        set flat [dict get $arrivals "$sample $edge" $transition]
        if {[string is double -strict $flat]} {
            set flat [expr {$flat - $offset}]
        }
    }
    compare "${sample}_clk_fwd_$transition" [view_delay [lindex $forwarded 0] cell_$transition clk_fwd] $flat
}

foreach port {vid_data[0] vid_valid} {
    set arrivals [flat_arrivals $port]
    set group [lindex [arcs $port $sample rising_edge] 0]
    foreach transition {rise fall} {
        set flat "none"
        if {[dict exists $arrivals "$sample ^"]} {
            set flat [dict get $arrivals "$sample ^" $transition]
        }
        compare "${sample}_${port}_$transition" [view_delay $group cell_$transition $port] $flat
    }
}

# Setup and hold of the first west inputs, from an input delay of zero
foreach port {if_tdata[0] if_tvalid} {
    set_input_delay 0.0 -clock $sample [get_ports $port]
    foreach {check type delay} {setup setup_rising max hold hold_rising min} {
        set group [lindex [arcs $port $sample $type] 0]
        foreach transition {rise fall} {
            set view_ns ""
            if {$group ne "" && "${transition}_constraint" in $tables($group)} {
                set view_ns [lindex $field($group,${transition}_constraint,values) 0]
            }
            set paths [find_timing_paths -${transition}_from [get_ports $port] -path_delay $delay]
            set flat "none"
            if {[llength $paths]} {
                set slack [get_property [lindex $paths 0] slack]
                set flat [expr {$check eq "setup" ? $period - $slack : -$slack}]
            }
            compare "${check}_${port}_$transition" $view_ns $flat
        }
    }
}

if {$failures} {
    puts "MODEL CHECK FAILED: $view, $failures failures"
    exit 1
}
puts "MODEL CHECK PASSED: $view"
