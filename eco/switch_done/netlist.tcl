# ==============================================================================
# netlist.tcl
# Switch-done netlist ECO on release 1.1's spare cells
# ==============================================================================

source flow/setup.tcl
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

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
        error "netlist: release 1.1's netlist has no $kind $name"
    }
    return $object
}

proc master {inst} {
    [$inst getMaster] getName
}

# ------------------------------------------------------------------------------
# Taps in release 1.1's netlist
# ------------------------------------------------------------------------------
# Each net below carries a term of the patched RTL, as the synthesized patched
# RTL forms it. Bus bits are escaped as the database names them. The names hold for release 1.1's netlist alone, which the base
# check has matched, so each tap's driver is checked before it is used.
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

foreach {role name driver_master meaning} $taps {
    set net [find_object net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [master [$driver getInst]] ne $driver_master} {
        error "netlist: tap $role ($name) is not driven by $driver_master"
    }
    set tap($role) $net
}

# The reset of CLK_SEL, which only both reset pins together assert
set select_flop [find_object instance {u_axil.clk_sel$_DFFE_PN0P_}]
set tap(select_reset) [[$select_flop findITerm RESET_B] getNet]
if {[[$select_flop findITerm D] getNet] ne $tap(select_next)} {
    error "netlist: select_next is not the D input of CLK_SEL"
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

set moved_pins [dict create]
dict set moved_pins rdata_1_load_n [load_pin {u_axil.s_axil_rdata\[1\]$_DFFE_PN0P_} D sg13g2_o21ai_1 A2 $tap(rdata_1_term)]
dict set moved_pins rdata_2_select_n [load_pin {u_axil.s_axil_rdata\[2\]$_DFFE_PN0P_} D sg13g2_o21ai_1 B1 $tap(rdata_2_term)]
set irq_flop [find_object instance {u_axil.irq$_DFF_PN0_}]
if {[[$irq_flop findITerm D] getNet] ne $tap(irq_seen)} {
    error "netlist: irq_seen is not the D input of the irq register"
}
dict set moved_pins irq_next [$irq_flop findITerm D]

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
    set pin [expr {$kind in {xor mux} ? "X" : "Y"}]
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
    [$spare($register) findITerm RESET_B] connect $tap(select_reset)
}
changed $tap(select_reset)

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
