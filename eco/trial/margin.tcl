# ==============================================================================
# margin.tcl
# Core register inputs with setup and hold margin
# ==============================================================================

# Worst slack into a pin at one corner and side, or nothing when a path starts
# outside the core's registers. A register path starts at the launching flop's
# Q pin. Synchronizer stages are left out, because the crossing check wants
# them joined flop to flop.
proc core_register_slack {pin corner side} {
    set slacks {}
    foreach path [find_timing_paths -to $pin -path_delay $side -corner $corner] {
        set start [get_full_name [get_property $path startpoint]]
        if {![string match */Q $start] || [string match *sync* $start]} {
            return ""
        }
        set clocks [list [get_property $path startpoint_clock] [$path target_clk]]
        if {"NULL" in $clocks || [llength [lsearch -all -not -glob [lmap clock $clocks { get_name $clock }] clk_core*]]} {
            return ""
        }
        lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
        return ""
    }
    tcl::mathfunc::min {*}$slacks
}

# Nets whose only load is the data pin of a core register, with more than the
# given setup and hold slack at the slow and at the fast corner. Each entry is
# a dict of the net, its driver and load, and the four slacks.
proc margin_nets {setup_margin hold_margin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL" || [string match *sync* [$inst getName]]} continue
        set net [$data getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

        set pin [sta::find_pin [$inst getName]/D]
        set slacks {}
        foreach corner {slow fast} {
            foreach {side margin} [list max $setup_margin min $hold_margin] {
                set slack [core_register_slack $pin $corner $side]
                if {$slack eq "" || $slack <= $margin} break
                dict set slacks ${corner}_$side $slack
            }
        }
        if {[dict size $slacks] == 4} {
            lappend found [dict create net $net driver $driver load $data slacks $slacks]
        }
    }
    return $found
}
