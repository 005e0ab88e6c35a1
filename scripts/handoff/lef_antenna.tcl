# ==============================================================================
# lef_antenna.tcl
# Antenna figures of the abstract LEF's signal pins
# ==============================================================================

# Usage: LEF_FILE=build/handoff/mannar_dif.lef [LEF_OUT=file] [HANDOFF_DB=file]
#        openroad -no_init -exit -threads 1 scripts/handoff/lef_antenna.tcl
# Rewrites LEF_FILE in place unless LEF_OUT is given, replacing any antenna
# statements that its pins already carry.

set lef_file [expr {[info exists ::env(LEF_FILE)]   ? $::env(LEF_FILE)   : "build/handoff/mannar_dif.lef"}]
set lef_out  [expr {[info exists ::env(LEF_OUT)]    ? $::env(LEF_OUT)    : $lef_file}]
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/flow/results/6_final.odb"}]
set cell_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# ------------------------------------------------------------------------------
# Cell and SRAM pin areas
# ------------------------------------------------------------------------------
# Gate area is read from the OXIDE1 model only. A pin that lists its gate or
# diffusion area on several layers has the same devices behind each entry, so
# it counts once, with its largest entry.
set pin_gate {}
set pin_diffusion {}
set masters_read {}

proc area_of {areas key} {
    expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}
}

proc read_cell_areas {file} {
    global pin_gate pin_diffusion masters_read
    set input [open $file]
    set master ""
    set pin ""
    set model OXIDE1
    foreach line [split [read $input] \n] {
        set words [regexp -all -inline {\S+} $line]
        set value [lindex $words 1]
        switch -- [lindex $words 0] {
            MACRO {
                set master $value
                set pin ""
                dict set masters_read $master $file
            }
            PIN {
                set pin $value
                set model OXIDE1
            }
            END {
                if {$value eq $pin} {
                    set pin ""
                }
            }
            ANTENNAMODEL {
                set model $value
            }
            ANTENNAGATEAREA {
                if {$pin ne "" && $model eq "OXIDE1"} {
                    dict set pin_gate $master/$pin [expr {max($value, [area_of $pin_gate $master/$pin])}]
                }
            }
            ANTENNADIFFAREA {
                if {$pin ne ""} {
                    dict set pin_diffusion $master/$pin [expr {max($value, [area_of $pin_diffusion $master/$pin])}]
                }
            }
        }
    }
    close $input
}

read_cell_areas $cell_lef

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set routing_layers {}
set cut_layers {}
set layer_ids {}
foreach layer [$tech getLayers] {
    switch [$layer getType] {
        ROUTING { lappend routing_layers [$layer getName] }
        CUT     { lappend cut_layers [$layer getName] }
    }
    dict set layer_ids [$layer getId] [$layer getName]
}

proc layer_name {id} {
    global layer_ids
    dict get $layer_ids $id
}

# Area of the union of rectangles, in square database units, by x strips
proc union_area {rects} {
    set edges {}
    foreach rect $rects {
        lappend edges [lindex $rect 0] [lindex $rect 2]
    }
    set edges [lsort -integer -unique $edges]
    set area 0
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left  [lindex $edges $i]
        set right [lindex $edges $i+1]
        set spans {}
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend spans [list $y1 $y2]
            }
        }
        set covered 0
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$top eq "" || $low >= $top} {
                incr covered [expr {$high - $low}]
                set top $high
            } elseif {$high > $top} {
                incr covered [expr {$high - $top}]
                set top $high
            }
        }
        incr area [expr {($right - $left) * $covered}]
    }
    return $area
}

set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set item  [odb::dbWirePathShape]

# Layer and rectangle of every wire, via, patch and pin shape of a net
proc net_shapes {net bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box isVia]} {
                error "lef_antenna: via in the pin shapes of [$bterm getName]"
            }
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength [$net getSWires]]} {
        error "lef_antenna: special wiring on signal net [$net getName]"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }

    global paths path item
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] \
                                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }

            # Via boxes are relative to the via's origin
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set outline [$via getBBox]
            set dx [expr {[$shape xMin] - [$outline xMin]}]
            set dy [expr {[$shape yMin] - [$outline yMin]}]
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] \
                                    [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
        }
    }

    # dbWirePathItr leaves out the detailed router's patches, so they are read
    # from the wire's opcodes (PATH layer id, X, Y, then RECT with three
    # operands). A patch in any other position stops the run.
    set state ""
    for {set i 0} {$i < [$wire length]} {incr i} {
        set opcode [expr {[$wire getOpcode $i] & 0x1f}]
        set data [$wire getData $i]
        switch $opcode {
            0 {
                set layer [layer_name $data]
                set state P
            }
            4 {
                set x $data
                append state X
            }
            5 {
                set y $data
                append state Y
            }
            11 {
            }
            14 {
                if {$state ne "PXY" || [$wire length] < $i + 4} {
                    error "lef_antenna: patch after opcodes $state in net [$net getName]"
                }
                set deltas [list $data]
                for {set k 1} {$k <= 3} {incr k} {
                    if {([$wire getOpcode [expr {$i + $k}]] & 0x1f) != 11} {
                        error "lef_antenna: patch without operands in net [$net getName]"
                    }
                    lappend deltas [$wire getData [expr {$i + $k}]]
                }
                lassign $deltas x1 y1 x2 y2
                lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                incr i 3
                set state ""
            }
            default {
                append state -
            }
        }
    }
    return $shapes
}

# ------------------------------------------------------------------------------
# Figures of each signal pin
# ------------------------------------------------------------------------------
# Gate area: the OXIDE1 gate area of the cell and SRAM pins on the pin's net,
# which the port buffers end. Every input carries one, zero where the net
# reaches no gate.
# Diffusion area: the same sum over diffusion, which is the driver's on an
# output and the antenna diodes' (sg13g2_antennanp) on an input.
# Partial metal and cut area: on each layer, the area of the union of the
# net's wires, vias and patches with the pin's own rectangles. A layer without
# shapes gets no line.
# An output whose net reaches a gate stops the run, because an output pin here
# carries no gate area.
set precision 4

proc area_text {value} {
    global precision
    set text [format "%.${precision}f" $value]
    string trimright [string trimright $text 0] .
}

set figures {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [regsub -all {\\(.)} [$bterm getName] {\1}]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} {
        error "lef_antenna: signal pin $name has direction $direction"
    }

    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set key [$master getName]/[[$iterm getMTerm] getName]
        if {![dict exists $masters_read [$master getName]]} {
            set file $sram_dir/[$master getName].lef
            if {![file readable $file]} {
                error "lef_antenna: no LEF for [$master getName] on net [$net getName]"
            }
            read_cell_areas $file
        }
        set gate [expr {$gate + [area_of $pin_gate $key]}]
        set diffusion [expr {$diffusion + [area_of $pin_diffusion $key]}]
    }

    set lines {}
    set summary [format "%-18s %-6s" $name $direction]
    set by_layer {}
    foreach shape [net_shapes $net $bterm] {
        dict lappend by_layer [lindex $shape 0] [lrange $shape 1 4]
    }
    foreach kind {METAL CUT} layers [list $routing_layers $cut_layers] {
        foreach layer $layers {
            if {![dict exists $by_layer $layer]} continue
            set area [expr {[union_area [dict get $by_layer $layer]] / double($dbu) / $dbu}]
            lappend lines "    ANTENNAPARTIAL${kind}AREA [area_text $area] LAYER $layer ;"
            append summary " $layer [area_text $area]"
        }
    }
    foreach layer [dict keys $by_layer] {
        if {$layer ni $routing_layers && $layer ni $cut_layers} {
            error "lef_antenna: net [$net getName] has shapes on $layer"
        }
    }

    if {$direction eq "OUTPUT" && $gate > 0} {
        error "lef_antenna: output $name reaches [area_text $gate] um2 of gate inside the block"
    }
    if {$direction eq "OUTPUT" || $diffusion > 0} {
        lappend lines "    ANTENNADIFFAREA [area_text $diffusion] ;"
        append summary " diffusion [area_text $diffusion]"
    }
    if {$direction eq "INPUT"} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" "      ANTENNAGATEAREA [area_text $gate] ;"
        append summary " gate [area_text $gate]"
    }
    dict set figures $name $lines
    puts "LEF ANTENNA $summary"
}

# ------------------------------------------------------------------------------
# Rewritten LEF
# ------------------------------------------------------------------------------
# The figures go ahead of the pin's first PORT, where the kit's cell LEFs put
# them.
set input [open $lef_file]
set lines [split [string trimright [read $input] \n] \n]
close $input

set output_lines {}
set pin ""
set written {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $words 0] {
        PIN {
            set pin [regsub -all {\\(.)} [lindex $words 1] {\1}]
            set placed 0
        }
        PORT {
            if {$pin ne "" && !$placed && [dict exists $figures $pin]} {
                lappend output_lines {*}[dict get $figures $pin]
                lappend written $pin
                set placed 1
            }
        }
        ANTENNA* {
            if {$pin ne ""} continue
        }
        END {
            if {[llength $words] > 1 && [regsub -all {\\(.)} [lindex $words 1] {\1}] eq $pin} {
                set pin ""
            }
        }
    }
    lappend output_lines $line
}

set unplaced {}
foreach name [dict keys $figures] {
    if {$name ni $written} {
        lappend unplaced $name
    }
}
if {[llength $unplaced]} {
    error "lef_antenna: no PIN with a PORT in $lef_file for [join $unplaced {, }]"
}

set output [open $lef_out w]
puts $output [join $output_lines \n]
close $output
puts "LEF ANTENNA written: $lef_out, [llength $written] signal pins"
