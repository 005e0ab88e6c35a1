# ==============================================================================
# check_lef.tcl
# Abstract LEF against the final block
# ==============================================================================

# Usage: [LEF_FILE=build/handoff/mannar_dif.lef] [HANDOFF_DB=build/flow/results/6_final.odb]
#        openroad -no_init -exit -threads 2 scripts/handoff/check_lef.tcl
# Prints one PASS or FAIL line per item and exits with 1 on any FAIL. A line of
# the LEF that is not read, or a warning of OpenROAD's LEF reader, is a FAIL.

set lef_file [expr {[info exists ::env(LEF_FILE)]   ? $::env(LEF_FILE)   : "build/handoff/mannar_dif.lef"}]
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/flow/results/6_final.odb"}]
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The chip's grid runs on the layers above this one
set top_layer TopMetal1

# ------------------------------------------------------------------------------
# Reader session
# ------------------------------------------------------------------------------
# The check runs itself with LEF_LOAD set to read the LEF in a fresh session.
if {[info exists ::env(LEF_LOAD)]} {
    read_lef $tech_lef
    puts "LEF LOAD start"
    read_lef $::env(LEF_LOAD)
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set models [llength [lmap mterm [$master getMTerms] {
                if {![$mterm hasDefaultAntennaModel]} continue
                set mterm
            }]]
            puts "LEF LOADED [$master getName] [llength [$master getMTerms]] [llength [$master getObstructions]] $models"
        }
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------
set failures 0
proc verdict {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

proc finish {} {
    global failures lef_file
    if {$failures} {
        puts "LEF CHECK FAILED: $lef_file, $failures failures"
        exit 1
    }
    puts "LEF CHECK PASSED: $lef_file"
    exit 0
}

# The first few of a list of names, for a FAIL line
proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown {, }]
}

# ", LABEL N: names" for a FAIL line, or nothing for an empty list
proc listed {label names} {
    if {![llength $names]} {
        return ""
    }
    return ", $label [llength $names]: [some $names]"
}

foreach file [list $lef_file $database $tech_lef] {
    if {![file readable $file]} {
        verdict inputs 0 "cannot read $file"
        finish
    }
}

# ------------------------------------------------------------------------------
# LEF text
# ------------------------------------------------------------------------------
# Read are the statements that write_abstract_lef writes, plus ORIGIN and the
# pin antenna statements that lef_antenna.tcl writes. VERSION and DIVIDERCHAR
# are read and not checked. Any other statement is unread.
set input [open $lef_file]
set lines [split [read $input] \n]
close $input

set number      0
set context     library
set unread      {}
set macros      {}
set lef_units   ""
set bus_chars   {[]}
set foreign     ""
set origin      {0 0}
set class       ""
set size        ""
set pins        {}
set obstruction {}
set real        {-?[0-9]+(?:\.[0-9]+)?}

foreach line $lines {
    incr number
    set text [regsub -all {\s+} [string trim $line] " "]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set known 1
    switch $context {
        library {
            if {[regexp {^(VERSION \S+|DIVIDERCHAR "\S") ;$} $text]} {
            } elseif {[regexp {^BUSBITCHARS "(\S\S)" ;$} $text -> bus_chars]} {
            } elseif {$text eq "UNITS"} {
                set context units
            } elseif {[regexp {^MACRO (\S+)$} $text -> macro]} {
                lappend macros $macro
                set context macro
            } elseif {$text eq "END LIBRARY"} {
                set context end
            } else {
                set known 0
            }
        }
        units {
            if {[regexp {^DATABASE MICRONS ([0-9]+) ;$} $text -> lef_units]} {
            } elseif {$text eq "END UNITS"} {
                set context library
            } else {
                set known 0
            }
        }
        macro {
            if {[regexp {^FOREIGN (\S+) (.*) ;$} $text -> name place]} {
                set foreign [list $name {*}$place]
            } elseif {[regexp {^CLASS (.+) ;$} $text -> class]} {
            } elseif {[regexp "^ORIGIN ($real) ($real) ;\$" $text -> x y]} {
                set origin [list $x $y]
            } elseif {[regexp "^SIZE ($real) BY ($real) ;\$" $text -> width height]} {
                set size [list $width $height]
            } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
                lappend pins $pin
                set direction($pin) ""
                set use($pin) ""
                set shapes($pin) {}
                set antenna($pin) {}
                set context pin
            } elseif {$text eq "OBS"} {
                set layer ""
                set context obs
            } elseif {$text eq "END $macro"} {
                set context library
            } else {
                set known 0
            }
        }
        pin {
            if {[regexp {^DIRECTION (.+) ;$} $text -> value]} {
                set direction($pin) $value
            } elseif {[regexp {^USE (\S+) ;$} $text -> value]} {
                set use($pin) $value
            } elseif {[regexp "^ANTENNAPARTIAL(METAL|CUT)AREA ($real) LAYER (\\S+) ;\$" $text -> kind value layer]} {
                lappend antenna($pin) [list [string tolower $kind] $layer $value]
            } elseif {[regexp "^ANTENNADIFFAREA ($real) ;\$" $text -> value]} {
                lappend antenna($pin) [list diff "" $value]
            } elseif {$text eq "ANTENNAMODEL OXIDE1 ;"} {
            } elseif {[regexp "^ANTENNAGATEAREA ($real) ;\$" $text -> value]} {
                lappend antenna($pin) [list gate "" $value]
            } elseif {$text eq "PORT"} {
                set layer ""
                set context port
            } elseif {$text eq "END $pin"} {
                set context macro
            } else {
                set known 0
            }
        }
        port -
        obs {
            if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
            } elseif {$layer ne "" && [regexp "^RECT ($real) ($real) ($real) ($real) ;\$" $text -> x1 y1 x2 y2]} {
                if {$context eq "port"} {
                    lappend shapes($pin) [list $layer $x1 $y1 $x2 $y2]
                } else {
                    lappend obstruction [list $layer $x1 $y1 $x2 $y2]
                }
            } elseif {$text eq "END"} {
                set context [expr {$context eq "port" ? "pin" : "macro"}]
            } else {
                set known 0
            }
        }
        default {
            set known 0
        }
    }
    if {!$known} {
        lappend unread "line $number ($text)"
    }
}
if {$context ne "end"} {
    lappend unread "end of file inside $context"
}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_rect [list 0 0 [$die dx] [$die dy]]

# LEF microns in database units, with values off the grid recorded
set off_grid {}
proc to_dbu {value} {
    global dbu off_grid
    set scaled [expr {$value * $dbu}]
    set rounded [expr {round($scaled)}]
    if {abs($scaled - $rounded) > 1e-6} {
        lappend off_grid $value
    }
    return $rounded
}

proc box {shape} {
    lassign $shape layer x1 y1 x2 y2
    list $layer [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
}

foreach pin $pins {
    set shapes($pin) [lmap shape $shapes($pin) {box $shape}]
}
set obstruction [lmap shape $obstruction {box $shape}]

verdict lef_read [expr {![llength $unread] && ![llength $off_grid]}] \
    "$number lines, [llength $pins] pins, [llength $obstruction] obstruction rectangles[listed unread $unread][listed \
        "values off the database grid" $off_grid]"

# ------------------------------------------------------------------------------
# OpenROAD's LEF reader
# ------------------------------------------------------------------------------
# The reader only warns about a statement it skips, so the log of the reader
# session is searched.
set ::env(LEF_LOAD) $lef_file
set error [catch {exec openroad -no_init -exit -threads 1 [info script] 2>@1} log]
unset ::env(LEF_LOAD)
set log [split $log \n]
set start [lsearch -exact $log "LEF LOAD start"]
set complaints [lsort -unique [lsearch -all -inline -regexp [lrange $log $start end] {WARNING|ERROR|Error}]]
set loaded [lrange [lsearch -inline -regexp $log {^LEF LOADED }] 2 end]
set gate_pins [llength [lmap pin $pins {
    if {[lsearch -index 0 $antenna($pin) gate] < 0} continue
    set pin
}]]
set expected [list [lindex $macros 0] [llength $pins] [llength $obstruction] $gate_pins]
verdict lef_load [expr {!$error && $start >= 0 && ![llength $complaints] && $loaded eq $expected}] \
    [expr {[llength $complaints] ? [some $complaints] : $error || $start < 0 ? "reader stopped: [lindex $log end]"
           : "macro, pins, obstructions and gate-area pins read: [join $loaded { }] (text: [join $expected { }])"}]

# ------------------------------------------------------------------------------
# Macro
# ------------------------------------------------------------------------------
verdict units [expr {$lef_units eq $dbu}] "DATABASE MICRONS $lef_units, database $dbu"

set name [$block getName]
set origin_dbu [lmap value $origin {to_dbu $value}]
set foreign_ok [expr {[lindex $foreign 0] eq $name && [lmap value [lrange $foreign 1 end] {to_dbu $value}] eq {0 0}}]
verdict macro [expr {$macros eq [list $name] && $foreign_ok && $origin_dbu eq {0 0}}] \
    "MACRO [join $macros { }], FOREIGN [join $foreign { }], ORIGIN [join $origin { }], block $name"

verdict class [expr {$class eq "BLOCK"}] "CLASS $class"

set size_dbu [lmap value $size {to_dbu $value}]
verdict size [expr {$size_dbu eq [lrange $die_rect 2 3]}] \
    "SIZE [join $size { BY }], die [expr {[$die dx] / double($dbu)}] BY [expr {[$die dy] / double($dbu)}]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Names are compared without escapes and with the LEF's bus bit characters
# read as brackets.
proc plain {name} {
    global bus_chars
    set name [string map [list [string index $bus_chars 0] \[ [string index $bus_chars 1] \]] $name]
    regsub -all {\\(.)} $name {\1}
}

set lef_pins {}
set duplicates {}
foreach pin $pins {
    set key [plain $pin]
    if {[dict exists $lef_pins $key]} {
        lappend duplicates $pin
    }
    dict set lef_pins $key $pin
}

set terminals {}
foreach bterm [$block getBTerms] {
    set key [regsub -all {\\(.)} [$bterm getName] {\1}]
    dict set terminals $key $bterm
}

set missing {}
foreach key [dict keys $terminals] {
    if {![dict exists $lef_pins $key]} {
        lappend missing $key
    }
}
set extra {}
foreach key [dict keys $lef_pins] {
    if {![dict exists $terminals $key]} {
        lappend extra $key
    }
}
verdict pin_set [expr {![llength $missing] && ![llength $extra] && ![llength $duplicates]}] \
    "[dict size $lef_pins] LEF pins, [dict size $terminals] block terminals[listed missing [lsort $missing]][listed extra [lsort $extra]][listed repeated $duplicates]"

set wrong_direction {}
set wrong_use {}
set wrong_shapes {}
set clock_nets {}
dict for {key bterm} $terminals {
    if {![dict exists $lef_pins $key]} continue
    set pin [dict get $lef_pins $key]

    set lef_direction [expr {$direction($pin) eq "OUTPUT TRISTATE" ? "OUTPUT" : $direction($pin)}]
    if {$lef_direction ne [$bterm getIoType]} {
        lappend wrong_direction "$key $direction($pin)/[$bterm getIoType]"
    }

    if {$use($pin) ne [$bterm getSigType]} {
        lappend wrong_use "$key $use($pin)/[$bterm getSigType]"
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getSigType] ne "CLOCK"} {
        lappend clock_nets $key
    }

    set layout {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
            lappend layout [list $layer [expr {[$shape xMin] - $die_x}] [expr {[$shape yMin] - $die_y}] \
                                [expr {[$shape xMax] - $die_x}] [expr {[$shape yMax] - $die_y}]]
        }
    }
    if {[lsort $layout] ne [lsort $shapes($pin)] || ![llength $layout]} {
        lappend wrong_shapes $key
    }
}
set compared [expr {[dict size $terminals] - [llength $missing]}]
verdict pin_direction [expr {![llength $wrong_direction]}] \
    "[expr {$compared - [llength $wrong_direction]}] of $compared agree[listed "differ (LEF/database)" $wrong_direction]"
verdict pin_use [expr {![llength $wrong_use]}] \
    "[expr {$compared - [llength $wrong_use]}] of $compared agree[listed "differ (LEF/database)" $wrong_use]"
if {[llength $clock_nets]} {
    puts "NOTE pin_use: [llength $clock_nets] terminals carry clock nets but are not typed CLOCK in the database,\
          nor in the LEF: [join [lsort $clock_nets] {, }]"
}
verdict pin_shapes [expr {![llength $wrong_shapes]}] \
    "[expr {$compared - [llength $wrong_shapes]}] of $compared pins have the layers and rectangles of the layout[listed differ $wrong_shapes]"

# ------------------------------------------------------------------------------
# Rectangle arithmetic
# ------------------------------------------------------------------------------
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# The parts of PIECES that RECT leaves uncovered
proc subtract {pieces rect} {
    lassign $rect cx1 cy1 cx2 cy2
    set result {}
    foreach piece $pieces {
        if {![overlap $piece $rect]} {
            lappend result $piece
            continue
        }
        lassign $piece x1 y1 x2 y2
        if {$cy1 > $y1} { lappend result [list $x1 $y1 $x2 $cy1] }
        if {$cy2 < $y2} { lappend result [list $x1 $cy2 $x2 $y2] }
        set low  [expr {max($y1, $cy1)}]
        set high [expr {min($y2, $cy2)}]
        if {$cx1 > $x1} { lappend result [list $x1 $low $cx1 $high] }
        if {$cx2 < $x2} { lappend result [list $cx2 $low $x2 $high] }
    }
    return $result
}

proc bloat {rect amount} {
    lassign $rect x1 y1 x2 y2
    list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------
# Each routing layer up to the top layer must be obstructed over the whole die
# except the pins and a cut-out of the layer's minimum spacing around them.
# Layers above it carry neither obstructions nor pins.
set below {}
set above {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] <= $top_level} {
        lappend below [$layer getName]
    } else {
        lappend above [$layer getName]
    }
}

foreach layer [concat $below $above] {
    set obstructed($layer) {}
    set pin_rects($layer) {}
}
set stray {}
set outside {}
foreach shape $obstruction {
    set layer [lindex $shape 0]
    set rect [lrange $shape 1 4]
    if {$layer ni $below} {
        lappend stray $layer
    }
    lassign $rect x1 y1 x2 y2
    if {$x1 >= $x2 || $y1 >= $y2 || $x1 < 0 || $y1 < 0 || $x2 > [lindex $die_rect 2] || $y2 > [lindex $die_rect 3]} {
        lappend outside "$layer [join $rect { }]"
    }
    lappend obstructed($layer) $rect
}
verdict obs_layers [expr {![llength $stray] && ![llength $outside]}] \
    "[llength $obstruction] rectangles on [join [lsort -unique [lmap shape $obstruction {lindex $shape 0}]] { }][listed \
        "on layers other than [lindex $below 0] to $top_layer" [lsort -unique $stray]][listed "empty or outside the die" $outside]"

foreach pin $pins {
    set supply [expr {$use($pin) in {POWER GROUND}}]
    foreach shape $shapes($pin) {
        lappend pin_rects([lindex $shape 0]) [list {*}[lrange $shape 1 4] $pin $supply]
    }
}

foreach layer $below {
    set spacing [[$tech findLayer $layer] getSpacing]
    set open [list $die_rect]
    foreach rect $obstructed($layer) {
        set open [subtract $open $rect]
    }
    foreach rect $pin_rects($layer) {
        set open [subtract $open [bloat [lrange $rect 0 3] $spacing]]
    }
    set area 0
    foreach piece $open {
        lassign $piece x1 y1 x2 y2
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    }
    set where [lmap piece [lrange $open 0 2] {format "(%.3f %.3f)" {*}[lmap value [lrange $piece 0 1] {expr {$value / double($dbu)}}]}]
    verdict obs_cover_$layer [expr {![llength $open]}] [expr {[llength $open]
        ? [format "%.4f um2 open outside the pins' %.2f um cut-outs, at %s" $area [expr {$spacing / double($dbu)}] [join $where {, }]]
        : "[llength $obstructed($layer)] rectangles cover the die, apart from [llength $pin_rects($layer)] pin rectangles and their cut-outs"}]
}

foreach layer $above {
    verdict free_$layer [expr {![llength $obstructed($layer)] && ![llength $pin_rects($layer)]}] \
        "[llength $obstructed($layer)] obstruction and [llength $pin_rects($layer)] pin rectangles"
}

# A router may treat a pin under an obstruction as blocked
foreach kind {signal supply} {
    set covered($kind) {}
    set counted($kind) {}
}
foreach layer [concat $below $above] {
    foreach rect $pin_rects($layer) {
        lassign $rect x1 y1 x2 y2 pin supply
        set kind [expr {$supply ? "supply" : "signal"}]
        lappend counted($kind) $pin
        foreach obstacle $obstructed($layer) {
            if {[overlap [list $x1 $y1 $x2 $y2] $obstacle]} {
                lappend covered($kind) $pin
                break
            }
        }
    }
}
foreach kind {signal supply} {
    set names [lsort -unique $covered($kind)]
    set total [llength [lsort -unique $counted($kind)]]
    verdict obs_clear_${kind}_pins [expr {$total > 0 && ![llength $names]}] \
        [expr {[llength $names] ? "obstructions overlap [llength $names] of $total $kind pins: [some $names]"
               : "no obstruction overlaps any of $total $kind pins"}]
}

# ------------------------------------------------------------------------------
# Antenna figures
# ------------------------------------------------------------------------------
# The figures of each signal pin are taken again from the database and from
# the cell and SRAM LEFs. An input must carry the OXIDE1 gate area of the cell
# pins on its net, zero included, and an output none. The diffusion area of
# those cell pins is required on an output and on an input that has any. Each
# routing and cut layer on which the net or the pin has shapes must carry the
# area of their union, and no other layer may carry one. Supply pins carry no
# figures.
# The LEF gives areas to 0.0001 um2, so a figure may differ from the database
# by half of that.
set tolerance 0.00005

set cell_gate {}
set cell_diffusion {}
set cell_masters {}
set cell_files {}

# Largest gate and diffusion entry of each master pin, as one pin may list the
# same devices on several layers
proc read_cell_lef {file} {
    global cell_gate cell_diffusion cell_masters cell_files
    set input [open $file]
    set text [read $input]
    close $input
    lappend cell_files [file tail $file]
    set macro ""
    set pin ""
    set oxide OXIDE1
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
            dict set cell_masters $macro $file
            set pin ""
        } elseif {[regexp {^PIN (\S+)} $line -> pin]} {
            set oxide OXIDE1
        } elseif {[regexp {^ANTENNAMODEL (\S+)} $line -> oxide]} {
        } elseif {$pin ne "" && [regexp {^ANTENNA(GATE|DIFF)AREA ([0-9.eE+-]+)} $line -> kind value]} {
            if {$kind eq "GATE" && $oxide ne "OXIDE1"} continue
            set table [expr {$kind eq "GATE" ? "cell_gate" : "cell_diffusion"}]
            if {![dict exists [set $table] $macro/$pin] || $value > [dict get [set $table] $macro/$pin]} {
                dict set $table $macro/$pin $value
            }
        }
    }
}

proc cell_area {table master pin} {
    global cell_masters sram_lef_dir
    upvar #0 $table areas
    if {![dict exists $cell_masters $master]} {
        if {![file readable $sram_lef_dir/$master.lef]} {
            error "no LEF for master $master"
        }
        read_cell_lef $sram_lef_dir/$master.lef
    }
    expr {[dict exists $areas $master/$pin] ? [dict get $areas $master/$pin] : 0.0}
}

set metal_layers {}
set cut_layers {}
set layer_names {}
foreach layer [$tech getLayers] {
    dict set layer_names [$layer getId] [$layer getName]
    switch [$layer getType] {
        ROUTING { lappend metal_layers [$layer getName] }
        CUT     { lappend cut_layers [$layer getName] }
    }
}

set wire_paths [odb::dbWirePathItr]
set wire_path  [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]

# Layer and rectangle of the pin's shapes and of its net's wires, vias and
# patches. The path iterator does not return the router's patches, which are
# taken from the opcodes PATH, X, Y and RECT with its three operands.
proc net_rects {bterm} {
    global layer_names wire_paths wire_path wire_shape
    set net [$bterm getNet]
    set rects {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box isVia]} {
                error "via among the pin shapes"
            }
            lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength [$net getSWires]]} {
        error "special wiring on net [$net getName]"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rects
    }

    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
        while {[$wire_paths getNextShape $wire_shape]} {
            set shape [$wire_shape cget -shape]
            if {![$shape isVia]} {
                lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }

    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) != 14} continue
        set codes [lmap k {-3 -2 -1 1 2 3} {
            expr {$i + $k >= 0 && $i + $k < $count ? [$wire getOpcode [expr {$i + $k}]] & 0x1f : -1}
        }]
        if {$codes ne {0 4 5 11 11 11}} {
            error "patch at opcode $i of net [$net getName] follows opcodes [lrange $codes 0 2]"
        }
        set layer [dict get $layer_names [$wire getData [expr {$i - 3}]]]
        set x [$wire getData [expr {$i - 2}]]
        set y [$wire getData [expr {$i - 1}]]
        lassign [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}] x1 y1 x2 y2
        lappend rects [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    return $rects
}

# Area of a union of rectangles in um2: each rectangle adds what the earlier
# ones leave uncovered
proc union_area {rects} {
    global dbu
    set area 0
    set earlier {}
    foreach rect $rects {
        set pieces [list $rect]
        foreach other $earlier {
            set pieces [subtract $pieces $other]
        }
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            incr area [expr {($x2 - $x1) * ($y2 - $y1)}]
        }
        lappend earlier $rect
    }
    expr {$area / double($dbu) / $dbu}
}

# Figures the database gives a signal pin, keyed by kind and layer
proc pin_figures {bterm} {
    global metal_layers cut_layers
    set gate 0.0
    set diffusion 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set gate [expr {$gate + [cell_area cell_gate $master $pin]}]
        set diffusion [expr {$diffusion + [cell_area cell_diffusion $master $pin]}]
    }
    set figures {}
    if {[$bterm getIoType] eq "INPUT" || $gate > 0} {
        dict set figures [list gate ""] $gate
    }
    if {[$bterm getIoType] eq "OUTPUT" || $diffusion > 0} {
        dict set figures [list diff ""] $diffusion
    }
    set by_layer {}
    foreach rect [net_rects $bterm] {
        dict lappend by_layer [lindex $rect 0] [lrange $rect 1 4]
    }
    dict for {layer rects} $by_layer {
        if {$layer in $metal_layers} {
            dict set figures [list metal $layer] [union_area $rects]
        } elseif {$layer in $cut_layers} {
            dict set figures [list cut $layer] [union_area $rects]
        } else {
            error "shapes on layer $layer"
        }
    }
    return $figures
}

set sram_lef_dir ""
set unmeasured {}
foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
        lappend unmeasured "$variable not set"
    }
}
if {![llength $unmeasured]} {
    set sram_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
    if {[catch {read_cell_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef} message]} {
        lappend unmeasured $message
    }
}

foreach kind {gate diff metal cut} {
    set agree($kind) 0
    set figure_count($kind) 0
    foreach problem {missing wrong forbidden extra repeated} {
        set antenna_faults($kind,$problem) {}
    }
}
set ready [expr {![llength $unmeasured]}]
set signal_pins 0
set measured 0
dict for {key bterm} $terminals {
    if {!$ready || ![dict exists $lef_pins $key]} continue
    set pin [dict get $lef_pins $key]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]

    set expected {}
    if {!$supply} {
        incr signal_pins
        if {[catch {pin_figures $bterm} expected]} {
            lappend unmeasured "$key: $expected"
            continue
        }
        incr measured
    }
    set written {}
    foreach figure $antenna($pin) {
        dict lappend written [lrange $figure 0 1] [lindex $figure 2]
    }

    set failed {}
    foreach figure [lsort -unique [concat [dict keys $expected] [dict keys $written]]] {
        lassign $figure kind layer
        set label [string trimright "$key $layer"]
        set values [expr {[dict exists $written $figure] ? [dict get $written $figure] : {}}]
        set value [expr {[dict exists $expected $figure] ? [dict get $expected $figure] : ""}]
        if {$supply || ($kind eq "gate" && $output)} {
            if {$value ne ""} {
                lappend antenna_faults($kind,forbidden) "$label reaches [format %.4f $value] um2 of gate"
            } else {
                lappend antenna_faults($kind,forbidden) "$label [join $values /]"
            }
        } elseif {[llength $values] > 1} {
            lappend antenna_faults($kind,repeated) "$label [join $values /]"
        } elseif {![llength $values]} {
            lappend antenna_faults($kind,missing) "$label [format %.4f $value]"
        } elseif {$value eq ""} {
            lappend antenna_faults($kind,extra) "$label [lindex $values 0]"
        } elseif {abs([lindex $values 0] - $value) > $tolerance + 1e-9} {
            lappend antenna_faults($kind,wrong) "$label [lindex $values 0]/[format %.4f $value]"
        } else {
            incr figure_count($kind)
            continue
        }
        dict set failed $kind 1
    }
    if {!$supply} {
        foreach kind {gate diff metal cut} {
            if {![dict exists $failed $kind]} {
                incr agree($kind)
            }
        }
    }
}

set sources [expr {[llength $cell_files] ? ", cell areas from [join $cell_files {, }]" : ""}]
verdict antenna_sources [expr {![llength $unmeasured] && $measured > 0}] \
    "$measured of $signal_pins signal nets measured$sources[listed "not measured" $unmeasured]"

foreach kind {gate diff metal cut} title {"gate area" "diffusion area" "partial metal area" "partial cut area"} {
    set problems {}
    foreach problem {missing wrong forbidden extra repeated} label {
        missing "wrong (LEF/database)" "forbidden" "without area in the database" repeated
    } {
        append problems [listed $label $antenna_faults($kind,$problem)]
    }
    verdict antenna_$kind [expr {$problems eq "" && ![llength $unmeasured]}] \
        "$agree($kind) of $signal_pins signal pins agree, $figure_count($kind) $title figures$problems"
}

finish
