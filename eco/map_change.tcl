# ==============================================================================
# map_change.tcl
# Map a netlist change onto free spare cells
# ==============================================================================

# The ECO's netlist script sets tap, taps, moved_pins, registers, gates and
# register_reset, and then sources this file.

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------
# A spare is free while every input hangs on a tie cell and every output is
# open.
proc tie_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [master [$driver getInst]]]} {
        return ""
    }
    return $net
}

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm isInputSignal] && [tie_net $iterm] eq ""} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# Spares are taken nearest the middle of the taps' drivers, from the spare
# map of the start, which gives each spare flop's clock domain.
set sum_x 0
set sum_y 0
foreach role [array names tap] {
    lassign [centre [[$tap($role) getFirstOutput] getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set middle_x [expr {$sum_x / [array size tap]}]
set middle_y [expr {$sum_y / [array size tap]}]
puts [format "NETLIST taps: %d, around (%.1f, %.1f) um" [array size tap] [microns $middle_x] [microns $middle_y]]

# An ECO script may set avoid_clock_wires to leave out the spare gates that a
# clock net crosses.
set under_clock [dict create]
if {[info exists avoid_clock_wires] && $avoid_clock_wires} {
    set under_clock [spares_under_clock_wires]
}

set free [dict create]
set handle [open $::env(ECO_SPARE_MAP)]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name cell x y orient domain
    if {![regexp {^spare_g\d+_([a-z]+)\d*$} $name -> kind]} {
        error "netlist: unparsed spare map line: $line"
    }
    set inst [find_object instance $name]
    if {[master $inst] ne $cell} {
        error "netlist: $name is [master $inst] in the database and $cell in the spare map"
    }
    if {$kind eq "flop"} {
        set kind ${domain}_flop
    }
    if {![is_free $inst]} continue
    if {![string match *_flop $kind] && [dict exists $under_clock $name]} {
        puts "NETLIST left out: $name, under clock net [dict get $under_clock $name]"
        continue
    }
    dict lappend free $kind $inst
}
close $handle

proc take {kind x y} {
    global free
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
        error "netlist: no free spare of kind $kind is left"
    }
    set best ""
    foreach inst [dict get $free $kind] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    set inst [lindex $best 1]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    return $inst
}

# ------------------------------------------------------------------------------
# Spares for each register and gate
# ------------------------------------------------------------------------------
# The registers go nearest the middle of the taps. Each gate then goes nearest
# the middle of what it connects to that is placed already: the drivers of its
# taps, the spares of its inputs and the pin that it drives.
set used {}
foreach {register next} $registers {
    set spare($register) [take control_flop $middle_x $middle_y]
    lappend used $spare($register) $register
}
foreach {kind output inputs} $gates {
    set anchors {}
    foreach {pin source} $inputs {
        if {[regexp {^tap:(.+)$} $source -> role]} {
            lappend anchors [[$tap($role) getFirstOutput] getInst]
        } elseif {[info exists spare([lindex [split $source .] 0])]} {
            lappend anchors $spare([lindex [split $source .] 0])
        }
    }
    if {[dict exists $moved_pins $output]} {
        lappend anchors [[dict get $moved_pins $output] getInst]
    }
    foreach {register next} $registers {
        if {$next eq $output} {
            lappend anchors $spare($register)
        }
    }
    set x $middle_x
    set y $middle_y
    if {[llength $anchors]} {
        set x 0
        set y 0
        foreach anchor $anchors {
            lassign [centre $anchor] anchor_x anchor_y
            set x [expr {$x + $anchor_x / double([llength $anchors])}]
            set y [expr {$y + $anchor_y / double([llength $anchors])}]
        }
    }
    set spare($output) [take $kind $x $y]
    lappend used $spare($output) $output
}
foreach {inst role} $used {
    lassign [centre $inst] x y
    puts [format "NETLIST spare %-20s %-22s %-18s %6.1f um from the taps" [$inst getName] [master $inst] $role \
        [microns [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]]
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------
# A used spare leaves its ties and loses its dont_touch, as it is a spare no
# longer. The tie nets keep theirs for the rest of each group.
set changed [dict create]
proc changed {net} {
    global changed
    dict set changed [$net getName] $net
}

foreach {inst role} $used {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm isInputSignal]} {
            set mark [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $mark
            changed $net
        } else {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
}

proc new_net {name} {
    global block
    set full eco_$name
    if {[$block findNet $full] ne "NULL"} {
        error "netlist: the database already has a net $full"
    }
    set net [odb::dbNet_create $block $full]
    changed $net
    return $net
}

# Register outputs and gate outputs first, so that every input finds its net
foreach {register next} $registers {
    foreach pin {Q Q_N} {
        set net_of($register.$pin) [new_net ${register}_[string map {Q_N q_n Q q} $pin]]
        [$spare($register) findITerm $pin] connect $net_of($register.$pin)
    }
}
foreach {kind output inputs} $gates {
    set net_of($output) [new_net $output]
    set pin [expr {$kind in {xor mux buf} ? "X" : "Y"}]
    [$spare($output) findITerm $pin] connect $net_of($output)
}

proc input_net {source} {
    global tap net_of
    if {[regexp {^tap:(.+)$} $source -> role]} {
        changed $tap($role)
        return $tap($role)
    }
    if {![info exists net_of($source)]} {
        error "netlist: $source is no tap, register output or gate"
    }
    return $net_of($source)
}

foreach {kind output inputs} $gates {
    foreach {pin source} $inputs {
        set iterm [$spare($output) findITerm $pin]
        if {$iterm eq "NULL"} {
            error "netlist: [master $spare($output)] has no pin $pin"
        }
        $iterm connect [input_net $source]
    }
}
foreach {register next} $registers {
    [$spare($register) findITerm D] connect $net_of($next)
    [$spare($register) findITerm RESET_B] connect $tap($register_reset)
}
if {[llength $registers]} {
    changed $tap($register_reset)
}

dict for {output iterm} $moved_pins {
    changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net_of($output)
}

# ------------------------------------------------------------------------------
# Fanout of the taps
# ------------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on every tap. A tap that the change takes
# past it gets a spare buffer near its driver, which drives the new gates' pins
# and, scan inputs first, as many of the tap's loads as bring the tap back to
# the limit.
set fanout_limit 8
proc input_pins {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

foreach {role name driver_master meaning} $taps {
    set net $tap($role)
    set loads [input_pins $net]
    if {[llength $loads] <= $fanout_limit} continue

    lassign [centre [[$net getFirstOutput] getInst]] x y
    set buffer [take buf $x $y]
    set buffered [new_net ${role}_buffered]
    $buffer setDoNotTouch 0
    set tie [[$buffer findITerm A] getNet]
    set mark [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    [$buffer findITerm A] disconnect
    $tie setDoNotTouch $mark
    changed $tie
    [$buffer findITerm X] connect $buffered
    [$buffer findITerm A] connect $net
    lappend used $buffer ${role}_buffered

    set spare_pins {}
    set scan_pins {}
    set other_pins {}
    foreach iterm $loads {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            lappend spare_pins $iterm
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan_pins $iterm
        } else {
            lappend other_pins $iterm
        }
    }
    set excess [expr {[llength $loads] + 1 - $fanout_limit}]
    set moving [lrange [concat $spare_pins $scan_pins $other_pins] 0 [expr {max($excess, [llength $spare_pins]) - 1}]]
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $buffered
    }
    puts [format "NETLIST fanout: %s (%s) had %d loads, %s now drives %d of them" $role [$net getName] \
        [llength $loads] [$buffer getName] [llength $moving]]
}

# Register outputs that no gate reads stay open
foreach {register next} $registers {
    foreach pin {Q Q_N} {
        set net $net_of($register.$pin)
        if {[llength [$net getITerms]] == 1} {
            [$spare($register) findITerm $pin] disconnect
            dict unset changed [$net getName]
            odb::dbNet_destroy $net
        }
    }
}

# The changed nets lose their wires here, and the held-net route gives them
# new ones.
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ------------------------------------------------------------------------------
# Patched DEF, changed nets, used spares and dont_touch marks
# ------------------------------------------------------------------------------
write_def $eco_dir/1_patched.def

set handle [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $handle $name
}
close $handle

set handle [open $eco_dir/used_spares.txt w]
foreach {inst role} $used {
    puts $handle "[$inst getName] $role"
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
puts "NETLIST spares used: [expr {[llength $used] / 2}]; changed nets: [dict size $changed]"
