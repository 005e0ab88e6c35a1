# ==============================================================================
# spare_at_switch.tcl
# Bad input: one spare inverter beside the clock switch
# ==============================================================================

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

set spare [$block findInst spare_g000_inv0]
if {$spare eq "NULL"} {
    error "fault: no spare_g000_inv0 in $::env(FLOW_DB)"
}
set target ""
foreach instance [$block getInsts] {
    if {[string match u_clock_switch?* [$instance getName]] && [$instance findITerm CLK] ne "NULL" && \
        ![string match *u_ctrl_* [$instance getName]]} {
        set target $instance
        break
    }
}
if {$target eq ""} {
    error "fault: no clock switch register"
}
$spare setPlacementStatus PLACED
$spare setLocation {*}[$target getLocation]
$spare setPlacementStatus FIRM
write_db $::env(FAULT_DB)
