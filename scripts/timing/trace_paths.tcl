# ==============================================================================
# trace_paths.tcl
# Worst read-modify-write paths of the trace SRAMs
# ==============================================================================

# Usage: TIMING_DB=build/flow/results/6_final.odb TIMING_SPEF=slow.spef
#        [TIMING_MODE=cellular] [TIMING_CORNER=slow] [TIMING_REPORT=file]
#        openroad -no_init -exit scripts/timing/trace_paths.tcl
# A trace update reads its 512x32 pair, registers the read data, loads the
# write registers and writes the pair. The three steps are reported one path
# each, worst first, in full. Exits with 1 when a step has no path.

foreach name {TIMING_DB TIMING_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "trace_paths: set $name to an existing file"
    }
}
set mode   [expr {[info exists ::env(TIMING_MODE)]   ? $::env(TIMING_MODE)   : "cellular"}]
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set report [expr {[info exists ::env(TIMING_REPORT)] ? $::env(TIMING_REPORT) : "build/timing/trace_paths_${mode}_$corner.rpt"}]
file mkdir [file dirname $report]

set flow_corners [list $corner]
source flow/setup.tcl
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc

# ------------------------------------------------------------------------------
# Steps of the update
# ------------------------------------------------------------------------------
set macros [get_cells -quiet {u_trace.u_trace_e0.u_macro u_trace.u_trace_e1.u_macro
                              u_trace.u_trace_o0.u_macro u_trace.u_trace_o1.u_macro}]
if {[llength $macros] != 4} {
    error "trace_paths: found [llength $macros] of the four 512x32 trace SRAMs"
}
set read_data  [get_pins -of_objects $macros -filter "direction == output"]
set macro_ins  [get_pins -of_objects $macros -filter "direction == input"]
set read_regs  [get_cells -quiet {u_trace.data_low* u_trace.data_high*}]
set write_regs [get_cells -quiet {u_trace.write_low* u_trace.write_high*}]
if {![llength $read_data] || ![llength $macro_ins] || ![llength $read_regs] || ![llength $write_regs]} {
    error "trace_paths: no read data, SRAM inputs, read or write registers found"
}

set steps [list \
    read   [list -through $read_data] \
    modify [list -from $read_regs -to $write_regs] \
    write  [list -from $write_regs -to $macro_ins]]

set output [open $report w]
set failures 0
foreach {step selection} $steps {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
    if {![llength $paths]} {
        puts "FAIL trace_paths: no $step path"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    puts [format "TRACE %-6s %+.3f ns  %s -> %s" $step [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $output "# $step"
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 1 {*}$selection -format full_clock_expanded -fields {slew cap fanout} -digits 4
    puts $output [sta::redirect_string_end]
}
close $output
puts "TRACE report $report"
exit [expr {$failures ? 1 : 0}]
