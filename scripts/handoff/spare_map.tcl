# ==============================================================================
# spare_map.tcl
# Spare cell map and utilization of the final layout
# ==============================================================================

# Usage: HANDOFF_DB=build/flow/results/6_final.odb SPARE_MAP=mannar_dif.spares.txt
#        [SPARE_RELEASES="1.2=build/eco/layout 1.3=build/eco13/layout"]
#        openroad -no_init -exit scripts/handoff/spare_map.tcl
# Exits with 1 when the database holds no spare, a spare flop's clock does
# not trace back to the clock switch, or a used spare is in no ECO's list.

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# ------------------------------------------------------------------------------
# Clock domain of a spare flop
# ------------------------------------------------------------------------------
# The tree is inverters and buffers from the switch's output NAND of each
# domain, so the clock pin is traced back through single-input stages.
proc clock_domain {instance} {
    set net [[$instance findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        switch -glob -- [$source getName] {
            u_clock_switch?u_core_nand { return core }
            u_clock_switch?u_ctrl_nand { return control }
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Spares that an ECO has used
# ------------------------------------------------------------------------------
# A spare is free while every input but the clock hangs on a tie cell and
# every output is open.
proc spare_use {instance} {
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
            return used
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                return used
            }
        }
    }
    return free
}

# The release that used each spare, from each ECO's build folder: the spares
# of its netlist change and the diodes of its route
set used_by [dict create]
foreach entry [expr {[info exists ::env(SPARE_RELEASES)] ? $::env(SPARE_RELEASES) : {}}] {
    if {![regexp {^([0-9.]+)=(.+)$} $entry -> release folder]} {
        puts "FAIL spare_map: unparsed SPARE_RELEASES entry $entry"
        exit 1
    }
    if {![file exists $folder/used_spares.txt]} {
        puts "FAIL spare_map: release $release has no $folder/used_spares.txt"
        exit 1
    }
    foreach list [list $folder/used_spares.txt $folder/diodes.txt] {
        if {![file exists $list]} continue
        set handle [open $list]
        foreach line [split [read $handle] "\n"] {
            if {[string trim $line] eq ""} continue
            set name [lindex $line 0]
            if {[dict exists $used_by $name]} {
                puts "FAIL spare_map: $name is listed by release [dict get $used_by $name] and by release $release"
                exit 1
            }
            dict set used_by $name $release
        }
        close $handle
    }
}

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------
set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
set spares {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_g* [$instance getName]]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spares $instance
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {![llength $spares]} {
    puts "FAIL spare_map: no spare cell in $::env(HANDOFF_DB)"
    exit 1
}

set map [open $::env(SPARE_MAP) w]
puts $map "# Spare cells of mannar_dif, written by scripts/handoff/spare_map.tcl from [file tail $::env(HANDOFF_DB)]"
puts $map "# Place is the lower-left corner in um; domain is the clock of a flop; use is free, used, or the release whose ECO used it."
puts $map [format "%-24s %-22s %10s %10s %-6s %-7s %s" "# instance" "cell" "x" "y" "orient" "domain" "use"]
set used 0
set unlisted {}
set unclocked {}
set flops [dict create]
foreach instance [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares] {
    lassign [$instance getLocation] x y
    set domain "-"
    if {[$instance findITerm CLK] ne "NULL"} {
        set domain [clock_domain $instance]
        if {$domain eq ""} {
            lappend unclocked [$instance getName]
            set domain "none"
        }
        dict incr flops $domain
    }
    set use [expr {[string match sg13g2_tie* [[$instance getMaster] getName]] ? "-" : [spare_use $instance]}]
    if {$use eq "used"} {
        incr used
        if {[dict exists $used_by [$instance getName]]} {
            set use [dict get $used_by [$instance getName]]
            dict unset used_by [$instance getName]
        } elseif {[info exists ::env(SPARE_RELEASES)]} {
            lappend unlisted [$instance getName]
        }
    } elseif {[dict exists $used_by [$instance getName]]} {
        lappend unlisted [$instance getName]
    }
    puts $map [format "%-24s %-22s %10.2f %10.2f %-6s %-7s %s" [$instance getName] [[$instance getMaster] getName] \
                   [microns $x] [microns $y] [$instance getOrient] $domain $use]
}
close $map

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "SPARES %d cells, %.0f um2, %.2f%% of the %.0f um2 of logic cells; flops by domain: %s; used: %d" \
          [llength $spares] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area $flops $used]
puts [format "UTILIZATION logic cells and SRAMs %.1f%% of the core, %.1f%% with the spares" \
          [expr {100 * ($cell_area + $macro_area) / $core_area}] \
          [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
if {[llength $unclocked]} {
    puts "FAIL spare_map: [llength $unclocked] spare flops without a traced clock: [lrange $unclocked 0 4]"
    exit 1
}
if {[llength $unlisted] || [dict size $used_by]} {
    puts "FAIL spare_map: used spares in no ECO's list, or listed spares not used: [concat $unlisted [dict keys $used_by]]"
    exit 1
}
puts "PASS spare_map: [llength $spares] spares written to $::env(SPARE_MAP)"
