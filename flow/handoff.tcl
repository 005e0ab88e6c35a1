# ==============================================================================
# handoff.tcl
# Abstract and timing views of the final block
# ==============================================================================
# HANDOFF_MODE=cellular|general with HANDOFF_CORNER=slow|typ|fast writes the
# Liberty view of that mode and corner. Without them, the script writes the
# abstract LEF and runs itself once for each view, because a session with
# several corners gives the fast view the slow corner's clock-to-output delays.
# Each view reads the hand-off SPEF of its own corner, which write_spef.tcl puts
# in the output folder first, so that the views see sign-off's parasitics.
# HANDOFF_DB and HANDOFF_DIR replace the final database and the output folder.

set database    [expr {[info exists ::env(HANDOFF_DB)]  ? $::env(HANDOFF_DB)  : "build/flow/results/6_final.odb"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir

if {![info exists ::env(HANDOFF_CORNER)]} {
    set flow_corners {slow}
    source flow/setup.tcl
    read_db $database
    write_abstract_lef -bloat_occupied_layers $handoff_dir/mannar_dif.lef

    set failures 0
    foreach mode {cellular general} {
        foreach corner {slow typ fast} {
            set ::env(HANDOFF_MODE)   $mode
            set ::env(HANDOFF_CORNER) $corner
            if {[catch {exec openroad -no_init -exit -threads 4 [info script] 2>@1} output]} {
                puts $output
                incr failures
            } else {
                puts [join [lsearch -all -inline [split $output \n] "HANDOFF *"] \n]
            }
        }
    }
    exit [expr {$failures ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Timing model of one mode and corner
# ------------------------------------------------------------------------------
set mode       $::env(HANDOFF_MODE)
set corner     $::env(HANDOFF_CORNER)
set view       mannar_dif_${mode}_$corner
set parasitics $handoff_dir/mannar_dif_$corner.spef

set flow_corners [list $corner]
source flow/setup.tcl
read_db $database
read_spef $parasitics

set ::mannar_dif_model_mode $mode
read_sdc sdc/timing_model.sdc

set raw_file $handoff_dir/$view.raw.lib
write_timing_model -library_name $view $raw_file

# ------------------------------------------------------------------------------
# Clock edges that reach each output
# ------------------------------------------------------------------------------
# write_timing_model gives every clock-to-output arc both output transitions,
# and fills one that no path reaches with a made-up value: clk_fwd got a fall
# 0.8 ns before the rising clock and a rise 4 ns before the falling one. The
# report of arrivals tells which transitions exist. Each clock of the model
# constraints has the name of its pin, so it names the arcs' related pin.
set reached {}
foreach port [get_ports -filter "direction == output"] {
    sta::redirect_string_begin
    report_arrival $port
    set report [sta::redirect_string_end]
    foreach line [split [string trim $report] \n] {
        if {$line eq ""} continue
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
                  rise_early rise_late fall_early fall_late]} {
            error "handoff: unread arrival of [get_full_name $port]: $line"
        }
        set transitions {}
        if {$rise_late ne "---"} { lappend transitions rise }
        if {$fall_late ne "---"} { lappend transitions fall }
        dict set reached [get_full_name $port] $clock $edge $transitions
    }
}

# ------------------------------------------------------------------------------
# Edited view
# ------------------------------------------------------------------------------
# The scan ports, which serve only shift, and the reset pins, which are
# asserted asynchronously and released through synchronizers, lose their arcs.
# Transitions that no clock edge reaches are dropped. The two edge arcs of
# clk_fwd become one combinational arc, so that a chip-level timer carries the
# sample clock on through the block.
set bare_ports {scan_in* scan_out* rst_core_n rst_ctrl_n}

proc group_end {lines first} {
    set depth 0
    for {set i $first} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth == 0} {
            return $i
        }
    }
    error "handoff: group at line [expr {$first + 1}] is not closed"
}

# The group's lines without the delay and slew tables of absent transitions,
# and the transitions kept
proc keep_transitions {group transitions} {
    set kept {}
    set found {}
    for {set i 0} {$i < [llength $group]} {incr i} {
        if {[regexp {^\s*(?:cell_(rise|fall)|(rise|fall)_transition)\(} [lindex $group $i] -> cell slew]} {
            set last [group_end $group $i]
            if {"$cell$slew" in $transitions} {
                lappend kept {*}[lrange $group $i $last]
                lappend found $cell$slew
            }
            set i $last
        } else {
            lappend kept [lindex $group $i]
        }
    }
    return [list $kept [lsort -unique $found]]
}

proc edit_pin {pin lines} {
    global reached bare_ports
    set first [lsearch -regexp $lines {^\s*timing\(\) \{}]
    if {$first < 0} {
        return $lines
    }
    set head [lrange $lines 0 [expr {$first - 1}]]
    set tail [lindex $lines end]
    foreach pattern $bare_ports {
        if {[string match $pattern $pin]} {
            return [concat $head [list $tail]]
        }
    }

    set timings {}
    set forwarded {}
    for {set i $first} {$i < [llength $lines] - 1} {incr i} {
        set last [group_end $lines $i]
        set group [lrange $lines $i $last]
        set i $last
        set text [join $group \n]
        if {![regexp {timing_type : (rising_edge|falling_edge);} $text -> type]} {
            lappend timings $group
            continue
        }
        regexp {related_pin : "([^"]*)";} $text -> related
        set edge [expr {$type eq "rising_edge" ? "^" : "v"}]
        set transitions {}
        if {[dict exists $reached $pin $related $edge]} {
            set transitions [dict get $reached $pin $related $edge]
        }
        lassign [keep_transitions $group $transitions] group found
        if {![llength $found]} continue
        if {$pin eq "clk_fwd"} {
            dict set forwarded $related $edge [list $found $group]
        } else {
            lappend timings $group
        }
    }

    # clk_fwd must follow the rise and the fall of the sample clock
    dict for {related edges} $forwarded {
        if {![dict exists $edges ^] || ![dict exists $edges v]
            || [lindex [dict get $edges ^] 0] ne "rise" || [lindex [dict get $edges v] 0] ne "fall"} {
            error "handoff: clk_fwd does not follow $related without inversion"
        }
        set tables {}
        foreach edge {^ v} {
            set group [lindex [dict get $edges $edge] 1]
            set table_first [lsearch -regexp $group {^\s*(cell_|rise_|fall_)}]
            lappend tables {*}[lrange $group $table_first end-1]
        }
        lappend timings [list "      timing() {" \
                             "        related_pin : \"$related\";" \
                             "        timing_sense : positive_unate;" \
                             "        timing_type : combinational;" \
                             {*}$tables \
                             "      }"]
    }
    return [concat $head {*}$timings [list $tail]]
}

set input [open $raw_file]
set lines [split [string trimright [read $input] \n] \n]
close $input

set edited {}
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> pin]} {
        set last [group_end $lines $i]
        lappend edited {*}[edit_pin $pin [lrange $lines $i $last]]
        set i $last
    } else {
        lappend edited $line
    }
}

set output [open $handoff_dir/$view.lib w]
puts $output [join $edited \n]
close $output
file delete $raw_file

# ------------------------------------------------------------------------------
# Arc count
# ------------------------------------------------------------------------------
set counts {}
foreach line $edited {
    if {[regexp {timing_type : (\w+);} $line -> type]} {
        dict incr counts $type
    }
}
puts "HANDOFF $view.lib written: [join [lmap {type count} [lsort -stride 2 $counts] {list $count $type}] {, }]"
