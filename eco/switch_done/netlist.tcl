# ==============================================================================
# netlist.tcl
# Switch-done netlist ECO on release 1.1's spare cells
# ==============================================================================

source flow/setup.tcl
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
source eco/spares.tcl

# ------------------------------------------------------------------------------
# Taps in release 1.1's netlist
# ------------------------------------------------------------------------------
# Each net below carries a term of the patched RTL, as the synthesized patched
# RTL forms it. Bus bits are escaped as the database names them.
set taps {
    select_next    _007390_  sg13g2_o21ai_1   {next value of CLK_SEL}
    select_n       _031660_  sg13g2_inv_1     {CLK_SEL inverted}
    select_taken   _007386_  sg13g2_o21ai_1   {a CLK_SEL write is taken}
    off_a          _019531_  sg13g2_nand3b_1  {not (source A selected and running alone)}
    off_b          _019535_  sg13g2_nand3_1   {not (source B selected and running alone)}
    write_n        _077775_  sg13g2_inv_1     {the access is a read}
    strobe_n       _077709_  sg13g2_inv_1     {the write strobes are not all set}
    decode         {u_axil.state\[6\]} sg13g2_sdfrbpq_1 {DECODE state}
    data_2         {ctl_wdata\[2\]} sg13g2_sdfrbpq_1  {write data bit 2}
    data_1         {ctl_wdata\[1\]} sg13g2_sdfrbpq_1  {write data bit 1}
    status_n       _007403_  sg13g2_inv_1     {the address is not CLK_STATUS}
    select_addr_n  _077794_  sg13g2_inv_1     {the address is not CLK_SEL}
    read_ok        _019533_  sg13g2_nor3_1    {a read with full strobes, not in CORE_ACCESS}
    load           net15932  sg13g2_buf_1     {read data register enable}
    irq_seen       net22813  sg13g2_dlygate4sd3_1 {synchronized core interrupt, behind its hold delay}
    rdata_1_term   _019539_  sg13g2_a22oi_1   {read data bit 1, inverted, before the enable}
    rdata_2_term   _019520_  sg13g2_nand3_1   {read data bit 2 from the core, inverted}
}

check_taps $taps

# The reset of CLK_SEL, which only both reset pins together assert
set select_flop [find_object instance {u_axil.clk_sel$_DFFE_PN0P_}]
set tap(select_reset) [[$select_flop findITerm RESET_B] getNet]
if {[[$select_flop findITerm D] getNet] ne $tap(select_next)} {
    error "netlist: select_next is not the D input of CLK_SEL"
}

set moved_pins [dict create]
dict set moved_pins rdata_1_load_n [load_pin {u_axil.s_axil_rdata\[1\]$_DFFE_PN0P_} D sg13g2_o21ai_1 A2 $tap(rdata_1_term)]
dict set moved_pins rdata_2_select_n [load_pin {u_axil.s_axil_rdata\[2\]$_DFFE_PN0P_} D sg13g2_o21ai_1 B1 $tap(rdata_2_term)]
set irq_flop [find_object instance {u_axil.irq$_DFF_PN0_}]
if {[[$irq_flop findITerm D] getNet] ne $tap(irq_seen)} {
    error "netlist: irq_seen is not the D input of the irq register"
}
dict set moved_pins irq_next [$irq_flop findITerm D]

# ------------------------------------------------------------------------------
# Registers and gates of the change
# ------------------------------------------------------------------------------
# The three registers of the patched RTL take the control-clock spare flops
# nearest the host registers, and CLK_SEL's reset. Each gate's output is a
# new net named after it; an input is a tap, a register's Q or Q_N, or the
# output of another gate.
set registers {
    pending  pending_next
    done     done_next
    enable   enable_next
}

set gates {
    xor   switch_start_n    {A tap:select_next      B tap:select_n}
    inv   switch_start      {A switch_start_n}
    nand  switch_settled    {A tap:off_a            B tap:off_b}
    mux   pending_hold_n    {S pending.Q_N          A0 switch_settled  A1 pending.Q_N}
    nand  pending_next      {A switch_start_n       B pending_hold_n}
    mux   switch_set        {S pending.Q            A0 pending.Q       A1 switch_settled}
    nor   write_ok          {A tap:write_n          B tap:strobe_n}
    nand  decode_bit_2_n    {A tap:decode           B tap:data_2}
    nor   status_bit_2      {A decode_bit_2_n       B tap:status_n}
    nand  done_clear_n      {A write_ok             B status_bit_2}
    ao    done_hold_n       {A1 done.Q              A2 done_clear_n    B1 switch_set}
    nor   done_next         {A switch_start         B done_hold_n}
    mux   enable_next       {S tap:select_taken     A0 enable.Q        A1 tap:data_1}
    ao    irq_next_n        {A1 done.Q              A2 enable.Q        B1 tap:irq_seen}
    inv   irq_next          {A irq_next_n}
    nor   select_enable     {A tap:select_addr_n    B enable.Q_N}
    inv   rdata_1_term_n    {A tap:rdata_1_term}
    ao    rdata_1_load_n    {A1 tap:read_ok         A2 select_enable   B1 rdata_1_term_n}
    nor   status_done       {A tap:status_n         B done.Q_N}
    mux   read_done         {S tap:read_ok          A0 tap:read_ok     A1 status_done}
    inv   rdata_2_term_n    {A tap:rdata_2_term}
    ao    rdata_2_select_n  {A1 tap:load            A2 read_done       B1 rdata_2_term_n}
}
set register_reset select_reset

source eco/map_change.tcl
