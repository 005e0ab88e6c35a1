# ==============================================================================
# netlist.tcl
# Host-port netlist ECO on release 1.2's spare cells
# ==============================================================================

source flow/setup.tcl
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
source eco/spares.tcl

# ------------------------------------------------------------------------------
# Taps in release 1.2's netlist
# ------------------------------------------------------------------------------
# The slave's decode issues a core request in the term behind request_next
# (the DECODE step of a core access out of core reset). The ECO splits that
# term by the settled flag, which release 1.2's ECO already forms from the
# two select-and-running terms. Bus bits are escaped as the database names
# them.
set taps {
    request_next   _077784_            sg13g2_nor2_1    {a core request is issued}
    core_next      _077790_            sg13g2_o21ai_1   {next state is CORE_ACCESS}
    write_next     _077819_            sg13g2_o21ai_1   {next state is WRITE_RESPONSE}
    read_next      _077813_            sg13g2_o21ai_1   {next state is READ_RESPONSE}
    error_next     _007412_            sg13g2_o21ai_1   {next response error}
    core_hold_n    _077788_            sg13g2_nand2b_1  {not (CORE_ACCESS and no answer yet)}
    core_n         _007379_            sg13g2_inv_1     {not CORE_ACCESS}
    settled        eco_switch_settled  sg13g2_nand2_1   {the selected source runs alone}
    write          ctl_write           sg13g2_sdfrbpq_1 {the access is a write}
    write_n        _077775_            sg13g2_inv_1     {the access is a read}
}

check_taps $taps

# Each next-state term must be the D input of its register, and the D pin
# moves to the gated term.
set moved_pins [dict create]
foreach {output register role} {
    request_gated  {u_axil.ctl_req$_DFF_PN0_}         request_next
    core_gated     {u_axil.state\[1\]$_DFF_PN0_}      core_next
    write_gated    {u_axil.state\[5\]$_DFF_PN0_}      write_next
    read_gated     {u_axil.state\[3\]$_DFF_PN0_}      read_next
    error_gated    {u_axil.response_err$_DFFE_PN0P_}  error_next
} {
    set flop [find_object instance $register]
    if {[[$flop findITerm D] getNet] ne $tap($role)} {
        error "netlist: $role is not the D input of $register"
    }
    dict set moved_pins $output [$flop findITerm D]
}

# ------------------------------------------------------------------------------
# Gates of the change
# ------------------------------------------------------------------------------
# An unsettled access takes the response path at once. Each register's new
# next state is its old one with the unsettled term added or removed, in the
# form that synthesis of the patched RTL gives for every register value, the
# unreachable ones of the one-hot state included, so that the equivalence
# check holds register by register. No register is added.
set registers {}
set register_reset {}

# The unsettled term reaches gates up to 500 um apart, so a spare buffer
# drives it to keep the slew within the kit's limit.
set gates {
    inv   request_n          {A tap:request_next}
    nor   unsettled_access   {A request_n              B tap:settled}
    buf   unsettled_drive    {A unsettled_access}
    nor   request_gated      {A request_n              B unsettled_drive}
    nand  request_settled_n  {A tap:request_next       B tap:settled}
    nand  core_gated         {A request_settled_n      B tap:core_hold_n}
    ao    write_gated_n      {A1 unsettled_drive       A2 tap:write       B1 tap:write_next}
    inv   write_gated        {A write_gated_n}
    ao    read_gated_n       {A1 unsettled_drive       A2 tap:write_n     B1 tap:read_next}
    inv   read_gated         {A read_gated_n}
    ao    error_gated_n      {A1 unsettled_drive       A2 tap:core_n      B1 tap:error_next}
    inv   error_gated        {A error_gated_n}
}

# Release 1.2's route crossed some spare gates with clock wiring, which the
# held-net route cannot move.
set avoid_clock_wires 1

source eco/map_change.tcl
