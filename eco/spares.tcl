# ==============================================================================
# spares.tcl
# Procedures of the netlist ECOs on spare cells
# ==============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
    global block
    expr {$value / double([$block getDbUnitsPerMicron])}
}

proc find_object {kind name} {
    global block
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object eq "NULL"} {
        error "netlist: the start's netlist has no $kind $name"
    }
    return $object
}

proc master {inst} {
    [$inst getMaster] getName
}

# Each tap's driver is checked before the tap is used, because the names
# hold for the start's netlist alone.
proc check_taps {taps} {
    global tap
    foreach {role name driver_master meaning} $taps {
        set net [find_object net $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [master [$driver getInst]] ne $driver_master} {
            error "netlist: tap $role ($name) is not driven by $driver_master"
        }
        set tap($role) $net
    }
}

# Pins that the ECO moves to a new net, with the net they leave
proc load_pin {register via_pin expected_master pin expected_net} {
    set flop [find_object instance $register]
    set gate [[[[$flop findITerm $via_pin] getNet] getFirstOutput] getInst]
    if {[master $gate] ne $expected_master} {
        error "netlist: the $via_pin input of $register is not driven by $expected_master"
    }
    set iterm [$gate findITerm $pin]
    if {[$iterm getNet] ne $expected_net} {
        error "netlist: [$gate getName]/$pin is not on [$expected_net getName]"
    }
    return $iterm
}

# ------------------------------------------------------------------------------
# Spares under clock wiring
# ------------------------------------------------------------------------------
# The held-net route never releases a clock net, so a spare whose cell a
# clock net crosses on Metal1 or Metal2 can be left without pin access, and
# the route then ends on a short with the clock. Returns the names of the
# spares that a clock wire or via overlaps.
proc is_clock_net {net} {
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
        return [expr {[$net getSigType] eq "CLOCK"}]
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc spares_under_clock_wires {} {
    global block
    set grid 10000
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {![string match spare_g* [$inst getName]]} continue
        set box [$inst getBBox]
        for {set gx [expr {[$box xMin] / $grid}]} {$gx <= [$box xMax] / $grid} {incr gx} {
            for {set gy [expr {[$box yMin] / $grid}]} {$gy <= [$box yMax] / $grid} {incr gy} {
                dict lappend cells $gx,$gy $inst
            }
        }
    }

    set covered [dict create]
    set path_items [odb::dbWirePathItr]
    set wire_path  [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || ![is_clock_net $net]} continue
        $path_items begin $wire
        while {[$path_items getNextPath $wire_path]} {
            while {[$path_items getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
                for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
                    for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                        if {![dict exists $cells $gx,$gy]} continue
                        foreach inst [dict get $cells $gx,$gy] {
                            set box [$inst getBBox]
                            if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
                                dict set covered [$inst getName] [$net getName]
                            }
                        }
                    }
                }
            }
        }
    }
    return $covered
}
