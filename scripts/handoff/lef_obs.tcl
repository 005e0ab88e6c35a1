# ==============================================================================
# lef_obs.tcl
# Pin cut-outs in the abstract LEF's obstructions
# ==============================================================================

# Usage: LEF_FILE=build/handoff/mannar_dif.lef [LEF_OUT=file]
#        openroad -no_init -exit -threads 1 scripts/handoff/lef_obs.tcl
# Rewrites LEF_FILE in place unless LEF_OUT is given. The obstruction of each
# layer loses every pin shape on it, grown by the layer's minimum spacing, so
# that no obstruction covers a pin. Everything outside OBS is copied unchanged.

set lef_file $::env(LEF_FILE)
set lef_out  [expr {[info exists ::env(LEF_OUT)] ? $::env(LEF_OUT) : $lef_file}]

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set tech [ord::get_db_tech]

set input [open $lef_file]
set lines [split [string trimright [read $input] \n] \n]
close $input

# ------------------------------------------------------------------------------
# Pins and obstructions
# ------------------------------------------------------------------------------
set units ""
set context ""
set obs_first -1
set obs_last -1
set obs_layers {}
set real {-?[0-9]+(?:\.[0-9]+)?}

proc to_dbu {value} {
    global units
    expr {round($value * $units)}
}

for {set i 0} {$i < [llength $lines]} {incr i} {
    set text [regsub -all {\s+} [string trim [lindex $lines $i]] " "]
    if {[regexp {^DATABASE MICRONS ([0-9]+) ;$} $text -> units]} {
    } elseif {$text eq "PORT"} {
        set context port
    } elseif {$text eq "OBS"} {
        if {$obs_first >= 0} {
            error "lef_obs: second OBS at line [expr {$i + 1}] of $lef_file"
        }
        set obs_first $i
        set context obs
    } elseif {$context ne ""} {
        if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
            if {$context eq "obs" && $layer ni $obs_layers} {
                lappend obs_layers $layer
                set obstructed($layer) {}
            }
        } elseif {[regexp "^RECT ($real) ($real) ($real) ($real) ;\$" $text -> x1 y1 x2 y2]} {
            if {$units eq ""} {
                error "lef_obs: RECT before UNITS in $lef_file"
            }
            set rect [list [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
            if {$context eq "port"} {
                lappend pin_rects($layer) $rect
            } else {
                lappend obstructed($layer) $rect
            }
        } elseif {$text eq "END"} {
            if {$context eq "obs"} {
                set obs_last $i
            }
            set context ""
        } else {
            error "lef_obs: unread line [expr {$i + 1}] of $lef_file: $text"
        }
    }
}
if {$obs_first < 0 || $obs_last < 0} {
    error "lef_obs: no complete OBS in $lef_file"
}

# ------------------------------------------------------------------------------
# Obstruction minus cut-outs
# ------------------------------------------------------------------------------
# Merged x intervals of the rectangles that span the band from low to high
proc intervals {rects low high} {
    set spans {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$y1 <= $low && $y2 >= $high && $x1 < $x2} {
            lappend spans [list $x1 $x2]
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

proc difference {spans cuts} {
    set result {}
    foreach span $spans {
        lassign $span start end
        foreach cut $cuts {
            lassign $cut x1 x2
            if {$x2 <= $start || $x1 >= $end} continue
            if {$x1 > $start} {
                lappend result [list $start $x1]
            }
            set start [expr {max($start, $x2)}]
        }
        if {$start < $end} {
            lappend result [list $start $end]
        }
    }
    return $result
}

# Bands between consecutive edges, with equal spans of neighbouring bands
# joined into one rectangle
proc region {obstructed cuts} {
    set edges {}
    foreach rect [concat $obstructed $cuts] {
        lappend edges [lindex $rect 1] [lindex $rect 3]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set low  [lindex $edges $i]
        set high [lindex $edges $i+1]
        set spans [difference [intervals $obstructed $low $high] [intervals $cuts $low $high]]
        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $low
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] [lindex $edges end]]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

proc microns {value} {
    global units
    set text [format "%.[string length [expr {$units - 1}]]f" [expr {$value / double($units)}]]
    if {[string first . $text] >= 0} {
        set text [string trimright [string trimright $text 0] .]
    }
    return $text
}

set obs_lines [list "  OBS"]
foreach layer $obs_layers {
    set spacing [[$tech findLayer $layer] getSpacing]
    set cuts {}
    if {[info exists pin_rects($layer)]} {
        foreach rect $pin_rects($layer) {
            lassign $rect x1 y1 x2 y2
            lappend cuts [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
                               [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
        }
    }
    set rects [region $obstructed($layer) $cuts]
    lappend obs_lines "    LAYER $layer ;"
    foreach rect $rects {
        lappend obs_lines "     RECT  [join [lmap value $rect {microns $value}] { }] ;"
    }
    puts [format "LEF OBS %-10s %4d rectangles, %4d cut-outs of %.2f um" $layer [llength $rects] [llength $cuts] \
              [expr {$spacing / double($units)}]]
}
lappend obs_lines "  END"

set output [open $lef_out w]
puts $output [join [concat [lrange $lines 0 $obs_first-1] $obs_lines [lrange $lines $obs_last+1 end]] \n]
close $output
puts "LEF OBS written: $lef_out"
