# ==============================================================================
# write_spef.tcl
# Parasitics of the final block by RC corner
# ==============================================================================

set database    [expr {[info exists ::env(HANDOFF_DB)]  ? $::env(HANDOFF_DB)  : "build/flow/results/6_final.odb"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir

set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2
set rules     $kit_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set tech_lef  $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# ------------------------------------------------------------------------------
# Via resistance of the kit
# ------------------------------------------------------------------------------
# The extraction takes each via's resistance from its definition, which the
# database holds from the technology LEF (Via1 at 20 ohm). The platform's wire
# models set the cut layers themselves to a tenth of that, and every stage
# saved those values. The kit's technology LEF is the source for both here, as
# it is for sign-off, and a via definition that differs from it stops the run.
set cut_ohms {}
set input [open $tech_lef]
set layer ""
set type ""
foreach line [split [read $input] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> layer]} {
        set type ""
    } elseif {[regexp {^TYPE\s+(\w+)} $line -> type]} {
    } elseif {$type eq "CUT" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]
              && ![dict exists $cut_ohms $layer]} {
        dict set cut_ohms $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $layer} {
        set layer ""
        set type ""
    }
}
close $input

read_db $database

set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {![dict exists $cut_ohms $name]} {
        lappend missing $name
        continue
    }
    puts [format "SPEF cut %-8s %6.2f ohm in the database, %6.2f ohm in the kit" \
              $name [$layer getResistance] [dict get $cut_ohms $name]]
    $layer setResistance [dict get $cut_ohms $name]
}
if {[llength $missing]} {
    error "write_spef: no kit resistance for cut layers $missing"
}

set checked 0
foreach via [[ord::get_db_tech] getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
        set kit_ohms [dict get $cut_ohms [$layer getName]]
        if {abs([$via getResistance] - $kit_ohms) > 1e-6} {
            error "write_spef: via [$via getName] has [$via getResistance] ohm, the kit's [$layer getName] $kit_ohms ohm"
        }
        incr checked
        break
    }
}
if {!$checked} {
    error "write_spef: the database holds no via definitions to check"
}
puts "SPEF $checked via definitions carry the kit's cut resistance"

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $handoff_dir/mannar_dif_typ.spef
puts "SPEF mannar_dif_typ.spef written"

# ------------------------------------------------------------------------------
# RC corners
# ------------------------------------------------------------------------------
# The kit's rules are nominal only. Sign-off takes the maximum and minimum RC
# as the nominal capacitance times 1.12 and 0.88, with the same resistance, so
# both corners are scaled from the one extraction. adjust_rc scales the
# extracted values, not those of the previous call, and the totals of every
# file are compared with the nominal ones to prove it.
proc spef_totals {file} {
    set input [open $file]
    set capacitance 0.0
    set resistance 0.0
    set nets 0
    set section ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\*D_NET \S+ (\S+)} $line -> total]} {
            set capacitance [expr {$capacitance + $total}]
            incr nets
        } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
        } elseif {$section eq "RES" && [llength $line] == 4} {
            set resistance [expr {$resistance + [lindex $line 3]}]
        }
    }
    close $input
    return [list $capacitance $resistance $nets]
}

lassign [spef_totals $handoff_dir/mannar_dif_typ.spef] typ_capacitance typ_resistance typ_nets
puts [format "SPEF typ  %6d nets, %10.3f pF, %12.1f ohm" $typ_nets $typ_capacitance $typ_resistance]

#              factor
foreach {corner factor} {
    slow       1.12
    fast       0.88
} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $handoff_dir/mannar_dif_$corner.spef

    lassign [spef_totals $handoff_dir/mannar_dif_$corner.spef] capacitance resistance nets
    set ratio [expr {$capacitance / $typ_capacitance}]
    puts [format "SPEF %-4s %6d nets, %10.3f pF, %12.1f ohm, capacitance x %.5f" \
              $corner $nets $capacitance $resistance $ratio]
    if {$nets != $typ_nets || abs($ratio - $factor) > 1e-4
        || abs($resistance - $typ_resistance) > 1e-6 * $typ_resistance} {
        error "write_spef: mannar_dif_$corner.spef is not the nominal extraction with capacitance x $factor"
    }
    puts "SPEF mannar_dif_$corner.spef written"
}
