# ==============================================================================
# pins.tcl
# Signal pins placed from the release record
# ==============================================================================

source flow/setup.tcl
source scripts/pins/record.tcl
load_stage 2_2_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Release 1.4 is a drop-in replacement for release 1.3, so every signal pin
# keeps release 1.3's layer and rectangle, whatever the SRAMs or the
# placement do.
set record_file [expr {[info exists ::env(PIN_RECORD)] ? $::env(PIN_RECORD) : "doc/releases/1.3.pins"}]
set record [read_pin_record $record_file $dbu]
set recorded [dict get $record pins]

# ------------------------------------------------------------------------------
# Outline and ports against the record
# ------------------------------------------------------------------------------
foreach kind {die core} rect [list [$block getDieArea] [$block getCoreArea]] {
    set actual [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$actual ne [dict get $record $kind]} {
        error "pins: $kind $actual differs from [dict get $record $kind] in $record_file (database units)"
    }
}

set ports [signal_bterms $block]
set unrecorded {}
foreach name [dict keys $ports] {
    if {![dict exists $recorded $name]} {
        lappend unrecorded $name
    }
}
set absent {}
foreach name [dict keys $recorded] {
    if {![dict exists $ports $name]} {
        lappend absent $name
    }
}
if {[llength $unrecorded] || [llength $absent]} {
    error "pins: netlist ports not in $record_file: [expr {[llength $unrecorded] ? [join [lsort $unrecorded] {, }] : "none"}];\
           recorded pins not in the netlist: [expr {[llength $absent] ? [join [lsort $absent] {, }] : "none"}]"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# place_pin takes the centre and size of the rectangle and fixes the pin. A
# pin with a second shape would need one bpin per shape, which place_pin does
# not make, so it stops the run.
dict for {name entry} $recorded {
    lassign $entry direction shapes
    set bterm [dict get $ports $name]
    if {[$bterm getIoType] ne $direction} {
        error "pins: $name is [$bterm getIoType] in the netlist and $direction in $record_file"
    }
    if {[llength $shapes] != 1} {
        error "pins: $name has [llength $shapes] shapes in $record_file"
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    place_pin -pin_name [$bterm getName] -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
        -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
}

# place_pin may move a pin onto a track, so the result is read back
set moved {}
dict for {name entry} $recorded {
    if {[lsort [bterm_shapes [dict get $ports $name]]] ne [lsort [lindex $entry 1]]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "pins: placed away from $record_file: [join $moved {, }]"
}

# ------------------------------------------------------------------------------
# SRAM clearance
# ------------------------------------------------------------------------------
# An SRAM may move only where every recorded pin stays clear of it.
set conflicts [pin_sram_conflicts $block $pin_keep_out]
if {[llength $conflicts]} {
    error "pins: [llength $conflicts] pins within $pin_keep_out um of an SRAM: [join [lrange $conflicts 0 9] {, }]"
}

puts "PINS [dict size $recorded] signal pins placed from $record_file, none within $pin_keep_out um of an SRAM"

# ------------------------------------------------------------------------------
# Port cell sites
# ------------------------------------------------------------------------------
source flow/pin_nets.tcl
set pin_nets [pin_nets_read $pin_net_file]
pin_nets_reserve $pin_nets

save_stage 2_3_pins
