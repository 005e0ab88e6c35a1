# ==============================================================================
# trial.tcl
# Trial ECO: two spare inverters in series into a net
# ==============================================================================

set flow_corners {slow fast}
source flow/setup.tcl
source eco/trial/margin.tcl
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir

read_db $::env(ECO_START_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(ECO_START_SPEF)
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
    global block
    expr {$value / double([$block getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Free spare inverter pairs
# ------------------------------------------------------------------------------
# A pair is free while both inputs hang on a tie cell and both outputs are
# open.
proc tie_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return $net
}

proc is_free_inverter {inst} {
    if {$inst eq "NULL" || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        return 0
    }
    set output [[$inst findITerm Y] getNet]
    expr {[tie_net [$inst findITerm A]] ne "" && ($output eq "NULL" || [llength [$output getITerms]] == 1)}
}

set pairs {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+)_inv0$} [$inst getName] -> group]} continue
    set second [$block findInst ${group}_inv1]
    if {[is_free_inverter $inst] && [is_free_inverter $second]} {
        lassign [centre $inst] x0 y0
        lassign [centre $second] x1 y1
        lappend pairs [list $group $inst $second [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
puts "TRIAL free spare inverter pairs: [llength $pairs]"

# ------------------------------------------------------------------------------
# Net with margin, and the nearest pair
# ------------------------------------------------------------------------------
set setup_margin 1.0
set hold_margin  0.3
set candidates [margin_nets $setup_margin $hold_margin]
puts "TRIAL nets with over $setup_margin ns of setup and $hold_margin ns of hold slack at both corners: [llength $candidates]"

set best ""
foreach candidate $candidates {
    lassign [centre [[dict get $candidate driver] getInst]] x0 y0
    lassign [centre [[dict get $candidate load] getInst]] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach pair $pairs {
        set distance [expr {abs([lindex $pair 3] - $x) + abs([lindex $pair 4] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate $pair]
        }
    }
}
if {$best eq ""} {
    error "trial: no free spare inverter pair, or no net with margin"
}
lassign $best distance candidate pair
lassign $pair group first second
set cut_net [dict get $candidate net]
set load    [dict get $candidate load]
set driver  [dict get $candidate driver]
puts [format "TRIAL net %s: %s/%s to %s/%s, %s, %.1f um from the net's middle" [$cut_net getName] \
    [[$driver getInst] getName] [[$driver getMTerm] getName] [[$load getInst] getName] [[$load getMTerm] getName] \
    $group [microns $distance]]
set slacks [dict get $candidate slacks]
puts [format "TRIAL slack (ns): setup %.3f slow, %.3f fast; hold %.3f slow, %.3f fast" \
    [dict get $slacks slow_max] [dict get $slacks fast_max] [dict get $slacks slow_min] [dict get $slacks fast_min]]

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------
# The driver keeps the cut net, which now ends at the first inverter. The
# inverters lose their dont_touch, as they are spares no longer, and their
# tie nets keep theirs for the rest of the group.
set tie_nets [lsort -unique [list [tie_net [$first findITerm A]] [tie_net [$second findITerm A]]]]
set tie_marks [lmap net $tie_nets { $net isDoNotTouch }]
foreach net $tie_nets {
    $net setDoNotTouch 0
}
foreach inst [list $first $second] {
    $inst setDoNotTouch 0
    foreach pin {A Y} {
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        $iterm disconnect
        if {$pin eq "Y" && $net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
foreach net $tie_nets mark $tie_marks {
    $net setDoNotTouch $mark
}

foreach name {eco_trial_inverted eco_trial_restored} {
    if {[$block findNet $name] ne "NULL"} {
        error "trial: the database already has a net $name"
    }
}
set inverted [odb::dbNet_create $block eco_trial_inverted]
set restored [odb::dbNet_create $block eco_trial_restored]
$load disconnect
[$first findITerm A]  connect $cut_net
[$first findITerm Y]  connect $inverted
[$second findITerm A] connect $inverted
[$second findITerm Y] connect $restored
$load connect $restored

# The changed nets lose their wires here, and the held-net route gives them
# new ones.
set changed [concat [list $cut_net $inverted $restored] $tie_nets]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ------------------------------------------------------------------------------
# Patched DEF, changed nets and dont_touch marks
# ------------------------------------------------------------------------------
write_def $eco_dir/1_patched.def

set handle [open $eco_dir/changed_nets.txt w]
foreach net $changed {
    puts $handle [$net getName]
}
close $handle

set handle [open $eco_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $handle "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $handle "net [$net getName]"
    }
}
close $handle
puts "TRIAL changed nets: [join [lmap net $changed { $net getName }] {, }]"
