# ==============================================================================
# write_sdc.tcl
# Stand-alone SDC of each mode for the hand-off
# ==============================================================================

set database    [expr {[info exists ::env(HANDOFF_DB)]  ? $::env(HANDOFF_DB)  : "build/flow/results/6_final.odb"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set handoff_modes {cellular general shift}

# ------------------------------------------------------------------------------
# One session per mode
# ------------------------------------------------------------------------------
if {![info exists ::env(HANDOFF_MODE)]} {
    set sessions {}
    foreach handoff_mode $handoff_modes {
        set ::env(HANDOFF_MODE) $handoff_mode
        dict set sessions $handoff_mode \
            [open "|[list openroad -no_init -no_splash -exit -threads 1 [info script]] 2>@1"]
    }
    unset ::env(HANDOFF_MODE)

    set failures 0
    dict for {handoff_mode channel} $sessions {
        set output [read $channel]
        if {[catch {close $channel}]} {
            puts $output
            puts "SDC $handoff_mode failed"
            incr failures
        } else {
            puts [join [lsearch -all -inline [split $output \n] "SDC *"] \n]
        }
    }
    exit [expr {$failures ? 1 : 0}]
}

set handoff_mode $::env(HANDOFF_MODE)
if {$handoff_mode ni $handoff_modes} {
    error "write_sdc: no mode $handoff_mode"
}

# ------------------------------------------------------------------------------
# Database with the three corners
# ------------------------------------------------------------------------------
# The port budgets take their reference register from the clock arrivals of
# every corner read here, so the register is the same at slow, typ and fast.
set flow_corners {slow typ fast}
source flow/setup.tcl
read_db $database
foreach rc_corner $flow_corners {
    read_spef -corner $rc_corner $handoff_dir/mannar_dif_$rc_corner.spef
}

# ==============================================================================
# Recorder
# ==============================================================================
namespace eval recorder {
    variable sdc_dir [file normalize sdc]
    variable calls {}
    variable sources {}

    # Commands carried into the hand-off, and those of them that must give
    # their reason
    variable recorded {
        create_clock create_generated_clock set_sense set_case_analysis
        set_input_delay set_output_delay set_driving_cell set_load
        set_max_delay set_false_path set_clock_groups
        set_clock_uncertainty set_timing_derate set_propagated_clock set_max_transition
    }
    variable explained {
        create_generated_clock set_sense set_case_analysis
        set_max_delay set_false_path set_clock_groups
    }

    # Every other command that changes constraints or the netlist stops the run
    variable refused {
        set_min_delay set_multicycle_path set_disable_timing group_path set_data_check
        set_clock_latency set_clock_transition set_clock_sense set_clock_gating_check
        set_ideal_network set_ideal_latency set_ideal_transition set_min_pulse_width
        set_max_time_borrow set_input_transition set_drive set_fanout_load set_port_fanout_number
        set_max_capacitance set_min_capacitance set_max_fanout set_max_area set_resistance
        set_logic_zero set_logic_one set_logic_dc set_operating_conditions set_units
        set_wire_load_model set_wire_load_mode set_wire_load_min_block_size
        set_wire_load_selection_group set_disable_inferred_clock_gating
        set_assigned_delay set_assigned_check set_assigned_transition
        set_max_dynamic_power set_max_leakage_power set_voltage create_voltage_area
        set_level_shifter_strategy set_level_shifter_threshold
        unset_case_analysis unset_clock_latency unset_clock_transition unset_clock_uncertainty
        unset_data_check unset_disable_timing unset_input_delay unset_output_delay
        unset_path_exceptions unset_propagated_clock unset_timing_derate unset_clock_groups
        delete_clock delete_generated_clock remove_clock_gating_check
        read_spef read_sdf set_load_parasitics make_instance delete_instance replace_cell
        connect_pin disconnect_pin make_net delete_net
    }

    proc wrap {command} {
        set origin [namespace origin ::$command]
        set real [namespace qualifiers $origin]::recorded_$command
        rename $origin $real
        interp alias {} $origin {} ::recorder::call $command $real
        if {$origin ne "::$command"} {
            catch {rename ::$command {}}
            interp alias {} ::$command {} ::recorder::call $command $real
        }
    }

    proc start {} {
        variable recorded
        variable refused
        foreach command [concat $recorded $refused] {
            if {[info commands ::$command] ne ""} {
                wrap $command
            }
        }
    }

    # The (file line) of each level of the mode constraints that led to the
    # call, innermost first, up to the file that was sourced
    proc sites {} {
        variable sdc_dir
        set found {}
        for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
            set file [file normalize [dict get $frame file]]
            if {[file dirname $file] ne $sdc_dir} continue
            if {[llength $found] && [regexp {^\s*source\s} [dict get $frame cmd]]} break
            lappend found [list $file [dict get $frame line]]
        }
        return $found
    }

    proc call {command real args} {
        variable calls
        variable refused
        set sites [sites]
        if {$command in $refused} {
            error "write_sdc: $command at [join [lindex $sites 0] :] is not carried into the hand-off SDC"
        }
        set words [list $command]
        foreach argument $args {
            lappend words [word $argument]
        }
        lappend calls [list $command $words $sites]

        # The timer reads the calling frames as lists, which an expanded
        # argument in the command text would break
        set executed [linsert $args 0 $real]
        uplevel 1 $executed
    }

    # ------------------------------------------------------------------------------
    # Arguments as SDC words
    # ------------------------------------------------------------------------------
    # A list of timer objects becomes a query by name. Instance names keep the
    # netlist's escaped brackets, so that a bus subscript is never read into
    # them, while port and library pin names keep their plain bus bits.
    proc escaped {name} {
        return [string map {[ \\[ ] \\]} $name]
    }

    proc object_name {object type} {
        switch $type {
            Port     { return [list ports [sta::get_full_name $object]] }
            Clock    { return [list clocks [sta::get_name $object]] }
            Instance { return [list cells [escaped [sta::get_full_name $object]]] }
            Pin {
                set name [sta::get_full_name $object]
                if {[$object is_top_level_port]} {
                    return [list ports $name]
                }
                set divider [string last / $name]
                set instance [string range $name 0 [expr {$divider - 1}]]
                return [list pins "[escaped $instance][string range $name $divider end]"]
            }
        }
        error "write_sdc: no SDC name for a $type object"
    }

    proc word {argument} {
        if {$argument eq ""} {
            error "write_sdc: an empty argument constrains nothing"
        }
        set objects {}
        if {[string is list $argument]} {
            set objects $argument
        }
        set names {}
        set kind ""
        foreach object $objects {
            if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
                set names {}
                break
            }
            lassign [object_name $object $type] object_kind name
            if {$kind ne "" && $object_kind ne $kind} {
                error "write_sdc: one argument mixes $kind and $object_kind"
            }
            set kind $object_kind
            lappend names $name
        }
        # expr would give a number back in its own format, so plain words
        # are returned as they came
        if {![llength $names] && [regexp {^[-+\w.:]+$} $argument]} {
            return $argument
        } elseif {![llength $names]} {
            return "{$argument}"
        }

        # The query must find the same objects again
        set query "get_$kind {[join $names]}"
        set found [lmap object [uplevel #0 $query] {get_full_name $object}]
        if {[lsort $found] ne [lsort [lmap object $objects {get_full_name $object}]]} {
            error "write_sdc: '$query' does not find the objects it names"
        }
        return "\[$query\]"
    }

    # ------------------------------------------------------------------------------
    # Comments of the mode constraints
    # ------------------------------------------------------------------------------
    proc source_lines {file} {
        variable sources
        if {![dict exists $sources $file]} {
            set input [open $file]
            dict set sources $file [split [read $input] \n]
            close $input
        }
        return [dict get $sources $file]
    }

    proc ruler {line} {
        return [regexp {^\s*#\s*-{20,}\s*$} $line]
    }

    proc comment {line} {
        return [regexp {^\s*#} $line]
    }

    # The comment block above the statement that holds the line, without the
    # section title
    proc comment_above {file line} {
        set lines [source_lines $file]
        set index [expr {$line - 2}]
        while {$index >= 0 && [string trim [lindex $lines $index]] ne "" && ![comment [lindex $lines $index]]} {
            incr index -1
        }
        set block {}
        while {$index >= 0 && [comment [lindex $lines $index]] && ![ruler [lindex $lines $index]]} {
            set block [linsert $block 0 [string trim [lindex $lines $index]]]
            incr index -1
        }
        return $block
    }

    proc reason {sites} {
        foreach site $sites {
            set block [comment_above {*}$site]
            if {[llength $block]} {
                return $block
            }
        }
        return {}
    }

    # The ruled title of the section that holds the line
    proc section {sites} {
        lassign [lindex $sites 0] file line
        set lines [source_lines $file]
        for {set index [expr {$line - 2}]} {$index >= 2} {incr index -1} {
            if {[ruler [lindex $lines $index]] && [ruler [lindex $lines $index-2]]} {
                return [string trim [regsub {^\s*#} [lindex $lines $index-1] {}]]
            }
        }
        return ""
    }
}

# ==============================================================================
# Mode constraints as executed
# ==============================================================================
# Sign-off reads the mode files once the tree exists, which the files learn
# from ::clock_tree_built.
set ::clock_tree_built 1
recorder::start
if {[catch {uplevel #0 [list source sdc/$handoff_mode.sdc]}]} {
    puts $::errorInfo
    exit 1
}
set calls $recorder::calls

set counts {}
foreach call $calls {
    dict incr counts [lindex $call 0]
}
foreach command {create_clock set_input_delay set_output_delay set_clock_uncertainty} {
    if {![dict exists $counts $command]} {
        error "write_sdc: the $handoff_mode constraints hold no $command"
    }
}

# Reference register of each clock's port budgets
set references {}
foreach call $calls {
    set words [lindex $call 1]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} continue
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    dict set references $clock [lindex $words $at+1] 1
}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "write_sdc: $clock has the reference pins [dict keys $pins]"
    }
}

# ==============================================================================
# SDC file
# ==============================================================================
set ruler "# [string repeat - 78]"

# The description line of the mode file's banner
set mode_lines [recorder::source_lines [file normalize sdc/$handoff_mode.sdc]]
set mode_title [string trim [regsub {^#} [lindex $mode_lines 2] {}]]
if {![regexp {^# =+$} [lindex $mode_lines 0]] || $mode_title eq ""} {
    error "write_sdc: sdc/$handoff_mode.sdc has no banner to take the title from"
}

set text {}
lappend text "# [string repeat = 78]" "# mannar_dif_$handoff_mode.sdc" "# $mode_title" "# [string repeat = 78]"
lappend text \
    "# Generated by scripts/handoff/write_sdc.tcl from the $handoff_mode mode constraints" \
    "# of the block, as the timer executed them on the final database. Edit the" \
    "# mode constraints and generate the file again rather than editing it." \
    "#" \
    "# Port budgets count from the mean clock arrival at the registers that the" \
    "# ports meet. Each clock's budgets take one register as -reference_pin, the one" \
    "# nearest the mean at the slow, typ and fast corners together:"
dict for {clock pins} $references {
    lappend text [format "#   %-9s %s" $clock [string map {"\[get_pins \{" "" "\}\]" ""} [lindex [dict keys $pins] 0]]]
}
lappend text \
    "# Sign-off picks the nearest register at each corner on its own. A timer keeps" \
    "# one reference pin for each port and clock edge, so a slow-corner register for" \
    "# -max beside a fast-corner register for -min would not survive reading. The" \
    "# shared register serves both, and a budget moves from sign-off's by the" \
    "# difference in latency between the two registers at that corner." \
    "#" \
    "# Sign-off times with propagated clocks (set below), on-chip variation, and" \
    "# the recovery, removal and clock-gating checks enabled. Units are those of" \
    "# the kit's Liberty files: ns and pF."

set previous_section ""
set previous_reason {}
foreach call $calls {
    lassign $call command words sites
    set section [recorder::section $sites]
    set reason {}
    if {$command in $recorder::explained} {
        set reason [recorder::reason $sites]
        if {![llength $reason]} {
            error "write_sdc: no comment gives the reason for $command at [join [lindex $sites 0] :]"
        }
    }

    if {$section ne $previous_section} {
        lappend text "" $ruler "# $section" $ruler
        set previous_section $section
        set previous_reason {}
    }
    if {$reason ne $previous_reason} {
        if {[lindex $text end] ne $ruler} {
            lappend text ""
        }
        lappend text {*}$reason
        set previous_reason $reason
    }

    # Long commands continue on indented lines. An option stays with its value
    # and a query with its first name.
    set pieces {}
    foreach piece [split [join $words] " "] {
        set last [lindex $pieces end]
        if {[regexp {^\[get_\w+$} $last]
            || ([regexp {^-[a-z_]+$} $last] && ![regexp {^(\[|-[a-z])} $piece])} {
            lset pieces end "$last $piece"
        } else {
            lappend pieces $piece
        }
    }
    set line ""
    set lines {}
    foreach piece $pieces {
        if {$line ne "" && [string length "$line $piece"] > 96} {
            lappend lines "$line \\"
            set line "    $piece"
        } elseif {$line eq ""} {
            set line $piece
        } else {
            append line " $piece"
        }
    }
    lappend text {*}$lines $line
}

set sdc_text "[join $text \n]\n"
foreach local [list [file normalize .] $::env(PDK_ROOT) $::env(FLOW_HOME) /opt/ /var/ /tmp/ /home/] {
    if {[string first $local $sdc_text] >= 0} {
        error "write_sdc: the SDC names the path $local of this machine"
    }
}

file mkdir $handoff_dir
set output [open $handoff_dir/mannar_dif_$handoff_mode.sdc w]
puts -nonewline $output $sdc_text
close $output
puts "SDC mannar_dif_$handoff_mode.sdc written: [join [lmap {command count} [lsort -stride 2 $counts] {list $count $command}] {, }]"
