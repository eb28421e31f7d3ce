# Planted fault: every GATE_ENABLE bit held at 0, so no coarse gate closes

set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_gate_enable_tie]
set low [odb::dbNet_create $block fault_gate_enable_low]
[$tie findITerm L] connect $low

# Feed a constant 0 to the data input of each enable flop
set held 0
foreach inst [$block getInsts] {
    if {[string match {u_config.gate_value*} [$inst getName]]} {
        set data [$inst findITerm D]
        $data disconnect
        $data connect $low
        incr held
    }
}
if {$held != 15} {
    error "fault: found $held gate-enable flops, not 15"
}
puts "fault: $held gate-enable flops held at 0"
