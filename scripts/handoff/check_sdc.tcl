# ==============================================================================
# check_sdc.tcl
# Hand-off SDC read back against the sign-off slacks
# ==============================================================================

# Usage: [HANDOFF_DIR=build/handoff] [CHECK_SDC_DIR=folder of the SDC files]
#        [SIGNOFF_REPORT=build/signoff/mannar_dif/report.json]
#        [CHECK_MODES="cellular general shift"] [CHECK_CORNERS="slow fast"]
#        [CHECK_NETLIST=build/flow/results/6_final.v] [CHECK_LOG_DIR=build/flow]
#        [CHECK_TOLERANCE_PS=5] [CHECK_JOBS=4] [CHECK_TIME_LIMIT_S=1200]
#        sta -no_init -exit scripts/handoff/check_sdc.tcl
# Each mode and corner is timed in a session of its own from the kit Liberty,
# the netlist, the hand-off SPEF of the corner and the hand-off SDC of the mode.
# Exits with 1 when a worst setup or hold slack differs from sign-off's by more
# than the tolerance, or when a session cannot give both.

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set handoff_dir [setting HANDOFF_DIR build/handoff]
set sdc_dir     [setting CHECK_SDC_DIR $handoff_dir]
set report_file [setting SIGNOFF_REPORT build/signoff/mannar_dif/report.json]
set netlist     [setting CHECK_NETLIST build/flow/results/6_final.v]
set log_dir     [setting CHECK_LOG_DIR build/flow]
set tolerance   [setting CHECK_TOLERANCE_PS 5]
set jobs        [setting CHECK_JOBS 4]
set time_limit  [setting CHECK_TIME_LIMIT_S 1200]
set script      [info script]

# ==============================================================================
# Sessions side by side
# ==============================================================================
if {![info exists ::env(CHECK_MODE)]} {
    set pending {}
    foreach mode [setting CHECK_MODES {cellular general shift}] {
        foreach corner [setting CHECK_CORNERS {slow fast}] {
            lappend pending [list $mode $corner]
        }
    }
    file mkdir $log_dir

    set running 0
    set results {}

    proc start_next {} {
        global pending running log_dir time_limit
        while {$running < $::jobs && [llength $pending]} {
            set pending [lassign $pending session]
            lassign $session mode corner
            set ::env(CHECK_MODE)   $mode
            set ::env(CHECK_CORNER) $corner
            set channel [open "|[list sta -no_init -no_splash -exit -threads 1 $::script] 2>@1"]
            unset ::env(CHECK_MODE) ::env(CHECK_CORNER)
            fconfigure $channel -blocking 0
            set ::output($channel) ""
            set ::name($channel) ${mode}_$corner
            set ::timer($channel) [after [expr {$time_limit * 1000}] [list time_out $channel]]
            fileevent $channel readable [list collect $channel]
            incr running
        }
        if {!$running} {
            set ::finished 1
        }
    }

    proc collect {channel} {
        append ::output($channel) [read $channel]
        if {[eof $channel]} {
            finish $channel ""
        }
    }

    # A session that runs past its time is ended by its own process id
    proc time_out {channel} {
        foreach process [pid $channel] {
            catch {exec kill $process}
        }
        finish $channel "timed out after $::time_limit s"
    }

    proc finish {channel problem} {
        global running log_dir
        after cancel $::timer($channel)
        fileevent $channel readable {}
        fconfigure $channel -blocking 1
        if {[catch {close $channel}] && $problem eq ""} {
            set problem "session ended with an error"
        }
        set name $::name($channel)
        set log [open $log_dir/check_sdc_$name.log w]
        puts -nonewline $log $::output($channel)
        close $log

        set verdicts [lsearch -all -inline -regexp [split $::output($channel) \n] {^(PASS|FAIL) }]
        if {$problem eq "session ended with an error" && [llength [lsearch -all -regexp $verdicts {^FAIL}]]} {
            set problem ""
        }
        if {$problem ne "" || [llength $verdicts] != 2} {
            if {$problem eq ""} {
                set problem "[llength $verdicts] verdicts instead of 2"
            }
            puts [join [lrange [split [string trimright $::output($channel)] \n] end-15 end] \n]
            lappend verdicts "FAIL sdc_$name: $problem, see $log_dir/check_sdc_$name.log"
        }
        foreach line [lsearch -all -inline -regexp [split $::output($channel) \n] {^(SDC|PASS|FAIL|PATH) }] {
            puts $line
        }
        if {$problem ne ""} {
            puts [lindex $verdicts end]
        }
        foreach verdict $verdicts {
            lappend ::results [lindex $verdict 0]
        }
        incr running -1
        start_next
    }

    start_next
    vwait finished

    set passed [llength [lsearch -all $results PASS]]
    set failed [llength [lsearch -all $results FAIL]]
    puts "$passed passed, $failed failed"
    exit [expr {$failed || !$passed ? 1 : 0}]
}

# ==============================================================================
# One mode at one corner
# ==============================================================================
set mode   $::env(CHECK_MODE)
set check_corner $::env(CHECK_CORNER)
set check  ${mode}_$check_corner

proc fail {reason} {
    puts "FAIL sdc_${::check}_setup: $reason"
    puts "FAIL sdc_${::check}_hold: $reason"
    exit 1
}

# Any warning while reading means a view or a constraint that was not taken
proc quiet {description command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        fail "$description: $message"
    }
    set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    if {[llength $warnings]} {
        fail "$description: [lindex $warnings 0]"
    }
}

foreach file [list $netlist $handoff_dir/mannar_dif_$check_corner.spef $sdc_dir/mannar_dif_$mode.sdc $report_file] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

# ------------------------------------------------------------------------------
# Views of the corner
# ------------------------------------------------------------------------------
set flow_corners [list $check_corner]
quiet "Liberty of the $check_corner corner" {source flow/setup.tcl}
set view [lindex $corner_views [expr {[lsearch -exact $corner_views $check_corner] + 1}]]

quiet "netlist" [list read_verilog $netlist]
quiet "link" {link_design mannar_dif}
quiet "parasitics" [list read_spef $handoff_dir/mannar_dif_$check_corner.spef]
quiet "SDC" [list read_sdc $sdc_dir/mannar_dif_$mode.sdc]

# Sign-off's timer settings
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The extraction leaves out nets that drive nothing, such as unused SRAM outputs
# and address bits, so only a driver with a load counts as missing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]
    || ![regexp {^Found (\d+) partially unannotated drivers} [lindex $annotation end] -> partial]
    || [llength $annotation] != $unannotated + 2} {
    fail "unread parasitic annotation report: [lindex $annotation 0]"
}
set missing {}
foreach line [lrange $annotation 1 end-1] {
    set driver [string trim $line]
    set pin [get_pins -quiet $driver]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
        lappend missing $driver
    }
}
if {[llength $missing] || $partial} {
    fail "[llength $missing] loaded and $partial partly annotated drivers without parasitics\
          from mannar_dif_$check_corner.spef, first [lindex $missing 0]"
}
puts "SDC $check: parasitics on every loaded net, [expr {$unannotated}] drivers without a load left out"

# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------
package require json
set input [open $report_file]
set report [json::json2dict [read $input]]
close $input

# Start and end point of the worst path in a sign-off report
proc signoff_path {file} {
    if {![file readable $file]} {
        return "no report $file"
    }
    set input [open $file]
    set worst ""
    set path "no path in $file"
    foreach line [split [read $input] \n] {
        regexp {^Startpoint: (\S+)} $line -> start
        regexp {^Endpoint: (\S+)} $line -> end
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set path "$start -> $end ($slack ns)"
        }
    }
    close $input
    return $path
}

# ------------------------------------------------------------------------------
# Worst slacks
# ------------------------------------------------------------------------------
puts "SDC $check: [file tail $sdc_dir/mannar_dif_$mode.sdc] with mannar_dif_$check_corner.spef and the $view Liberty"
foreach {check_type delay} {setup max hold min} {
    set name sdc_${check}_$check_type
    report_worst_slack -$delay -digits 4
    set slack [worst_slack -$delay]

    # The path objects are read before the next report, which frees them
    set ours ""
    set path_slack ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        if {$ours eq "" || [get_property $path slack] < $path_slack} {
            set path_slack [get_property $path slack]
            set ours "[get_full_name [get_property $path startpoint]] ->\
                      [get_full_name [get_property $path endpoint]]"
        }
    }
    if {$ours eq ""} {
        puts "FAIL $name: no constrained $check_type path"
        continue
    }
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 4

    set key ${check_type}_slack_${mode}_${view}_ns
    if {![dict exists $report figures $key]} {
        puts "FAIL $name: $report_file has no figure $key"
        continue
    }
    set signoff [dict get $report figures $key]
    set theirs [signoff_path [file dirname $report_file]/timing/$mode/$view/$check_type.rpt]

    set difference [expr {1000.0 * ($slack - $signoff)}]
    set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    puts [format "%s %s: hand-off %.4f ns, sign-off %.4f ns, %+.1f ps (tolerance %s ps)" \
              $verdict $name $slack $signoff $difference $tolerance]
    puts "PATH $name hand-off: $ours"
    puts "PATH $name sign-off: $theirs"
}
